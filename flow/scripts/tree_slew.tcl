# ============================================================================
# tree_slew.tcl  Drive strength of the clock tree against the slew limit
# ============================================================================

# The specification limits the slew at every pin of the clock tree to 60 ps
# at every corner and mode, and the tree is built to meet it at SS. R18's
# routed trees broke it at SS in two places that the tree stage left alone:
# clock gates of the smallest size (ICGx1) driving the root of their subtree
# 30 um away (88.1 ps in base, 131.7 ps in final), and balancing buffers
# (BUFx2) that legalization moved up to 38 um from their load (107.9 ps in
# final). The split step in cts_balance.tcl buffers only nets of several
# loads, and repair_design leaves clock nets alone.
#
# Here every net of the tree whose slowest load is over its threshold gives
# its driver the next drive strength of the same kind, one step a round,
# until no net is over or its driver has no stronger size. The thresholds are
# for the slow corner and the parasitics of the stage that calls the round:
# 30 ps for drivers weaker than the tree's buffer, whose nets were routed
# with detours in the full north of the west strip and whose routed slew came
# up to 2.4 times over their global-route estimate in R18's final; 45 ps for
# the tree's buffer and stronger ones, whose routed slew stayed near it.
#
# Sourced by cts_balance.tcl before the balancing, by cts_repair.tcl after the
# tree stage's last legalization, and by grt_repair.tcl on global-route
# parasitics. The caller estimates parasitics before each round and legalizes
# after it. At global route only the weak drivers take one step: in revision
# final of f49bb69, three rounds there that took tree buffers to BUFx16f and
# BUFx24 in the full west strip made other tree nets slower after each
# legalization and incremental route (a leaf from 63.9 ps to 94.0 ps, a
# balancing buffer from 66.3 ps to 116.3 ps).

set ::tree_slew_kinds {
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}
set ::tree_slew_tree_buffer BUFx12_ASAP7_75t_L
set ::tree_slew_weak        30.0
set ::tree_slew_strong      45.0

# The next size of a master, or "" at the strongest size or for a master
# outside the lists
proc tree_slew_next {master} {
    foreach kind $::tree_slew_kinds {
        set index [lsearch -exact $kind $master]
        if {$index >= 0} {
            return [lindex $kind [expr {$index + 1}]]
        }
    }
    return ""
}

proc tree_slew_threshold {master} {
    set buffers [lindex $::tree_slew_kinds 1]
    set index [lsearch -exact $buffers $master]
    if {$index >= 0 && $index >= [lsearch -exact $buffers $::tree_slew_tree_buffer]} {
        return $::tree_slew_strong
    }
    return $::tree_slew_weak
}

proc tree_slew_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

# Nets of the clock network below both clock ports, through buffers,
# inverters and clock gates
proc tree_slew_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {core_clk fab_clk} {
        set root [$block findNet $port]
        if {$root eq "NULL"} {
            error "tree_slew.tcl: no net on port $port"
        }
        lappend nets $root
    }
    set found {}
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_slew_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc tree_slew_slowest {net} {
    set slowest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {[string is double -strict $slew]} {
            set slowest [expr {max($slowest, $slew)}]
        }
    }
    return $slowest
}

# One round on the parasitics as they stand: returns the number of drivers
# given a stronger size. With weak_only, only drivers weaker than the tree's
# buffer are resized, and not past it. With report_only, nothing is resized
# and the nets over their threshold are listed.
proc tree_slew_round {label {weak_only 0} {report_only 0}} {
    set resized 0
    set over 0
    set worst 0.0
    foreach net [tree_slew_nets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set slowest [tree_slew_slowest $net]
        set worst [expr {max($worst, $slowest)}]
        if {$driver eq ""} {
            # A port's own net is left to the port buffer of cts_balance.tcl
            if {$slowest > $::tree_slew_strong} {
                puts [format "tree_slew (%s): port net %s at %.1f ps" $label [$net getName] $slowest]
            }
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$slowest <= [tree_slew_threshold $master]} {
            continue
        }
        incr over
        set next [tree_slew_next $master]
        if {$report_only} {
            puts [format "tree_slew (%s): %s at %.1f ps, driver %s" $label [$net getName] $slowest $master]
            continue
        }
        if {$weak_only && [tree_slew_threshold $master] == $::tree_slew_strong} {
            puts [format "tree_slew (%s): %s at %.1f ps, %s left as it is" $label [$net getName] $slowest $master]
            continue
        }
        if {$next eq ""} {
            puts [format "tree_slew (%s): %s at %.1f ps, %s has no stronger size" $label [$net getName] $slowest $master]
            continue
        }
        # One lib cell of that name, of any corner loaded
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
        puts [format "tree_slew (%s): %s %s to %s, %.1f ps at its slowest load" $label [$inst getName] $master $next $slowest]
        incr resized
    }
    puts [format "tree_slew (%s): %d nets over their threshold, %d drivers resized, slowest tree pin %.1f ps" \
        $label $over $resized $worst]
    return $resized
}
