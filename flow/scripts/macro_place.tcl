# ============================================================================
# macro_place.tcl  SRAM columns from west to east
# ============================================================================

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# The south core edge lies on the 2.16 um grid common to placement rows
# (0.27 um) and M4 tracks (0.048 um). Macro heights (42 and 84 um) and the
# gap are whole multiples of the M4 pitch, so every macro pin lands on a track.
set m4_pitch 0.048
if {abs($::macro_gap / $m4_pitch - round($::macro_gap / $m4_pitch)) > 1e-6} {
    error "macro_place.tcl: macro gap $::macro_gap um is off the M4 pitch"
}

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

# Each column stacks its macros from the south core edge
foreach column [macro_columns $core_x [ord::dbu_to_microns [$core dx]]] {
    lassign $column name x orientation wrappers
    set y $core_y
    foreach wrapper $wrappers {
        if {![dict exists $macros $wrapper]} {
            error "macro_place.tcl: no macro in $wrapper"
        }
        set inst [dict get $macros $wrapper]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        if {abs($height / $m4_pitch - round($height / $m4_pitch)) > 1e-6} {
            error "macro_place.tcl: [$inst getName] is $height um tall, off the M4 pitch"
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height + $::macro_gap}]
        dict unset macros $wrapper
    }
    if {$y - $::macro_gap > $core_top + 1e-6} {
        error "macro_place.tcl: column $name reaches $y um, above the core"
    }
    puts [format "Macro columns: %-8s at %7.3f um, %s, %s" $name $x $orientation [join $wrappers " "]]
}
if {[dict size $macros] > 0} {
    error "macro_place.tcl: no column for [dict keys $macros]"
}
