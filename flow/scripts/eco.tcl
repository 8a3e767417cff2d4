# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc [file rootname $::env(ECO_START)].sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# Every round is timed with the parasitics of the layout as it stands: the
# start database's, then those of the wires that each round rerouted, by
# OpenRCX with the platform's rules (the one set that ASAP7 has). The
# extraction runs in a session of its own on a copy of the database, because
# OpenRCX rewrites the wires it extracts: R11's ECO, which extracted in the
# same session, left the detailed router with broken nets (checkConnectivity)
# and a crash after its first pass.
proc eco_extract {round} {
    set odb    [file join $::env(RESULTS_DIR) eco_round_$round.odb]
    set spef   [file join $::env(RESULTS_DIR) eco_round_$round.spef]
    set script [file join $::env(RESULTS_DIR) eco_extract.tcl]
    write_db $odb
    set stream [open $script w]
    puts $stream "read_db $odb"
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $stream "write_spef $spef"
    close $stream
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    file delete -force $spef
    if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $script \
            > [file join $::env(LOG_DIR) 6_0_eco_extract_$round.log] 2>@1} message] || ![file exists $spef]} {
        error "eco.tcl: extraction of round $round failed ($message)"
    }
    file delete -force $odb
    foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
    }
}

set_propagated_clock [all_clocks]
eco_extract 0

proc eco_slacks {} {
    return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
        [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Pins and places of every net
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
    }
    return [lsort $pins]
}

# Handles sort by address, which changes from run to run, so net lists are
# kept in the order of their names
proc nets_by_name {nets} {
    set by_name [dict create]
    foreach net $nets {
        dict set by_name [$net getName] $net
    }
    return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# Signal nets on the given cells and on every cell within reach (um) of them
proc nets_near {insts reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set found {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $::eco_bin - 1}]} {$bx <= $x1 / $::eco_bin} {incr bx} {
            for {set by [expr {$y0 / $::eco_bin - 1}]} {$by <= $y1 / $::eco_bin} {incr by} {
                if {![dict exists $::eco_bins "$bx,$by"]} {
                    continue
                }
                foreach other [dict get $::eco_bins "$bx,$by"] {
                    set area [$other getBBox]
                    if {[$area xMax] < $x0 || [$area xMin] > $x1 || [$area yMax] < $y0 || [$area yMin] > $y1} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            lappend found $net
                        }
                    }
                }
            }
        }
    }
    return [nets_by_name $found]
}

# A pin left without an access point (DRT-1231) stops the router. The pins
# that it names in this session's log get the wires of the nets on their
# cells and within 3 um destroyed, and the route runs again, at most three
# more times.
proc eco_route {round} {
    detailed_route \
        -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
proc pins_without_access {} {
    set pins {}
    foreach log [glob -nocomplain [file join $::env(LOG_DIR) 6_0_eco*.log]] {
        set handle [open $log]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $handle
    }
    return [lsort -unique $pins]
}

# ============================================================================
# Clock balancing
# ============================================================================

# The tree stage balances core_clk on placement estimates. In R25 routing
# left revision base's spread at 49.5 ps at SS, above the 47 ps target,
# because three flip-flops behind a leaf and a balancing buffer (clkbal_*)
# arrived last. A balancing buffer is taken out when every sink behind it
# arrives later than the earliest sink plus the spread target, and stays no
# earlier than that sink without it. Its loads move to its input net. The
# target is the specification's 47 ps less a margin of 3 ps, as for setup
# and hold below.
set spread_target 44.0

proc tree_sinks {} {
    set sinks {}
    set balancing {}
    set stack [list [list [[ord::get_db_block] findNet core_clk] {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net above
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                set output Y
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output GCLK
            }
            if {$output eq ""} {
                lappend sinks [list [$inst getName]/$pin $above]
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next eq "NULL"} {
                continue
            }
            set path $above
            if {[string match clkbal_* [$inst getName]]} {
                lappend path [$inst getName]
                lappend balancing [$inst getName]
            }
            lappend stack [list $next $path]
        }
    }
    return [list $sinks $balancing]
}

proc late_balancing {target} {
    lassign [tree_sinks] sinks balancing
    set arrival [dict create]
    set behind [dict create]
    foreach sink $sinks {
        lassign $sink pin above
        set time [get_property [get_pins $pin] arrival_max_rise]
        dict set arrival $pin $time
        foreach buffer $above {
            dict lappend behind $buffer $time
        }
    }
    set times [dict values $arrival]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set removable {}
    if {$latest - $earliest > $target} {
        foreach buffer $balancing {
            if {![dict exists $behind $buffer]} {
                continue
            }
            set delay [expr {[get_property [get_pins $buffer/Y] arrival_max_rise]
                             - [get_property [get_pins $buffer/A] arrival_max_rise]}]
            set first [tcl::mathfunc::min {*}[dict get $behind $buffer]]
            if {$first > $earliest + $target && $first - $delay >= $earliest} {
                lappend removable $buffer
            }
        }
    }
    return [list [expr {$latest - $earliest}] [lsort $removable]]
}

# The edits go through the timer's network commands, which keep its graph
# in step; editing the database directly left the timer with stale pins.
proc remove_balancing {names} {
    foreach name $names {
        set input [get_nets -of_objects [get_pins $name/A]]
        set output [get_nets -of_objects [get_pins $name/Y]]
        set loads {}
        foreach pin [get_pins -of_objects $output] {
            if {[get_full_name $pin] ne "$name/Y"} {
                lappend loads [get_full_name $pin]
            }
        }
        foreach pin $loads {
            disconnect_pin [get_full_name $output] $pin
            connect_pin [get_full_name $input] $pin
        }
        disconnect_pin [get_full_name $input] $name/A
        delete_instance $name
        delete_net [get_full_name $output]
    }
}

# ============================================================================
# Rounds
# ============================================================================

# Each round repairs slew and capacitance, setup and hold on the parasitics of
# the layout as it stands, legalizes only the cells it added or resized,
# routes again every changed net and the nets beside the changed cells, and
# extracts the result. The stage stops when a round changes no cell or gains
# on neither timing nor slew and capacitance, and writes what each round did
# to eco_rounds.txt. A layout with slew misses and no timing miss gets a round
# too: in R24 detailed routing left 41 pins of 3 clock-gate enable nets over
# the 320 ps slew limit with setup and hold met, and the stage changed nothing.
# Small margins keep the patch small. In R11 a third round stopped in its
# slew repair (RSZ-0074, a net whose global route reached one of its two
# pins after the second round's detailed route), and the second round's
# rerouting had left one hold miss (-5.2 ps). The slew repair of a round
# that meets RSZ-0074 is left out, which eco_rounds.txt notes, and sign-off
# judges slew on the result. In R15F (revision final) the third round still
# gained and left one hold miss (-0.2 ps), so rounds go on up to five while
# a miss remains; a layout that meets setup, hold, slew and capacitance
# stops before the next round, as R15 did after its third.
set rounds      [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 5}]
set setup_margin 3
set hold_margin  3
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set ::eco_bin [ord::microns_to_dbu 5.0]
set summary [open [file join $::env(REPORTS_DIR) eco_rounds.txt] w]
puts $summary [format "%-6s %10s %12s %10s %12s %9s %8s %8s  %s" round setup_ps setup_tns_ps hold_ps hold_tns_ps slew_cap cells nets note]
lassign [eco_slacks] wns tns whs ths drv
lassign [late_balancing $spread_target] spread late
puts "ECO: core_clk spread [format %.1f $spread] ps, balancing buffers to take out: [llength $late] $late"
puts $summary [format "%-6s %10.1f %12.1f %10.1f %12.1f %9d %8s %8s  %s" start [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] \
    [sta::time_sta_ui $whs] [sta::time_sta_ui $ths] $drv - - [format "OpenRCX parasitics, spread %.1f ps" $spread]]
flush $summary

remove_fillers
for {set round 1} {$round <= $rounds} {incr round} {
    if {$wns >= 0 && $whs >= 0 && $drv == 0 && [llength $late] == 0} {
        puts $summary "stop: setup, hold, slew, capacitance and clock spread met"
        break
    }

    # State before the round
    set masters [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set locations [$inst getName] [$inst getLocation]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_shape $net]
        }
    }

    # Repair
    global_route -start_incremental
    set note "OpenRCX parasitics"
    if {[llength $late]} {
        remove_balancing $late
        append note ", [llength $late] balancing buffers out"
    }
    if {[catch {repair_design_helper} message]} {
        puts "ECO: round $round slew repair stopped ($message)"
        set note "OpenRCX parasitics, slew repair stopped: [lindex [split $message \n] 0]"
    }
    repair_timing -setup -setup_margin $setup_margin -verbose
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $delay_cells

    # Only new and resized cells move in legalization. Where the held cells
    # leave no site within reach, the legalization runs again with every cell
    # free, and the nets of what it moves are routed again below.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {[catch {detailed_placement} message]} {
        puts "ECO: round $round legalization with held cells failed ($message); every cell may move"
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        set held {}
        detailed_placement -max_displacement {60 90}
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # New, resized and moved cells, and the nets to route again: every net
    # whose pins changed or moved, and every net on a cell within 3 um of a
    # changed one, since new cells stand where the old wires reached those
    # pins (DRT-1231 on a neighbour's pin otherwise)
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP}} {
            continue
        }
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $locations $name] eq [$inst getLocation]} {
            continue
        }
        lappend touched $inst
    }
    if {[llength $touched] == 0} {
        global_route -end_incremental
        puts $summary "stop: round $round changed no cell"
        break
    }
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
            lappend changed_nets $net
        }
    }
    set ::eco_bins [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend ::eco_bins "[expr {[$box xMin] / $::eco_bin}],[expr {[$box yMin] / $::eco_bin}]" $inst
        }
    }
    set rerouted [nets_by_name [concat $changed_nets [nets_near $touched 3.0]]]
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: round $round, [llength $touched] new, resized or moved cells, [llength $changed_nets] changed nets, [llength $rerouted] nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

    # Detailed route, with retries on pins without access
    set retry 0
    while {[catch {eco_route $round} message]} {
        incr retry
        set pins [pins_without_access]
        if {$retry > 3 || [llength $pins] == 0} {
            error "eco.tcl: detailed route of round $round failed after $retry tries: $message"
        }
        set insts {}
        foreach pin $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                lappend insts $inst
            }
        }
        set nets [nets_near $insts 3.0]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "ECO: round $round route stopped on [llength $pins] pins without access; [llength $nets] nets destroyed"
    }

    # Extraction of the patched layout, and the slack that it gives
    eco_extract $round
    lassign [eco_slacks] new_wns new_tns new_whs new_ths new_drv
    lassign [late_balancing $spread_target] new_spread late
    append note [format ", spread %.1f ps" $new_spread]
    puts $summary [format "%-6s %10.1f %12.1f %10.1f %12.1f %9d %8d %8d  %s" $round [sta::time_sta_ui $new_wns] \
        [sta::time_sta_ui $new_tns] [sta::time_sta_ui $new_whs] [sta::time_sta_ui $new_ths] $new_drv \
        [llength $touched] [llength $rerouted] $note]
    flush $summary
    # A round gains when the negative slack of setup and hold together
    # shrinks, or the slew and capacitance misses fall; one that trades hold
    # for setup, or the reverse, does not
    set gained [expr {$new_tns + $new_ths > $tns + $ths + 1e-13 || $new_drv < $drv || $new_spread < $spread - 0.05}]
    set wns $new_wns
    set tns $new_tns
    set whs $new_whs
    set ths $new_ths
    set drv $new_drv
    set spread $new_spread
    if {!$gained} {
        puts $summary "stop: round $round gained on neither timing, slew and capacitance nor clock spread"
        break
    }
}
close $summary

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
