# ============================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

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

# The clock port behind a clock pin, traced back through clock gates and
# single-input cells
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {block master name input output near} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    return $inst
}

# ============================================================================
# Scan flip-flops by clock
# ============================================================================

set domains [dict create core_clk {} fab_clk {}]
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        if {[regexp {^(DFF|SDF)} $master]} {
            dict incr skipped $master
        }
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

# ============================================================================
# Units
# ============================================================================

# The stages of a synchronizer (u_sync* and u_reset_sync) stay together and in
# order, and every later stage shifts from its own D net. A first stage then
# feeds nothing but its second stage, and no chain ends on it.
proc source_register {inst registers} {
    set driver [signal_driver [[$inst findITerm D] getNet]]
    if {$driver eq ""} {
        return ""
    }
    set source [$driver getInst]
    if {$source in $registers} {
        return $source
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] == 1} {
        set driver [signal_driver [[lindex $inputs 0] getNet]]
        if {$driver ne "" && [$driver getInst] in $registers} {
            return [$driver getInst]
        }
    }
    return ""
}

proc make_units {registers} {
    set groups [dict create]
    set units {}
    foreach inst $registers {
        if {[regexp {^(.*u_(?:reset_)?sync[^.]*)\.} [$inst getName] -> instance]} {
            dict lappend groups $instance $inst
        } else {
            lappend units [list $inst]
        }
    }
    dict for {instance members} $groups {
        set next [dict create]
        set first {}
        foreach inst $members {
            set source [source_register $inst $members]
            if {$source eq ""} {
                lappend first $inst
            } else {
                dict set next $source $inst
            }
        }
        if {[llength $first] != 1} {
            error "scan_stitch.tcl: $instance has [llength $first] first stages among its scan flip-flops"
        }
        set order $first
        while {[dict exists $next [lindex $order end]]} {
            lappend order [dict get $next [lindex $order end]]
        }
        if {[llength $order] != [llength $members]} {
            error "scan_stitch.tcl: the stages of $instance form no single line"
        }
        lappend units $order
    }
    return $units
}

# ============================================================================
# Chains
# ============================================================================

# Chains 0 to 6 share core_clk and chain 7 takes fab_clk. The units of a
# domain are cut by x into chains of equal length, and each chain runs south
# through its west half and back north through its east half, so both ends
# lie near the scan pins on the north edge.
proc unit_x {unit} {
    return [lindex [centre [lindex $unit 0]] 0]
}
proc unit_y {unit} {
    return [lindex [centre [lindex $unit 0]] 1]
}
proc by_x {a b} {
    return [expr {[unit_x $a] - [unit_x $b]}]
}
proc by_y {a b} {
    return [expr {[unit_y $a] - [unit_y $b]}]
}

proc split_by_count {units parts} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set pieces {}
    set piece {}
    set count 0
    set index 1
    foreach unit $units {
        lappend piece $unit
        incr count [llength $unit]
        if {$index < $parts && $count * $parts >= $total * $index} {
            lappend pieces $piece
            set piece {}
            incr index
        }
    }
    lappend pieces $piece
    return $pieces
}

set chains {}
foreach {clock count} {core_clk 7 fab_clk 1} {
    set units [lsort -command by_x [make_units [dict get $domains $clock]]]
    if {[llength $units] < 2 * $count} {
        error "scan_stitch.tcl: too few scan flip-flops on $clock"
    }
    foreach piece [split_by_count $units $count] {
        lassign [split_by_count $piece 2] west east
        lappend chains [concat [lreverse [lsort -command by_y $west]] [lsort -command by_y $east]]
    }
}

# ============================================================================
# Stitching
# ============================================================================

set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch.tcl: no port scan_in\[$index\] or scan_out\[$index\]"
    }

    # Port buffer at the chain's input
    set first [lindex $chain 0 0]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
    }
    set shift_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    new_buffer $block $buffer_master "scan_in_${index}_buffer" $port_net $shift_net [centre $first]

    set flops 0
    foreach unit $chain {
        set stage 0
        foreach inst $unit {
            set shift_in [$inst findITerm SI]
            if {$stage > 0} {
                set shift_net [[$inst findITerm D] getNet]
            }
            $shift_in connect $shift_net
            set shift_net [[$inst findITerm QN] getNet]
            if {$shift_net eq "NULL"} {
                set shift_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
                [$inst findITerm QN] connect $shift_net
            }
            incr stage
            incr flops
        }
    }

    # The RTL ties scan_out low; the tie gives way to a port buffer on the
    # chain's last output
    set last [lindex $chain end end]
    set port_net [$scan_out getNet]
    set driver [signal_driver $port_net]
    if {$driver eq ""} {
        error "scan_stitch.tcl: scan_out\[$index\] has no driver"
    }
    set tie [$driver getInst]
    if {[string match BUF* [[$tie getMaster] getName]]} {
        set port_buffer $tie
        set tie [[signal_driver [[$port_buffer findITerm A] getNet]] getInst]
        [$port_buffer findITerm A] disconnect
        [$port_buffer findITerm A] connect $shift_net
    } else {
        $driver disconnect
        new_buffer $block $buffer_master "scan_out_${index}_buffer" $shift_net $port_net [centre $last]
    }
    if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$index\] was driven by [$tie getName], not a tie cell"
    }
    set tie_net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net eq "NULL" || ([llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0)} {
        odb::dbInst_destroy $tie
        if {$tie_net ne "NULL"} {
            odb::dbNet_destroy $tie_net
        }
    }

    puts "Scan chain $index: $flops flip-flops, [[lindex $chain 0 0] getName] to [$last getName]"
    incr index
}

dict for {master count} $skipped {
    puts "Scan stitch: $count $master not in a chain"
}
