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
# tall as the aspect limit allows for that area, and never lower than the
# macro columns. Its width then gives the area, and the logic strips take up
# the difference from the first-cut width sum (columns.tcl), each keeping at
# least half of its first-cut width.
set utilization  [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect_limit $::env(FLOORPLAN_ASPECT_MAX)
set margin       2.16
set site_width   0.054
set row_height   0.27

set core_area  [expr {$cell_area / $utilization + $macro_area}]
set height [expr {floor(sqrt($core_area * $aspect_limit) / $row_height + 1e-6) * $row_height}]
set height [expr {max($height, ceil($::column_height / $row_height - 1e-6) * $row_height)}]
set width  [expr {ceil($core_area / $height / $site_width - 1e-6) * $site_width}]
set strip_least 0.0
set macro_columns 0.0
dict for {name first_cut} $::column_widths {
    if {$name in $::logic_strips} {
        set strip_least [expr {$strip_least + $first_cut / 2.0}]
    } else {
        set macro_columns [expr {$macro_columns + $first_cut}]
    }
}
if {$width < $macro_columns + $strip_least} {
    error "floorplan.tcl: core width $width um leaves the logic strips under half their first cut"
}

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
