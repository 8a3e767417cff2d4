# ============================================================================
# columns.tcl  Column and strip plan of the floorplan
# ============================================================================

# Columns and strips from west to east. A column gives its width, the
# orientation that turns its pins (west edge in R0) to the logic they serve,
# and its macros from south to north. A strip gives its width in um, and the
# engine strip (width *) takes what the others leave of the core. The widths
# come from the placed demand of each strip after the tree (specification,
# section Floorplan).
set ::floorplan_plan {
    input    column 16.72 MY {u_ir0 u_ir1}
    west     strip  11.30
    twiddle  column 16.72 R0 {u_ts u_tw}
    set_a    column  8.36 MY {u_ws_a_bank0 u_ws_a_bank1 u_ws_a_bank2 u_ws_a_bank3}
    engine   strip  *
    set_b    column  8.36 R0 {u_ws_b_bank0 u_ws_b_bank1 u_ws_b_bank2 u_ws_b_bank3}
    output   column 16.72 MY {u_tf u_or}
    east     strip  23.50
}

# Macros of a column stand one M4 pitch apart. The lowest pin of a macro
# (rd_out[0]) lies 0.048 um above its south edge, and a wire on it must keep
# M4's wide-metal spacing (0.072 um) from the obstruction of the macro below;
# abutted columns left one violation at each joint (R07).
set ::macro_gap 0.048
set ::site_width 0.054

proc plan_entries {} {
    set entries {}
    set plan [string map {"\n" " "} $::floorplan_plan]
    set index 0
    while {$index < [llength $plan]} {
        set name [lindex $plan $index]
        set kind [lindex $plan [expr {$index + 1}]]
        if {$kind eq "column"} {
            lappend entries [lrange $plan $index [expr {$index + 4}]]
            incr index 5
        } elseif {$kind eq "strip"} {
            lappend entries [lrange $plan $index [expr {$index + 2}]]
            incr index 3
        } else {
            error "columns.tcl: entry $name is neither a column nor a strip"
        }
    }
    return $entries
}

# {name {x_west x_east}} in um for a core starting at core_x and core_width
# wide. A column after a strip starts on the site grid, and a column after a
# column abuts it back to back.
proc column_plan {core_x core_width} {
    set fixed 0.0
    foreach entry [plan_entries] {
        lassign $entry name kind width
        if {$width ne "*"} {
            set fixed [expr {$fixed + $width}]
        }
    }
    set rest [expr {$core_width - $fixed}]
    if {$rest < 10.0} {
        error "columns.tcl: the engine strip would be $rest um wide"
    }
    set plan [dict create]
    set x $core_x
    set previous strip
    foreach entry [plan_entries] {
        lassign $entry name kind width
        if {$width eq "*"} {
            set width $rest
        }
        if {$kind eq "column" && $previous eq "strip"} {
            set x [expr {$core_x + ceil(($x - $core_x) / $::site_width - 1e-6) * $::site_width}]
        }
        dict set plan $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        set previous $kind
    }
    # The site grid can push the columns east by a few sites, which the
    # last strip gives up
    set core_end [expr {$core_x + $core_width}]
    lassign [lindex [plan_entries] end] name kind
    if {$kind ne "strip" || $x - $core_end > 0.5} {
        error "columns.tcl: the plan ends at $x um, against a core edge at $core_end um"
    }
    dict set plan $name [list [lindex [dict get $plan $name] 0] $core_end]
    return $plan
}

# Macro columns as {name x_west orientation {wrappers}}
proc macro_columns {core_x core_width} {
    set plan [column_plan $core_x $core_width]
    set columns {}
    foreach entry [plan_entries] {
        lassign $entry name kind width orientation wrappers
        if {$kind eq "column"} {
            lappend columns [list $name [lindex [dict get $plan $name] 0] $orientation $wrappers]
        }
    }
    return $columns
}
