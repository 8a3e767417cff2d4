# ============================================================================
# macro_place.tcl  SRAM columns from west to east
# ============================================================================

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set plan [column_plan $core_x [ord::dbu_to_microns [$core dx]]]
set site_width 0.054

# The south core edge lies on the 2.16 um grid common to placement rows
# (0.27 um) and M4 tracks (0.048 um). The macros of a column abut: their
# heights (42 and 84 um) are whole multiples of the M4 pitch, so every macro
# pin lands on a track. Their outermost M4 supply stripes keep 0.048 um apart
# across the joint.
set m4_pitch 0.048

# Macros by the name of their wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {(?:^|\.)(u_ir[01]|u_tw|u_tf|u_or|u_ts|u_ws_[ab]_bank[0-3])\.} $name -> wrapper]} {
        error "macro_place.tcl: macro $name is in no known wrapper"
    }
    if {[dict exists $macros $wrapper]} {
        error "macro_place.tcl: two macros in $wrapper"
    }
    dict set macros $wrapper $inst
}

# West edge of each column. Set A and set B sit on the site grid, and the
# twiddle and output columns abut them back to back.
proc on_sites {x} {
    upvar core_x core_x site_width site_width
    return [expr {$core_x + ceil(($x - $core_x) / $site_width - 1e-6) * $site_width}]
}
proc macro_width {wrapper} {
    upvar macros macros
    return [ord::dbu_to_microns [[[dict get $macros $wrapper] getMaster] getWidth]]
}
set set_a_x [on_sites [lindex [dict get $plan set_a] 0]]
set set_b_x [on_sites [lindex [dict get $plan set_b] 0]]
set twiddle_x [expr {$set_a_x - [macro_width u_tf]}]
set output_x  [expr {$set_b_x + [macro_width u_ws_b_bank0]}]
set columns [list \
    input   $core_x                       MY {u_ir0 u_ir1} \
    twiddle $twiddle_x                    R0 {u_tf u_tw} \
    set_a   $set_a_x                      MY {u_ws_a_bank0 u_ws_a_bank1 u_ws_a_bank2 u_ws_a_bank3} \
    set_b   $set_b_x                      R0 {u_ws_b_bank0 u_ws_b_bank1 u_ws_b_bank2 u_ws_b_bank3} \
    output  $output_x                     MY {u_or u_ts}]

# Each column stacks its macros from the south core edge. The pins are on the
# west edge in R0, so the columns whose logic lies east are mirrored (MY).
foreach {column x orientation wrappers} $columns {
    set y $core_y
    foreach wrapper $wrappers {
        if {![dict exists $macros $wrapper]} {
            error "macro_place.tcl: no macro in $wrapper"
        }
        set inst [dict get $macros $wrapper]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        if {abs($height / $m4_pitch - round($height / $m4_pitch)) > 1e-6} {
            error "macro_place.tcl: [$inst getName] is $height um tall, off the M4 pitch"
        }
        set y [expr {$y + $height}]
        dict unset macros $wrapper
    }
}
if {[dict size $macros] > 0} {
    error "macro_place.tcl: no column for [dict keys $macros]"
}
