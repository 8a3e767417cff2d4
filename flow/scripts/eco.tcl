# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc [file rootname $::env(ECO_START)].sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ============================================================================
# Parasitics of the sign-off run
# ============================================================================

# Repair reads sign-off's own extraction of the start database, one file a
# corner, so that its slack starts where sign-off left it. Sign-off names the
# flow's slow and fast corners SS and FF.
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner name} {slow SS fast FF} {
    set spef [file join $spef_dir $name.spef]
    if {![file readable $spef]} {
        error "eco.tcl: no parasitics $spef"
    }
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Pins and places of every net before the repair
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
    }
    return [lsort $pins]
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_shape $net]
    }
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental

repair_design_helper

# ============================================================================
# Clock pins over the slew limit
# ============================================================================

# Sign-off limits the slew at every register and SRAM clock pin to 60 ps at
# TT. Where the tree's legalization put a leaf buffer far
# from its sinks (R07: a leaf of the twiddle loader's write-data gate 30 um
# east of its 15 flip-flops, across set A), those sinks saw 99 ps. Every sink
# pin of the clock network whose slew at the slow corner, from sign-off's
# extraction, is above ECO_CLOCK_SLEW_PS (default 58 ps; TT slews ran 4% below
# SS in R07) is grouped with the others of its net within 15 um, and each
# group gets a BUFx12 of its own at its centre. The tree cells' own pins are
# no sinks and are left as they are.
set clock_slew_ps [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 58.0}]
proc eco_clock_nets {port} {
    set nets [list [get_nets $port]]
    set seen {}
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {$name in $seen} {
            continue
        }
        lappend seen $name
        lappend found $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [get_property $pin lib_pin_name] in {A CLK}} {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL"} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    return $found
}
set index 0
set span [ord::microns_to_dbu 15.0]
foreach port {core_clk fab_clk} {
    foreach net [eco_clock_nets $port] {
        set slow {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                continue
            }
            if {[get_property $pin slew_max_rise] > $clock_slew_ps} {
                lappend slow $pin
            }
        }
        # Greedy groups: each pin joins the first group whose first pin is
        # within 15 um in x and y
        set groups {}
        foreach pin $slow {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            set placed 0
            for {set g 0} {$g < [llength $groups]} {incr g} {
                lassign [lindex $groups $g] gx gy members
                if {abs($x - $gx) <= $span && abs($y - $gy) <= $span} {
                    lset groups $g [list $gx $gy [concat $members [list [list $pin $x $y]]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $pin $x $y]]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member pin x y
                lappend pins $pin
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $members]
            set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
                -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
            puts "ECO: $count clock pins of [get_full_name $net] above $clock_slew_ps ps on eco_clkbuf_$index"
            incr index
        }
    }
}
puts "ECO: $index clock buffers for slow clock pins"

# ============================================================================
# Timing
# ============================================================================

# Small margins keep the patch small. R07 missed hold at 55 endpoints by up
# to 23 ps at FF (SRAM write-data pins first) and at 7 endpoints by up to
# 5 ps at TT, a corner that this session does not load; the hold margin of
# 8 ps at FF is to cover those.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Only new and resized cells move in legalization
set held {}
set held_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set held_names $name 1
    }
}
# Where the held cells leave no site within reach (R07: the west strip, for
# 5 of 340 new cells, DPL-0036), the legalization runs again with every cell
# free to move; the nets of the cells that it moves are routed again below.
if {[catch {detailed_placement} message]} {
    puts "ECO: legalization with held cells failed ($message); every cell may move"
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set held {}
    set held_names [dict create]
    detailed_placement -max_displacement {60 90}
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Old wires of every net whose pins changed or moved, and of every net on a
# cell beside a new, resized or moved one. The router found no access point
# on such a neighbour's pin (DRT-1231) when only the changed nets were
# destroyed, since the new cells stand where its old wires reached the pin.
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
        lappend changed_nets $net
    }
}
set bin [ord::microns_to_dbu 5.0]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
# New, resized and moved cells
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP}} {
        continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $locations $name] eq [$inst getLocation]} {
        continue
    }
    lappend touched $inst
}
# Signal nets on the given cells and on every cell within reach (um) of them
proc nets_near {insts reach_um} {
    upvar #0 bins bins bin bin
    set reach [ord::microns_to_dbu $reach_um]
    set found {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins "$bx,$by"]} {
                    continue
                }
                foreach other [dict get $bins "$bx,$by"] {
                    set area [$other getBBox]
                    if {[$area xMax] < $x0 || [$area xMin] > $x1 || [$area yMax] < $y0 || [$area yMin] > $y1} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            lappend found $net
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}
# R07's ECO stopped with DRT-1231 on a flip-flop's SE pin with the
# neighbours' nets taken within 1 um; the reach is now 3 um
set neighbour_nets [nets_near $touched 3.0]
set rerouted 0
foreach net [lsort -unique [concat $changed_nets $neighbour_nets]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: [llength $touched] new, resized or moved cells, [llength $changed_nets] changed nets, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ============================================================================
# Detailed route, fill and supplies
# ============================================================================

# A pin left without an access point (DRT-1231) stops the router. The pins
# that it names in this session's log get the wires of the nets on their
# cells and within 3 um destroyed, and the route runs again, at most three
# more times. R07e's route needed no retry, so this path has not run yet.
proc eco_route {} {
    detailed_route \
        -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
proc pins_without_access {} {
    set pins {}
    foreach log [glob -nocomplain [file join $::env(LOG_DIR) 6_0_eco*.log]] {
        set handle [open $log]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $handle
    }
    return [lsort -unique $pins]
}
set round 0
while {[catch {eco_route} message]} {
    incr round
    set pins [pins_without_access]
    if {$round > 3 || [llength $pins] == 0} {
        error "eco.tcl: detailed route failed after $round rounds: $message"
    }
    set insts {}
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    set nets [nets_near $insts 3.0]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: route round $round stopped on [llength $pins] pins without access; [llength $nets] nets destroyed"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
