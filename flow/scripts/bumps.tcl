# ============================================================================
# bumps.tcl  Supply bump sources for the IR check
# ============================================================================

set database $::env(BUMPS_ODB)
set output   $::env(BUMPS_TOML)
# BUMPS_ALIGNMENT: worst (the default, the sign-off's bumps), or low or high,
# the lowest or the highest x offset of each rail's array among those that
# leave it the fewest bumps (the two ends of that range, for review finding
# DR-19)
set alignment [expr {[info exists ::env(BUMPS_ALIGNMENT)] ? $::env(BUMPS_ALIGNMENT) : "worst"}]
if {$alignment ni {worst low high}} {
    error "bumps.tcl: BUMPS_ALIGNMENT is worst, low or high, not $alignment"
}
read_db $database
set block [ord::get_db_block]

set pitch     50.0
set stagger   25.0
set pad       16.0
set step      0.1
set spacing   2.0
set layer     M9

# ============================================================================
# Die and straps
# ============================================================================

set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Straps as {x0 y0 x1 y1} in um, every one upright
set straps [dict create]
foreach rail {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] > [$box getDY]} {
                error "bumps.tcl: $rail has a $layer strap that is not upright"
            }
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    if {[llength $boxes] == 0} {
        error "bumps.tcl: $rail has no $layer strap"
    }
    dict set straps $rail $boxes
}

# Bump centres along one axis for an array offset, inside the die
proc centres {offset low high} {
    set found {}
    for {set position [expr {$low + $offset}]} {$position <= $high} {set position [expr {$position + $::pitch}]} {
        lappend found $position
    }
    return $found
}

# Straps of a rail under pads centred at the x positions given
proc covered {boxes columns} {
    set count 0
    foreach x $columns {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x1 > $x - $::pad / 2 && $x0 < $x + $::pad / 2} {
                incr count
            }
        }
    }
    return $count
}

# ============================================================================
# Worst alignment
# ============================================================================

# Every slice of the chip sits at another offset to the bump array. Each rail
# is fed at the offset that leaves it the fewest bumps in the die, and among
# those the fewest straps under its pads. The axes are independent because
# the straps run the full height of the core.
set chosen [dict create]
foreach rail {VDD VSS} {
    set boxes [dict get $straps $rail]
    set best_x {}
    set best_y {}
    for {set index 0} {$index * $step < $pitch} {incr index} {
        set offset [expr {$index * $step}]
        set columns [centres $offset $die_x0 $die_x1]
        set score [list [llength $columns] [covered $boxes $columns]]
        if {$best_x eq "" || [lindex $score 0] < [lindex $best_x 0]} {
            set best_x [list {*}$score $offset]
        } elseif {[lindex $score 0] == [lindex $best_x 0]} {
            if {($alignment eq "worst" && [lindex $score 1] < [lindex $best_x 1]) || $alignment eq "high"} {
                set best_x [list {*}$score $offset]
            }
        }
        set rows [llength [centres $offset $die_y0 $die_y1]]
        if {$best_y eq "" || $rows < [lindex $best_y 0]} {
            set best_y [list $rows $offset]
        }
    }
    dict set chosen $rail [list [lindex $best_x 2] [lindex $best_y 1]]
    puts [format "Bumps: %s array at x %+.1f um, y %+.1f um from the die corner, %d x %d bumps, %d strap segments" \
        $rail [lindex $best_x 2] [lindex $best_y 1] [lindex $best_x 0] [lindex $best_y 0] \
        [expr {[lindex $best_x 1] * [lindex $best_y 0]}]]
}

# ============================================================================
# Source points
# ============================================================================

# Points lie on the centre line of every strap under a pad, 2 um apart, over
# the part of the pad that is inside the die
set lines {}
set summary {}
foreach rail {VDD VSS} {
    lassign [dict get $chosen $rail] offset_x offset_y
    set columns [centres $offset_x $die_x0 $die_x1]
    set rows [centres $offset_y $die_y0 $die_y1]
    set points {}
    foreach x $columns {
        foreach y $rows {
            set pad_y0 [expr {max($die_y0, $y - $pad / 2)}]
            set pad_y1 [expr {min($die_y1, $y + $pad / 2)}]
            foreach box [dict get $straps $rail] {
                lassign $box x0 y0 x1 y1
                if {$x1 <= $x - $pad / 2 || $x0 >= $x + $pad / 2} {
                    continue
                }
                set low  [expr {max($pad_y0, $y0)}]
                set high [expr {min($pad_y1, $y1)}]
                if {$high < $low} {
                    continue
                }
                set centre [expr {($x0 + $x1) / 2}]
                set count [expr {int(floor(($high - $low) / $spacing + 1e-9))}]
                for {set index 0} {$index <= $count} {incr index} {
                    lappend points [format {["%s", %.3f, %.3f]} $layer $centre [expr {$low + ($high - $low) * $index / max($count, 1)}]]
                }
            }
        }
    }
    set line [format "# %-3s  %d bumps, %3d points, array at (%.1f, %.1f) um" \
        $rail [expr {[llength $columns] * [llength $rows]}] [llength $points] $offset_x $offset_y]
    if {$rail eq "VSS"} {
        append line [format ", with the VDD array at (%.1f, %.1f) um" \
            [expr {fmod($offset_x - $stagger + $pitch, $pitch)}] [expr {fmod($offset_y - $stagger + $pitch, $pitch)}]]
    }
    lappend summary $line
    lappend lines "sources.$rail = \[" "    [join $points ",\n    "]," "\]"
}

# ============================================================================
# Output
# ============================================================================

set stream [open $output w]
puts $stream "# Generated by flow/scripts/bumps.tcl from [file tail $database]; edit the script, not this file"
puts $stream "# ============================================================================"
if {$alignment eq "worst"} {
    puts $stream "# [file tail $output]  Supply bumps of the slice at their worst alignment"
} else {
    puts $stream "# [file tail $output]  Supply bumps of the slice at the $alignment end of the range"
}
puts $stream "# ============================================================================"
puts $stream ""
puts $stream [format "# The bumps of each rail repeat every %.0f um in x and y, and the VSS array is" $pitch]
puts $stream [format "# offset from the VDD array by %.0f um in both. Pads are %.0f um squares on %s." $stagger $pad $layer]
puts $stream "# Every slice of the chip sits at another offset to the arrays, so each rail"
puts $stream [format "# is fed at the offset that leaves it the fewest bumps in the die (%.2f x" [expr {$die_x1 - $die_x0}]]
puts $stream [format "# %.2f um) and the fewest straps under its pads. Offsets are from the die's" [expr {$die_y1 - $die_y0}]]
puts $stream "# lower left corner to the first bump."
puts $stream "#"
if {$alignment ne "worst"} {
    puts $stream "# Alignment $alignment: each rail's array at the $alignment end of the x offsets"
    puts $stream "# that leave it the fewest bumps, in place of the fewest straps."
    puts $stream "#"
}
puts $stream [join $summary "\n"]
puts $stream ""
puts $stream "\[power\]"
puts $stream [join $lines "\n"]
close $stream
puts "Bumps: wrote $output"
