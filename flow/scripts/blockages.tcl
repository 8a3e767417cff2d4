# ============================================================================
# blockages.tcl  Soft blockages at the mouths of the bank columns
# ============================================================================

# The placer fills the channel in front of a bank column with logic, and
# routing then overflows where the 32-bit buses leave the pins. A soft blockage
# keeps global placement out of the first microns; legalization and buffering
# may still use them.
set depth 4.0

set block [ord::get_db_block]
foreach set {a b} {
    set x_min 1e9
    set x_max -1e9
    set y_min 1e9
    set y_max -1e9
    set orients {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp "(^|\\.)u_ws_${set}_bank\[0-3\]\\." [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        lappend orients [$inst getOrient]
    }
    if {[llength $orients] != 4 || [llength [lsort -unique $orients]] != 1} {
        error "blockages.tcl: set $set has [llength $orients] banks in orientations [lsort -unique $orients]"
    }

    # Pins are on the west edge in R0 and on the east edge when mirrored (MY)
    set depth_dbu [ord::microns_to_dbu $depth]
    if {[lindex $orients 0] eq "R0"} {
        set blockage [odb::dbBlockage_create $block [expr {$x_min - $depth_dbu}] $y_min $x_min $y_max]
    } else {
        set blockage [odb::dbBlockage_create $block $x_max $y_min [expr {$x_max + $depth_dbu}] $y_max]
    }
    $blockage setSoft
    puts "Blockages: soft, $depth um in front of set $set"
}
