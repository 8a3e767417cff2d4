# ============================================================================
# cts_detach.tcl  SRAM clock pins off the clock net
# ============================================================================

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the flip-flops. Their pins leave the net here and
# cts_repair.tcl hangs them on leaves of the register tree.
set block [ord::get_db_block]
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts_detach.tcl: [$inst getName] has no clock net"
    }
    dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
if {[dict size $::sram_clock_nets] != 14} {
    error "cts_detach.tcl: [dict size $::sram_clock_nets] SRAM clock pins, 14 expected"
}
puts "CTS: [dict size $::sram_clock_nets] SRAM clock pins detached"
