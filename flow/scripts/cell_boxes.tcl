# ============================================================================
# cell_boxes.tcl  Instance boxes of a database for the layout picture
# ============================================================================

# Run as: openroad -exit flow/scripts/cell_boxes.tcl with CELL_BOXES_ODB and
# CELL_BOXES_OUT set. Writes one line per instance: name, kind, box in um.
read_db $::env(CELL_BOXES_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(CELL_BOXES_OUT) w]

set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
    [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [$master getType]}]
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $kind \
        [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}
close $out
