# ============================================================================
# columns.tcl  Column and strip plan of the floorplan
# ============================================================================

# First-cut widths in um, west to east. The macro columns are fixed by their
# macros; the difference between the core width and the first cut is shared
# by the three logic strips in proportion to their first-cut widths, so the
# strips widen in a wider core and narrow in a narrower one.
set ::column_widths {
    input    16.72
    west     14.0
    twiddle  16.72
    set_a    8.36
    engine   40.0
    set_b    8.36
    output   16.72
    east     14.0
}
set ::logic_strips {west engine east}
# Macros in a column abut (see macro_place.tcl): four banks of 42 um and two
# macros of 84 um both stand 168 um
set ::column_height 168.0
set ::input_column_height 168.0

proc column_width_sum {} {
    set sum 0.0
    dict for {name width} $::column_widths {
        set sum [expr {$sum + $width}]
    }
    return $sum
}

# {name {x_west x_east}} in um for a core starting at core_x and core_width wide
proc column_plan {core_x core_width} {
    set strip_sum 0.0
    foreach strip $::logic_strips {
        set strip_sum [expr {$strip_sum + [dict get $::column_widths $strip]}]
    }
    set extra [expr {$core_width - [column_width_sum]}]
    set plan [dict create]
    set x $core_x
    dict for {name width} $::column_widths {
        if {$name in $::logic_strips} {
            set width [expr {$width + $extra * $width / $strip_sum}]
        }
        dict set plan $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $plan
}
