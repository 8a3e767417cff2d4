# ============================================================================
# cts_balance.tcl  Latency balancing of the core clock tree
# ============================================================================

# The tree builder gives each clock gate a subtree of its own and balances the
# gates' subtrees only coarsely: in R07 the gated groups' mean arrivals at SS
# spread from 310 to 413 ps while each group spread by a few ps. Delay is
# added where a whole subtree is early, at the input of its highest tree cell,
# so that few buffers move many sinks. Every sink has a target arrival: the
# latest register arrival, and for an SRAM clock pin that less its lead
# (balance_sram_lead), so that the SRAM captures slightly before the
# registers that drive its inputs launch. Sourced with the constraints read
# against the built tree and parasitics estimated.

set ::balance_buffer  BUFx2_ASAP7_75t_L
set ::sink_buffer     BUFx4_ASAP7_75t_L
set ::balance_group   8
set ::balance_tolerance 8.0
set balance_rounds    5
if {![info exists ::balance_sram_lead]} {
    set ::balance_sram_lead 15.0
}

proc balance_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

# Children of each tree cell input: {cell_input_iterm {sinks} {child cells}}
proc balance_walk {root_net} {
    set ::balance_parent [dict create]
    set ::balance_children [dict create]
    set ::balance_sinks [dict create]
    set nets [list [list $root_net ""]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net owner
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[balance_tree_cell $inst] && $pin in {A CLK}} {
                dict lappend ::balance_children $owner $inst
                dict set ::balance_parent $inst $owner
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $inst]
                    }
                }
            } else {
                dict lappend ::balance_sinks $owner $iterm
            }
        }
    }
}

proc balance_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Least room (target less arrival) over every sink below a tree cell
proc balance_room {owner} {
    set room 1e9
    if {[dict exists $::balance_sinks $owner]} {
        foreach iterm [dict get $::balance_sinks $owner] {
            set arrival [balance_arrival $iterm]
            if {$arrival eq ""} {
                continue
            }
            set target $::balance_target
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set target [expr {$target - $::balance_sram_lead}]
            }
            set room [expr {min($room, $target - $arrival)}]
        }
    }
    if {[dict exists $::balance_children $owner]} {
        foreach child [dict get $::balance_children $owner] {
            set room [expr {min($room, [balance_room $child])}]
        }
    }
    dict set ::balance_rooms $owner $room
    return $room
}

proc balance_insert {inst count} {
    set block [ord::get_db_block]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
        set iterm [$inst findITerm $input]
        set net [$iterm getNet]
        set name "clkbal_$::balance_count"
        insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$net getName]] \
            -load_pins [get_pins "[$inst getName]/$input"] -location $location \
            -buffer_name $name -net_name ${name}_net
        incr ::balance_count
    }
}

proc balance_count {room} {
    # A subtree without a timed sink (room 1e9) is left alone
    if {$room <= $::balance_tolerance || $room >= 1e8} {
        return 0
    }
    return [expr {int(floor($room / $::balance_step + 0.3))}]
}

# Early sinks that share a net with later ones get a buffer of their own,
# one for each count of steps that they need
proc balance_sinks_of {owner added} {
    if {![dict exists $::balance_sinks $owner] || $owner eq ""} {
        return
    }
    set classes [dict create]
    foreach iterm [dict get $::balance_sinks $owner] {
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} {
            continue
        }
        set target $::balance_target
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set target [expr {$target - $::balance_sram_lead}]
        }
        set count [balance_count [expr {$target - $arrival - $added}]]
        if {$count > 0} {
            dict lappend classes $count $iterm
        }
    }
    dict for {count iterms} $classes {
        for {set first 0} {$first < [llength $iterms]} {incr first $::balance_group} {
            lappend ::balance_plan [list sinks [lrange $iterms $first [expr {$first + $::balance_group - 1}]] $count]
        }
    }
}

proc balance_insert_sinks {iterms count} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set net [[lindex $iterms 0] getNet]
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
    set name "clkbal_$::balance_count"
    insert_buffer -buffer_cell $::sink_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name $name -net_name ${name}_net
    incr ::balance_count

    # insert_buffer may add a number to the name: the new buffer is found as
    # the driver of the sinks' new net
    if {$count > 1} {
        foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                balance_insert [$iterm getInst] [expr {$count - 1}]
                break
            }
        }
    }
}

# Top-down: a cell whose whole subtree is early gets the delay, and its
# subtree is then taken as moved by that much
proc balance_descend {owner added} {
    balance_sinks_of $owner $added
    if {![dict exists $::balance_children $owner]} {
        return
    }
    foreach child [dict get $::balance_children $owner] {
        set count [balance_count [expr {[dict get $::balance_rooms $child] - $added}]]
        if {$count > 0} {
            lappend ::balance_plan [list cell $child $count]
        }
        balance_descend $child [expr {$added + $count * $::balance_step}]
    }
}

proc balance_spread {root_net} {
    balance_walk $root_net
    set late {}
    dict for {owner iterms} $::balance_sinks {
        foreach iterm $iterms {
            set arrival [balance_arrival $iterm]
            if {$arrival ne ""} {
                lappend late $arrival
            }
        }
    }
    set late [lsort -real $late]
    return [list [lindex $late 0] [lindex $late end] [llength $late]]
}

# ============================================================================
# Tree nets over the slew limit
# ============================================================================

# The tree builder let one net drive 11 leaf buffers over 50 x 55 um (116 ps
# at SS in R07's tree, against the limit of 60 ps at TT). A net whose slowest
# load is over the threshold has its loads split in two halves along its
# wider side, and each half gets a buffer at its centre, so both halves gain
# the same delay and the balancing below evens out the rest.
set ::split_buffer    BUFx12_ASAP7_75t_L
set ::split_threshold 45.0

proc split_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $loads
}

proc split_slowest {net} {
    set slowest 0.0
    foreach load [split_loads $net] {
        set iterm [lindex $load 0]
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {[string is double -strict $slew]} {
            set slowest [expr {max($slowest, $slew)}]
        }
    }
    return $slowest
}

# A part's buffer stands at the centre of its loads, or, where that is more
# than split_reach from the driver, halfway between the two, so that the
# driver's wire is cut too. In the tree of 8acb044, buffers at the centres of
# far halves left a driver of the sequencer's configuration clock with
# 130 um of wire to two loads 40 um north and 89 um south, at 58.0 ps on
# global-route parasitics with the strongest buffer. A net of one load over
# the threshold gets one buffer, by the same rule.
set ::split_reach [ord::microns_to_dbu 30.0]

proc split_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

# Nets of several loads, and nets of one load farther than split_reach
proc split_worth {net} {
    set loads [split_loads $net]
    if {[llength $loads] != 1} {
        return [expr {[llength $loads] >= 2}]
    }
    set driver [split_driver_centre $net]
    if {$driver eq ""} {
        return 0
    }
    lassign [lindex $loads 0] iterm x y
    lassign $driver driver_x driver_y
    return [expr {abs($x - $driver_x) + abs($y - $driver_y) > $::split_reach}]
}

proc split_net {net} {
    set loads [split_loads $net]
    set driver [split_driver_centre $net]
    if {[llength $loads] == 1} {
        set parts [list $loads]
    } else {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
        set half [expr {[llength $loads] / 2}]
        set parts [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    }
    foreach part $parts {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $part {
            lassign $load iterm x y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $part]}]
        set y [expr {$sum_y / [llength $part]}]
        if {$driver ne ""} {
            lassign $driver driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $::split_reach} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
        }
        set name "clksplit_$::split_count"
        insert_buffer -buffer_cell $::split_buffer -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        incr ::split_count
    }
}

set block [ord::get_db_block]
set ::split_count 0

# The clock ports are driven by a BUFx4 (the SDC's driving cell) over the
# wire from the north edge to the tree's root buffer, which gave 80 ps at the
# root's input at SS. A buffer beside the port takes that wire over. It was
# put in only where the placement estimate was over the threshold, and R18's
# final, without one on fab_clk, read 65.0 ps at the root's input when routed
# (155 um of wire), so every clock port has one.
estimate_parasitics -placement
foreach port {core_clk fab_clk} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        error "cts_balance.tcl: no net $port"
    }
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {min([$box yMin], [$core yMax]) - [ord::microns_to_dbu 1.0]}]]
    set pins {}
    foreach load [split_loads $net] {
        set iterm [lindex $load 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $::split_buffer -net [get_nets $port] -load_pins $pins -location [list $x $y] \
        -buffer_name clkport_$port -net_name clkport_${port}_net
    puts [format "CTS split: %s buffered beside its pin at (%.1f, %.1f)" $port $x $y]
}

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach port {core_clk fab_clk} {
        set root [$block findNet $port]
        if {$root eq "NULL"} {
            error "cts_balance.tcl: no net $port"
        }
        # The port's own net is left to the port's driver
        balance_walk $root
        set nets {}
        dict for {owner children} $::balance_children {
            foreach child $children {
                foreach output [$child getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach net [lsort -unique $nets] {
            if {[split_worth $net] && [split_slowest $net] > $::split_threshold} {
                lappend over $net
            }
        }
    }
    puts [format "CTS split: round %d, %d tree nets over %.1f ps at SS" $round [llength $over] $::split_threshold]
    if {[llength $over] == 0} {
        break
    }
    foreach net $over {
        split_net $net
    }
}

# Nets that the split leaves over the slew threshold (a single load, such as
# a clock gate driving its subtree's root, or a weak driver) get stronger
# drivers before the balancing, so that it balances the delays they give
source [file join [file dirname [info script]] tree_slew.tcl]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    if {[tree_slew_round "tree, round $round"] == 0} {
        break
    }
}

# ============================================================================
# Balancing
# ============================================================================

set root [$block findNet core_clk]
# A buffer is taken to add more delay than it does, so that a round falls
# short of the target rather than past it, and the next round adds the rest
set ::balance_count 0
set ::balance_step 25.0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    lassign [balance_spread $root] earliest latest count

    # The target stays at the first round's latest arrival. A new buffer loads
    # the net it hangs on, which delays that net's other sinks, and a target
    # that followed them climbed by 10 ps a round (R07's placement). A step is
    # counted where the room is at least 0.7 of it, so a subtree overshoots
    # the target by at most 0.3 of a step.
    if {$round == 1} {
        set ::balance_target $latest
    }
    set ::balance_rooms [dict create]
    balance_room ""
    set ::balance_plan {}
    balance_descend "" 0.0
    set buffers 0
    foreach entry $::balance_plan {
        incr buffers [lindex $entry 2]
    }
    puts [format "CTS balance: round %d, %d sinks from %.1f to %.1f ps, %d buffers of %.1f ps at %d cells" \
        $round $count $earliest $latest $buffers $::balance_step [llength $::balance_plan]]
    if {$buffers == 0} {
        break
    }
    foreach entry $::balance_plan {
        lassign $entry kind what count
        if {$kind eq "cell"} {
            balance_insert $what $count
        } else {
            balance_insert_sinks $what $count
        }
    }

    # The next round's step is the delay that 90% of the balancing buffers
    # stay under, so that few subtrees overshoot
    estimate_parasitics -placement
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match clkbal_* [$inst getName]]} {
            continue
        }
        set input [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
        set output [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
        if {[string is double -strict $input] && [string is double -strict $output] && abs($output) < 1e6} {
            lappend delays [expr {$output - $input}]
        }
    }
    set delays [lsort -real $delays]
    set ::balance_step [expr {max(20.0, [lindex $delays [expr {int(0.9 * ([llength $delays] - 1))}]])}]
}
estimate_parasitics -placement
lassign [balance_spread $root] earliest latest count
puts [format "CTS balance: %d buffers, %d sinks from %.1f to %.1f ps (%.1f ps)" $::balance_count $count $earliest $latest \
    [expr {$latest - $earliest}]]
