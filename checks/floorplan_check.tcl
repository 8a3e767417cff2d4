# ============================================================================
# floorplan_check.tcl  Floorplan and scan targets of the placed database
# ============================================================================

# Run by 'make -f flow/flow.mk floorplan-check' in the flow's environment.
# FLOORPLAN_CHECK_ODB names another database to judge.
# A failed item whose key (floorplan.NAME) stands in signoff/pending is open,
# not failed, as sign-off treats its own pending rows. A listed key whose item
# passes fails, because the row must then be removed.
set failures 0
set pending {}
set project [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(PROJECT_DIR)]} {
    set project $::env(PROJECT_DIR)
}
if {[file readable $project/signoff/pending]} {
    set file [open $project/signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^floorplan\.(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}
proc item {name passed detail} {
    global failures pending
    set listed [expr {$name in $pending}]
    if {$passed && $listed} {
        set verdict FAIL
        append detail " (passes, so its row in signoff/pending must go)"
        incr failures
    } elseif {$passed} {
        set verdict PASS
    } elseif {$listed} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-22s %s" $verdict $name $detail]
}
proc finish {} {
    global failures
    puts [expr {$failures ? "floorplan_check: $failures item(s) failed" : "floorplan_check: all items passed or open"}]
    exit [expr {$failures ? 1 : 0}]
}

# ============================================================================
# Inputs
# ============================================================================

set missing {}
foreach name {RESULTS_DIR FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT_MAX MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    item settings 0 "not set: $missing"
    finish
}
set database [expr {[info exists ::env(FLOORPLAN_CHECK_ODB)] ? $::env(FLOORPLAN_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set netlist  $::env(RESULTS_DIR)/1_synth.odb
foreach file [list $database $netlist] {
    if {![file readable $file]} {
        item inputs 0 "cannot read $file"
        finish
    }
}
puts "floorplan_check: $database"
read_db $database
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Macros by wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {(?:^|\.)(u_ir[01]|u_tw|u_tf|u_or|u_ts|u_ws_[ab]_bank[0-3])\.} [$inst getName] -> wrapper]} {
            dict set macros $wrapper $inst
        } else {
            dict set macros [$inst getName] $inst
        }
    }
}
proc span {insts} {
    set box [[lindex $insts 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# ============================================================================
# Utilization
# ============================================================================

# Synthesized standard-cell area over the core outside the macro footprints
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $netlist
set cell_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area 0.0
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set width  [um [$core dx]]
set height [um [$core dy]]
set free   [expr {$width * $height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
set target $::env(FLOORPLAN_UTILIZATION)

# A core that the macro columns keep from shrinking is named in the
# failure, since the columns must then be stacked anew
set column_height [expr {[um [lindex [span [dict values $macros]] 3]] - [um [$core yMin]]}]
set at_least [expr {$height <= $column_height + 0.3}]
set aspect [expr {$height / $width}]
item utilization [expr {abs($utilization - $target) <= 0.5}] \
    [format "%.1f%% of %.0f um2 free core (target %s%%)%s" $utilization $free $target \
        [expr {$at_least ? ", core held at the least height of the macro columns" : ""}]]
item outline [expr {$aspect <= $::env(FLOORPLAN_ASPECT_MAX) + 1e-3}] \
    [format "core %.3f x %.3f um, %.3f:1" $width $height $aspect]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "info placed cell area %.0f um2, %.1f%% of the free core" $placed_area [expr {100.0 * $placed_area / $free}]]

# ============================================================================
# Macros
# ============================================================================

# Pins are on the west edge in R0 and on the east edge in MY, and must face
# logic, not another macro
set facing {
    u_ir0 MY u_ir1 MY u_ts R0 u_tw R0
    u_ws_a_bank0 MY u_ws_a_bank1 MY u_ws_a_bank2 MY u_ws_a_bank3 MY
    u_ws_b_bank0 R0 u_ws_b_bank1 R0 u_ws_b_bank2 R0 u_ws_b_bank3 R0
    u_tf MY u_or MY
}
set problems {}
foreach {wrapper orientation} $facing {
    if {![dict exists $macros $wrapper]} {
        lappend problems "no macro in $wrapper"
        continue
    }
    set inst [dict get $macros $wrapper]
    if {[$inst getOrient] ne $orientation} {
        lappend problems "$wrapper is [$inst getOrient], wants $orientation"
        continue
    }
    set box [$inst getBBox]
    set probe [expr {$orientation eq "R0" ? [$box xMin] - 200 : [$box xMax] + 200}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {other second} $macros {
        set area [$second getBBox]
        if {$probe > [$area xMin] && $probe < [$area xMax] && $middle > [$area yMin] && $middle < [$area yMax]} {
            lappend problems "pins of $wrapper face $other"
        }
    }
}
if {[dict size $macros] != 14} {
    lappend problems "[dict size $macros] macros, not 14"
}
item macro_orientation [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "14 macros in R0 or MY, pin edges facing logic"}]

# ============================================================================
# Keep-outs
# ============================================================================

# Macros stacked in one column stand at least one M4 pitch apart, which keeps
# the wide-metal spacing of M4 at the joint
set joints 0
set close {}
set gap_least [ord::microns_to_dbu 0.048]
dict for {first one} $macros {
    dict for {second other} $macros {
        set a [$one getBBox]
        set b [$other getBBox]
        if {$first eq $second || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] > [$b yMin]} {
            continue
        }
        # other stands above one in the same column
        set above 1
        dict for {third between} $macros {
            set c [$between getBBox]
            if {$third ne $first && $third ne $second && [$c xMax] > [$a xMin] && [$c xMin] < [$a xMax]
                && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin]} {
                set above 0
            }
        }
        if {!$above} {
            continue
        }
        incr joints
        if {[$b yMin] - [$a yMax] < $gap_least} {
            lappend close [format "%s to %s %.3f um" $first $second [um [expr {[$b yMin] - [$a yMax]}]]]
        }
    }
}
item macro_gaps [expr {$joints > 0 && [llength $close] == 0}] \
    [expr {[llength $close] ? "[llength $close] of $joints joints under 0.048 um: [lindex $close 0]" : "$joints joints, each at least 0.048 um"}]

# A soft blockage at least 2 um deep along the pin edge of each bank column
foreach set {a b} {
    set banks {}
    foreach index {0 1 2 3} {
        if {[dict exists $macros u_ws_${set}_bank$index]} {
            lappend banks [dict get $macros u_ws_${set}_bank$index]
        }
    }
    if {[llength $banks] != 4} {
        item keepout_set_$set 0 "set $set has [llength $banks] banks"
        continue
    }
    lassign [span $banks] x0 y0 x1 y1
    set depth [ord::microns_to_dbu 2.0]
    if {[[lindex $banks 0] getOrient] eq "R0"} {
        set want [list [expr {$x0 - $depth}] $y0 $x0 $y1]
    } else {
        set want [list $x1 $y0 [expr {$x1 + $depth}] $y1]
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= [lindex $want 0] && [$box yMin] <= [lindex $want 1] \
                && [$box xMax] >= [lindex $want 2] && [$box yMax] >= [lindex $want 3]} {
            set found 1
        }
    }
    item keepout_set_$set $found \
        [format "soft blockage %s from %.2f to %.2f um in x, %.2f to %.2f um in y" \
            [expr {$found ? "covers" : "missing"}] [um [lindex $want 0]] [um [lindex $want 2]] [um $y0] [um $y1]]
}

# ============================================================================
# Pins
# ============================================================================

# West pins stand on M6 within the span frozen with the outline, 1 um to
# 167 um above the core's south edge, give or take the track that a pin is
# rounded to
set west_low  [expr {[$core yMin] + [ord::microns_to_dbu 0.9]}]
set west_high [expr {[$core yMin] + [ord::microns_to_dbu 167.1]}]
set sides [dict create west {} east {} north {} other {}]
set wrong [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        dict lappend wrong other "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side south
    }
    switch -regexp -- $name {
        {^(in|tap)_}                            { set group west }
        {^out_}                                 { set group east }
        {^(h|scan_|core_clk|core_rst_n|fab_clk|fab_rst_n)} { set group north }
        default                                 { set group other }
    }
    dict lappend sides $group $name
    if {$side ne $group} {
        dict lappend wrong $group "$name on the $side edge"
    } elseif {$group eq "west" && ($layer ne "M6" || [$box yMin] < $west_low || [$box yMax] > $west_high)} {
        dict lappend wrong $group "$name on $layer at [um [$box yMin]] um, not on M6 within the frozen span"
    }
}
foreach {group count} {west 101 east 34 north 108 other 0} {
    set names [dict get $sides $group]
    set problems [expr {[dict exists $wrong $group] ? [dict get $wrong $group] : {}}]
    set passed [expr {[llength $names] == $count && [llength $problems] == 0}]
    item pins_$group $passed [format "%d ports (want %d)%s" [llength $names] $count \
        [expr {[llength $problems] ? ": [lindex $problems 0] ([llength $problems] in all)" : ""}]]
}

# ============================================================================
# Scan chains
# ============================================================================

proc signal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}
proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [signal_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and the scan_out port reached from a net, through buffers and
# inverters that repair may have put in a chain
proc chain_step {net port} {
    set found {}
    set ended 0
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    set ended 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[llength [signal_inputs $inst]] == 1 && [signal_output $inst] ne "" && [[signal_output $inst] getNet] ne "NULL"} {
                    lappend next [[signal_output $inst] getNet]
                }
            }
        }
        if {[llength $found] || $ended} {
            break
        }
        set nets $next
    }
    return [list $found $ended]
}

# First stages of the synchronizers: the flip-flop of each u_sync* instance
# and of u_reset_sync that no other flip-flop of the instance drives
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*u_(?:reset_)?sync[^.]*)\.} [$inst getName] -> instance]} {
        dict lappend groups $instance $inst
    }
}
set first_stages {}
dict for {instance members} $groups {
    foreach inst $members {
        set source ""
        set driver [signal_driver [[$inst findITerm D] getNet]]
        if {$driver ne ""} {
            set source [$driver getInst]
            if {$source ni $members && [llength [signal_inputs $source]] == 1} {
                set driver [signal_driver [[lindex [signal_inputs $source] 0] getNet]]
                set source [expr {$driver eq "" ? "" : [$driver getInst]}]
            }
        }
        if {$source ni $members} {
            lappend first_stages $inst
        }
    }
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        lappend plain_flops $inst
    }
}
set chained {}
foreach index {0 1 2 3 4 5 6 7} {
    set clock [expr {$index == 7 ? "fab_clk" : "core_clk"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port "scan_out\[$index\]"
    if {$scan_in eq "NULL" || [$block findBTerm $port] eq "NULL" || [$scan_in getNet] eq "NULL"} {
        item scan_chain_$index 0 "no port scan_in\[$index\] or $port"
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set problem ""
    while {$problem eq ""} {
        lassign [chain_step $net $port] found ended
        if {$ended} {
            break
        }
        if {[llength $found] != 1} {
            set problem "[llength $found] scan inputs after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]"
            break
        }
        set inst [lindex $found 0]
        if {$inst in $flops} {
            set problem "loop at [$inst getName]"
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "[$inst getName] has no QN net"
        }
    }
    set roots [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
    if {$problem eq "" && [llength $flops] == 0} {
        set problem "no flip-flop"
    }
    if {$problem eq "" && $roots ne [list $clock]} {
        set problem "clocked by $roots, wants $clock"
    }
    if {$problem eq "" && [lindex $flops end] in $first_stages} {
        set problem "ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    lappend chained {*}$flops
    item scan_chain_$index [expr {$problem eq ""}] \
        [expr {$problem eq "" ? "[llength $flops] flip-flops on $clock, last [[lindex $flops end] getName]" : $problem}]
}
set loose [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
item scan_coverage [expr {$loose == 0 && [llength $chained] == [llength [lsort -unique $chained]]}] \
    "[llength $scan_flops] scan flip-flops, $loose outside the chains"
item full_scan [expr {[llength $plain_flops] == 0}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flip-flops without scan, first [[lindex $plain_flops 0] getName]" : "every flip-flop is a scan flip-flop"}]

# ============================================================================
# Layers
# ============================================================================

set layer_max $::env(MAX_ROUTING_LAYER)
item routing_layer [expr {$layer_max eq "M7"}] "MAX_ROUTING_LAYER $layer_max (wants M7)"

# Signal wiring is judged by sign-off once routed; here the pins and the grid
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
set supply_layers [dict create VDD {} VSS {}]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_signal} {
                if {$supply && [dict exists $supply_layers [$net getName]]} {
                    dict lappend supply_layers [$net getName] [$layer getName]
                } else {
                    lappend high "net [$net getName] on [$layer getName]"
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    set layers [lsort -unique [dict get $supply_layers $net]]
    if {$layers ne {M8 M9}} {
        lappend high "$net above M7 on {$layers}, wants M8 and M9"
    }
}
item supply_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "[lindex $high 0] ([llength $high] in all)" : "VDD and VSS alone above M7, on M8 and M9"}]

# Flip-chip pads are 16 um wide: every 16 um window across the M9 straps must
# hold two straps of each rail
foreach net {VDD VSS} {
    set straps {}
    set widest 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire getDY] > [$wire getDX]} {
                lappend straps [$wire xMin]
                set widest [expr {max($widest, [$wire getDX])}]
            }
        }
    }
    set straps [lsort -integer -unique $straps]
    set gap 0
    for {set index 1} {$index < [llength $straps]} {incr index} {
        set gap [expr {max($gap, [lindex $straps $index] - [lindex $straps [expr {$index - 1}]])}]
    }
    set window [ord::microns_to_dbu 16.0]
    set passed [expr {[llength $straps] >= 2 && $window - $widest >= 2 * $gap}]
    item bump_straps_$net $passed [format "%d M9 straps, %.2f um wide, at most %.2f um apart" \
        [llength $straps] [um $widest] [um $gap]]
}

# ============================================================================
# Threshold voltages
# ============================================================================

set cells 0
set fastest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fastest
    }
}
set share [expr {$cells ? 100.0 * $fastest / $cells : 100.0}]
item slvt_share [expr {$share <= 32.0}] [format "%d of %d cells SLVT (%.1f%%, at most 32%%)" $fastest $cells $share]

finish
