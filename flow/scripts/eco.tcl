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
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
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
# Far clock sinks
# ============================================================================

# The tree builder left a few flip-flops far from the leaf buffer of their
# cluster, and their clock pins broke the 60 ps slew limit at TT. Each group
# of such sinks on a net gets a clock buffer of its own at its centre.
set reach [ord::microns_to_dbu 40.0]
set far [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                dict lappend far [$net getName] $inst
            }
        }
    }
}
set index 0
dict for {net_name insts} $far {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lappend pins {*}[get_pins "[$inst getName]/CLK"]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $insts]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $insts]}]]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
    puts "ECO: [llength $insts] far sinks of $net_name on eco_clkbuf_$index"
    incr index
}

# ============================================================================
# Timing
# ============================================================================

# A small hold margin keeps the patch small. Sign-off read at least 4 ps of
# hold slack before the patch.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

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
detailed_placement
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
set reach [ord::microns_to_dbu 1.0]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held_names $name]} {
        continue
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP}} {
        continue
    }
    lappend touched $inst
}
set neighbour_nets {}
foreach inst $touched {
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
                        lappend neighbour_nets $net
                    }
                }
            }
        }
    }
}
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

detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
