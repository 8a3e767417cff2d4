# ============================================================================
# floorplan.tcl  Core outline from cell area and target utilization
# ============================================================================

source [file join [file dirname [info script]] columns.tcl]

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

# Utilization is cell area over the core outside the macros. The core is as
# tall as the aspect limit allows, never lower than the columns plus the band
# above them, and never narrower than the columns or that height allows.
set utilization  [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect_limit $::env(FLOORPLAN_ASPECT_MAX)
set band_minimum 7.0
set margin       2.16
set site_width   0.054
set row_height   0.27

set core_area  [expr {$cell_area / $utilization + $macro_area}]
set height_min [expr {$::column_height + $band_minimum}]
set width  [expr {max([column_width_sum], $height_min / $aspect_limit, sqrt($core_area / $aspect_limit))}]
set height [expr {max($height_min, $core_area / $width)}]
set width  [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

set core_x [expr {$margin}]
set core_y [expr {$margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

set free_area [expr {$width * $height - $macro_area}]
puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%.2f:1), utilization %.1f%% (target %.1f%%)" \
    $width $height [expr {$height / $width}] [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * $utilization}]]
if {$height / $width > $aspect_limit + 1e-3} {
    error "floorplan.tcl: aspect [expr {$height / $width}] over $aspect_limit"
}
