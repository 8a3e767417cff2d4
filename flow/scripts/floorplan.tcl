# ============================================================================
# floorplan.tcl  Frozen core outline and its utilization
# ============================================================================

source [file join [file dirname [info script]] columns.tcl]

# The outline was fixed at RTL freeze at 52% starting utilization of the base
# netlist (specification, section Floorplan), and every revision keeps it
set core_width  129.924
set core_height 168.750
set margin      2.16

set core_x $margin
set core_y $margin
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# Areas of the synthesized netlist
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization is cell area over the core outside the macros
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%.3f:1), starting utilization %.1f%%" \
    $core_width $core_height [expr {$core_height / $core_width}] [expr {100.0 * $cell_area / $free_area}]]
if {$core_height / $core_width > $::env(FLOORPLAN_ASPECT_MAX) + 1e-3} {
    error "floorplan.tcl: aspect [expr {$core_height / $core_width}] over $::env(FLOORPLAN_ASPECT_MAX)"
}

# The plan must fit the outline before any macro is placed
column_plan $core_x $core_width
