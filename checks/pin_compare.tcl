# ============================================================================
# pin_compare.tcl  Pins of two databases, compared one by one
# ============================================================================

# PIN_BASE and PIN_OTHER name the databases, PIN_REPORT the listing to write.
# Every pin is listed with its edge, layer, position and size; any difference
# in the set of pins or in one of these fails the session.
foreach name {PIN_BASE PIN_OTHER PIN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "pin_compare.tcl: $name is not set"
    }
}

proc pin_table {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set table [dict create]
    foreach bterm [$block getBTerms] {
        set rows {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge north
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge south
                } else {
                    set edge inside
                }
                lappend rows [list $edge [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set table [$bterm getName] [lsort $rows]
    }
    set units [$block getDbUnitsPerMicron]
    odb::dbDatabase_destroy $db
    return [list $table $units]
}

lassign [pin_table $::env(PIN_BASE)] base units
lassign [pin_table $::env(PIN_OTHER)] other other_units
if {$units != $other_units} {
    error "pin_compare.tcl: database units differ ($units and $other_units)"
}

set out [open $::env(PIN_REPORT) w]
puts $out "# pin_compare.tcl: $::env(PIN_BASE) against $::env(PIN_OTHER)"
puts $out [format "%-14s %-6s %-5s %10s %10s %8s %8s  %s" pin edge layer x_um y_um w_um h_um result]
set differences 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base] [dict keys $other]]]] {
    set first  [expr {[dict exists $base $name] ? [dict get $base $name] : "missing"}]
    set second [expr {[dict exists $other $name] ? [dict get $other $name] : "missing"}]
    set same [expr {$first eq $second}]
    if {!$same} {
        incr differences
    }
    set shown [expr {$first ne "missing" ? $first : $second}]
    foreach row $shown {
        lassign $row edge layer x0 y0 x1 y1
        puts $out [format "%-14s %-6s %-5s %10.3f %10.3f %8.3f %8.3f  %s" $name $edge $layer \
            [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1 - $x0) / $units}] \
            [expr {double($y1 - $y0) / $units}] [expr {$same ? "same" : "DIFFERS: $first against $second"}]]
    }
}
puts $out "# [dict size $base] and [dict size $other] pins, $differences differing"
close $out
puts "pin_compare.tcl: [dict size $base] and [dict size $other] pins, $differences differing"
if {$differences > 0} {
    error "pin_compare.tcl: $differences pins differ"
}
