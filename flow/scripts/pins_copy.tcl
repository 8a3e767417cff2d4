# ============================================================================
# pins_copy.tcl  Pins and outline taken from another database
# ============================================================================

if {![info exists ::env(PIN_SOURCE_ODB)] || $::env(PIN_SOURCE_ODB) eq ""} {
    error "pins_copy.tcl: PIN_SOURCE_ODB is not set"
}
if {![file readable $::env(PIN_SOURCE_ODB)]} {
    error "pins_copy.tcl: cannot read $::env(PIN_SOURCE_ODB)"
}
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set source [odb::dbDatabase_create]
odb::read_db $source $::env(PIN_SOURCE_ODB)
set source_block [[$source getChip] getBlock]

# Outline
if {[$source_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    error "pins_copy.tcl: database units differ"
}
foreach area {getDieArea getCoreArea} {
    set here  [concat [[$block $area] ll] [[$block $area] ur]]
    set there [concat [[$source_block $area] ll] [[$source_block $area] ur]]
    if {$here ne $there} {
        error "pins_copy.tcl: $area is $here here and $there in $::env(PIN_SOURCE_ODB) (dbu)"
    }
}

# Signal ports of both designs. VDD and VSS are left out, because the grid
# (pdn.tcl) makes their ports later in the floorplan stage.
set shapes [dict create]
foreach bterm [$source_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    dict set shapes [$bterm getName] $pins
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set only_here {}
foreach name $ports {
    if {![dict exists $shapes $name]} {
        lappend only_here $name
    }
}
set only_there {}
foreach name [dict keys $shapes] {
    if {$name ni $ports} {
        lappend only_there $name
    }
}
if {[llength $only_here]} {
    error "pins_copy.tcl: ports not in $::env(PIN_SOURCE_ODB): [lsort -dictionary $only_here]"
}
if {[llength $only_there]} {
    error "pins_copy.tcl: ports of $::env(PIN_SOURCE_ODB) not in this design: [lsort -dictionary $only_there]"
}

# Pins
foreach name $ports {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach pin [dict get $shapes $name] {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || $layer eq ""} {
                error "pins_copy.tcl: layer $layer_name of port $name is not in the technology"
            }
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        }
        $bpin setPlacementStatus $status
    }
}
odb::dbDatabase_destroy $source
puts "pins_copy.tcl: [llength $ports] pins and the outline of $::env(PIN_SOURCE_ODB)"
