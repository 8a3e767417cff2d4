# ============================================================================
# pin_listing.tcl  Outline and signal pins of a database as text
# ============================================================================

foreach name {PIN_SOURCE_ODB PIN_LISTING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "pin_listing.tcl: $name is not set"
    }
}
if {![file readable $::env(PIN_SOURCE_ODB)]} {
    error "pin_listing.tcl: cannot read $::env(PIN_SOURCE_ODB)"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PIN_SOURCE_ODB)
set block [[$db getChip] getBlock]

# The listing holds what pins_copy.tcl takes, in dbu, so that it changes
# only when the pins or the outline do
set lines {}
lappend lines "units [$block getDbUnitsPerMicron]"
lappend lines "die   [[$block getDieArea] ll] [[$block getDieArea] ur]"
lappend lines "core  [[$block getCoreArea] ll] [[$block getCoreArea] ur]"
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [format "%-14s %-5s %-6s %7d %7d %7d %7d" [$bterm getName] \
                [[$box getTechLayer] getName] [$bpin getPlacementStatus] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $pins] == 0} {
    error "pin_listing.tcl: no signal pin in $::env(PIN_SOURCE_ODB)"
}

set out [open $::env(PIN_LISTING) w]
puts $out [join [concat $lines [lsort -dictionary $pins]] "\n"]
close $out
odb::dbDatabase_destroy $db
