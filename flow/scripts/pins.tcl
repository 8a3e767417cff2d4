# ============================================================================
# pins.tcl  Port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_w [ord::dbu_to_microns [$core dx]]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Ports by interface
set groups [dict create west {} east {} ahb {} scan {} clock {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -regexp -- $name {
        {^(in|tap)_}                               { dict lappend groups west $name }
        {^out_}                                    { dict lappend groups east $name }
        {^h}                                       { dict lappend groups ahb $name }
        {^scan_}                                   { dict lappend groups scan $name }
        {^(core_clk|core_rst_n|fab_clk|fab_rst_n)$} { dict lappend groups clock $name }
        default { error "pins.tcl: port $name belongs to no interface" }
    }
}
dict for {group names} $groups {
    if {[llength $names] == 0} {
        error "pins.tcl: no port in group $group"
    }
    dict set groups $group [lsort -dictionary $names]
}

# Spreads ports evenly from one coordinate to another along an edge, on the
# layer's track grid (offset and pitch in um)
proc spread {names edge layer from to offset pitch} {
    upvar die_x0 die_x0 die_x1 die_x1 die_y1 die_y1
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [expr {$die_x0 + 0.096}] $along]; set size {0.192 0.032} }
            east  { set location [list [expr {$die_x1 - 0.096}] $along]; set size {0.192 0.024} }
            north { set location [list $along [expr {$die_y1 - 0.096}]]; set size {0.024 0.192} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Pin positions are frozen with the outline, so they hold whatever the macro
# columns do. The spans are those of the floorplan at RTL freeze, in um from
# the core's south-west corner.
set west_span  {1.0 167.0}
set ahb_from   16.720
set scan_to    116.9690588

# West: sample input and tap stream on M6
set bottom [expr {$core_y + [lindex $west_span 0]}]
set top    [expr {$core_y + [lindex $west_span 1]}]
spread [dict get $groups west] west M6 $top $bottom 0.016 0.064

# East: sample output on M4
spread [dict get $groups east] east M4 $top $bottom 0.012 0.048

# North: AHB from the west, then the fabric clock and reset,
# the core clock and reset at the centre, and scan towards the east
set centre [expr {$core_x + $core_w / 2.0}]
spread [dict get $groups ahb] north M5 [expr {$core_x + $ahb_from}] [expr {$centre - 6.0}] 0.012 0.048
spread {fab_clk fab_rst_n} north M5 [expr {$centre - 4.5}] [expr {$centre - 3.5}] 0.012 0.048
spread {core_clk core_rst_n} north M5 $centre [expr {$centre + 1.0}] 0.012 0.048
spread [dict get $groups scan] north M5 [expr {$centre + 6.0}] [expr {$core_x + $scan_to}] 0.012 0.048
