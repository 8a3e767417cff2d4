# ============================================================================
# tapcell.tcl  Row cutting, end caps and well taps
# ============================================================================

set tap_master $::env(TAP_CELL_NAME)
tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tapcell can leave a short row beside a macro without a tap, and the west and
# east strips are only 14 um wide. Taps are added here wherever a point of a
# row is more than 25 um from one (the kit allows 30).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set limit  [ord::microns_to_dbu 25.0]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set width [$master getWidth]
    set taps {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps $x
            }
        }
    }
    set taps [lsort -integer $taps]

    # Walk the row, adding a tap wherever the next one is out of reach
    set reached [$box xMin]
    set wanted {}
    foreach x [concat $taps end] {
        set start [expr {$x eq "end" ? [$box xMax] : $x - $limit}]
        set room  [expr {$x eq "end" ? [$box xMax] - $width : $x - $width}]
        while {$start > $reached} {
            set position [expr {min($reached + $limit, $room)}]
            set position [expr {[$box xMin] + (($position - [$box xMin]) / $site) * $site}]
            lappend wanted $position
            set reached [expr {$position + $width + $limit}]
        }
        if {$x ne "end"} {
            set reached [expr {max($reached, $x + $width + $limit)}]
        }
    }
    foreach x $wanted {
        set inst [odb::dbInst_create $block $master "TAP_STRIP_${added}"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "Taps: $added added where tapcell left a row out of reach"
