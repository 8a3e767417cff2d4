# ============================================================================
# tree_paths_spef.tcl  Path of every core_clk sink, sign-off parasitics
# ============================================================================

# Environment: ODB (a routed database), SPEF (sign-off's SS.spef), OUT,
# PROJECT_DIR. Each line is a sink's late arrival at SS in mode func, its pin,
# and for each tree cell above it the wire delay to its input (w) and its own
# delay (c), in ps.
set platform /opt/orfs/flow/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] { read_liberty $lib }
foreach m {fakeram7_256x32 fakeram_256x128 fakeram_256x64} { read_liberty $platform/lib/NLDM/$m.lib }
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_DIR)/constraints/seimas_fdc.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc arr {p} { set v [get_property [get_pins $p] arrival_max_rise]; return $v }
set stack [list [list [$block findNet core_clk] {} 0.0]]
set out [open $::env(OUT) w]
while {[llength $stack]} {
  lassign [lindex $stack end] net path prev_out
  set stack [lrange $stack 0 end-1]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [regsub {_ASAP7_75t_[LR]} [[$inst getMaster] getName] ""]; set p [[$it getMTerm] getName]
    set in_arr [arr [$inst getName]/$p]
    set wire [expr {$in_arr - $prev_out}]
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $m] && $p in {A CLK}} {
      set o [expr {[string match ICG* $m] ? "GCLK" : "Y"}]
      set out_arr [arr [$inst getName]/$o]
      set onet [[$inst findITerm $o] getNet]; if {$onet eq "NULL"} continue
      lappend stack [list $onet [concat $path [list [format "%s:w%.1f:c%.1f:%s" $m $wire [expr {$out_arr-$in_arr}] [$inst getName]]]] $out_arr]
    } else {
      puts $out [format "%.1f | %s/%s | %s w%.1f" $in_arr [$inst getName] $p [join $path " "] $wire]
    }
  }
}
close $out
