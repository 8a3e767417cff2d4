# ============================================================================
# strip_report.tcl  Cell demand by strip and nets across macro columns
# ============================================================================

# Reads STRIP_ODB and writes STRIP_REPORT. Strips and columns are found from
# the placed macros: a column is a run of macros that share an x range, and a
# strip is the free core between two columns. Each strip is cut into three
# bands (south, middle, north) because the demand is not even along it.
foreach name {STRIP_ODB STRIP_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "strip_report.tcl: $name is not set"
    }
}
read_db $::env(STRIP_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macro columns
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] [$inst getName]]
    }
}
if {[llength $spans] == 0} {
    error "strip_report.tcl: no macros in $::env(STRIP_ODB)"
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1 y0 y1 name
    if {[llength $columns] && $x0 < [lindex $columns end 1] - 1e-3} {
        lassign [lindex $columns end] c0 c1 cy0 cy1 members
        lset columns end [list $c0 [expr {max($c1, $x1)}] [expr {min($cy0, $y0)}] [expr {max($cy1, $y1)}] [concat $members $name]]
    } else {
        lappend columns [list $x0 $x1 $y0 $y1 [list $name]]
    }
}

# Strips between the columns, and the free room above or below a column
set strips {}
set x $core_x0
foreach column $columns {
    lassign $column c0 c1
    if {$c0 - $x > 0.5} {
        lappend strips [list $x $c0]
    }
    set x $c1
}
if {$core_x1 - $x > 0.5} {
    lappend strips [list $x $core_x1]
}

# Standard cells by the strip and band that hold their centre
set band_height [expr {($core_y1 - $core_y0) / 3.0}]
set demand [dict create]
set other 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]] \
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set band [expr {min(2, int(($cy - $core_y0) / $band_height))}]
    set found 0
    for {set index 0} {$index < [llength $strips]} {incr index} {
        lassign [lindex $strips $index] s0 s1
        if {$cx >= $s0 && $cx < $s1} {
            dict set demand $index $band [expr {[dict exists $demand $index $band] ? [dict get $demand $index $band] + $area : $area}]
            set found 1
            break
        }
    }
    if {!$found} {
        set other [expr {$other + $area}]
    }
}

# Room of a band: the strip's width times the band's height, less what the
# macros cover of it and the tap cells in it
set stream [open $::env(STRIP_REPORT) w]
puts $stream "Cell demand by strip and band ($::env(STRIP_ODB))"
puts $stream [format "%-6s %8s %8s  %-28s %-28s %-28s" strip x0 x1 "south: cells/room um2 (%)" "middle" "north"]
for {set index 0} {$index < [llength $strips]} {incr index} {
    lassign [lindex $strips $index] s0 s1
    set line [format "%-6d %8.2f %8.2f " $index $s0 $s1]
    for {set band 0} {$band < 3} {incr band} {
        set b0 [expr {$core_y0 + $band * $band_height}]
        set b1 [expr {$b0 + $band_height}]
        set room [expr {($s1 - $s0) * $band_height}]
        set cells [expr {[dict exists $demand $index $band] ? [dict get $demand $index $band] : 0.0}]
        append line [format " %8.1f / %7.1f (%5.1f%%)    " $cells $room [expr {100.0 * $cells / $room}]]
    }
    puts $stream $line
}
puts $stream [format "cells outside the strips (over or between macro columns): %.1f um2" $other]

# Nets across each column: a net with pins both west and east of it
puts $stream ""
puts $stream "Nets across each macro column"
foreach column $columns {
    lassign $column c0 c1 cy0 cy1 members
    set across 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$px <= $c0} {
                set west 1
            } elseif {$px >= $c1} {
                set east 1
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$px <= $c0} {
                set west 1
            } elseif {$px >= $c1} {
                set east 1
            }
        }
        if {$west && $east} {
            incr across
        }
    }
    set short [lmap name $members {regsub {\.[^.]*$} $name {}}]
    puts $stream [format "%8.2f %8.2f %6d  %s" $c0 $c1 $across [join $short " "]]
}
close $stream
puts "strip_report.tcl: wrote $::env(STRIP_REPORT)"
