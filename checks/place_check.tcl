# ============================================================================
# place_check.tcl  Constraints, macros and supplies of the placed database
# ============================================================================

# Run by 'make -f flow/flow.mk place-check' in the flow's environment, once for
# each mode (SIGNOFF_MODE). PLACE_CHECK_ODB names another database to judge.
set failures 0
proc item {name passed detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}
proc finish {} {
    global failures
    puts [expr {$failures ? "place_check: $failures item(s) failed" : "place_check: all items passed"}]
    exit [expr {$failures ? 1 : 0}]
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set database [expr {[info exists ::env(PLACE_CHECK_ODB)] ? $::env(PLACE_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set constraints $::env(PROJECT_DIR)/constraints/seimas_fdc.sdc
puts "place_check: $database, mode '$mode'"
if {$mode ni {func shift}} {
    item mode 0 "SIGNOFF_MODE must be func or shift"
    finish
}
if {![file readable $database]} {
    item database 0 "cannot read $database"
    finish
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# The project's SDC is read afresh. A query that finds nothing stops the read
# or leaves a warning; either fails.
sta::redirect_string_begin
set read_error [catch {read_sdc $constraints} message]
set text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $text]
if {$read_error} {
    item constraints_match 0 "read_sdc stopped: $message"
    finish
}
item constraints_match [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? [join $warnings "; "] : "every query found objects"}]

# The flow's own constraints of the database name cells, not structure. They
# must name exactly the first stages that the project's SDC finds here, each
# a scan flip-flop, and hold no exception from a clock alone, which is what
# an exception keeps of a destroyed instance.
set flow_constraints [file rootname $database].sdc
if {![file readable $flow_constraints]} {
    item flow_exceptions 0 "cannot read $flow_constraints"
} else {
    set stream [open $flow_constraints]
    set text [regsub -all {\\\n\s*} [read $stream] " "]
    close $stream
    set exceptions [regexp -all -inline -line {^set_(?:max_delay|min_delay|false_path|multicycle_path) .*$} $text]
    set named {}
    set whole_clock {}
    foreach exception $exceptions {
        foreach {match name} [regexp -all -inline {get_cells \{([^\}]+)\}} $exception] {
            lappend named $name
        }
        if {![regexp -- {-(to|rise_to|fall_to|through|rise_through|fall_through) } $exception]
            && [regexp -- {-from \[get_clocks } $exception] && ![regexp {get_(cells|pins|ports) } $exception]} {
            lappend whole_clock $exception
        }
    }
    set named [lsort -unique $named]
    set stages [lsort -unique [lmap cell [concat [first_stages u_sync* "synchronizer"] \
        [first_stages u_reset_sync "reset synchronizer"]] {get_full_name $cell}]]
    set plain {}
    foreach name $named {
        set cell [get_cells -quiet [list $name]]
        if {[llength $cell] != 1 || ![string match SDFH* [get_property $cell ref_name]]} {
            lappend plain $name
        }
    }
    set missing {}
    foreach name $stages {
        if {$name ni $named} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $named {
        if {$name ni $stages} {
            lappend extra $name
        }
    }
    set problems {}
    if {[llength $whole_clock]} {
        lappend problems "[llength $whole_clock] from a clock alone, first '[lindex $whole_clock 0]'"
    }
    if {[llength $missing]} {
        lappend problems "[llength $missing] first stages not named, first [lindex $missing 0]"
    }
    if {[llength $extra]} {
        lappend problems "[llength $extra] named cells are no first stages, first [lindex $extra 0]"
    }
    if {[llength $plain]} {
        lappend problems "[llength $plain] named cells are no scan flip-flops, first [lindex $plain 0]"
    }
    item flow_exceptions [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
        "[file tail $flow_constraints]: [llength $exceptions] exceptions name the [llength $stages] first stages, all SDFH"}]
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Every check_setup finding fails, but for one case. OpenSTA passes no clock
# through an ICG whose SE is held at 1, so in shift mode the registers behind a
# clock gate are reported unconstrained; sign-off times them. Those endpoints
# are counted apart and printed.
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
proc from_port {net port} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver [signal_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}
proc behind_open_gate {inst} {
    if {$::mode ne "shift"} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return 0
    }
    set net [$clock getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [signal_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            return [from_port [[$gate findITerm SE] getNet] scan_en]
        }
        set net [[lindex [signal_inputs $gate] 0] getNet]
    }
    return 0
}
proc odb_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# An endpoint whose register sits behind an open gate, or whose every
# startpoint does
proc gated_endpoint {name} {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [odb_instance $inst_name]
        if {$inst ne "NULL" && [behind_open_gate $inst]} {
            return 1
        }
        set pin [get_pins -quiet $name]
    } else {
        set pin [get_ports -quiet $name]
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] == 0} {
        return 0
    }
    foreach start $starts {
        if {![regexp {^(.*)/([^/]+)$} [get_full_name $start] -> inst_name pin_name]} {
            return 0
        }
        set inst [odb_instance $inst_name]
        if {$inst eq "NULL" || ![behind_open_gate $inst]} {
            return 0
        }
    }
    return 1
}

sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
set lines [split $text \n]
set others {}
set unconstrained {}
set gated {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {There (?:is|are) [0-9]+ unconstrained endpoints?} $line]} {
        while {[regexp {^  (\S+)$} [lindex $lines [expr {$index + 1}]] -> name]} {
            incr index
            if {[gated_endpoint $name]} {
                lappend gated $name
            } else {
                lappend unconstrained $name
            }
        }
    } elseif {$line ne ""} {
        lappend others $line
    }
}
item unconstrained [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ", first [lindex $unconstrained 0]" : ""}]"
if {[llength $gated]} {
    puts "note [llength $gated] endpoints behind clock gates held open by scan_en (not timed by OpenSTA)"
}
item check_setup [expr {[llength $others] == 0}] [expr {[llength $others] ? [lindex $others 0] : "clean"}]

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name} {
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
}
item macros [expr {[llength $macros] == 14 && [llength $problems] == 0}] \
    "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {; }]" : ", placed, inside, on grid, R0 or MY, apart"}]"

sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
item placement [expr {!$placement_error}] [expr {$placement_error ? "check_placement: $message" : "check_placement clean"}]

# ============================================================================
# Supplies
# ============================================================================

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
item supply_pins [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] open, first [lindex $open 0]" : "every supply pin on VDD or VSS"}]

foreach net {VDD VSS} {
    sta::redirect_string_begin
    set grid_error [catch {check_power_grid -net $net} message]
    set text [sta::redirect_string_end]
    set unconnected [regexp -all -inline -line {^.*(unconnected|not connected).*$} $text]
    item grid_$net [expr {!$grid_error && [llength $unconnected] == 0}] \
        [expr {$grid_error ? "check_power_grid: $message" : ([llength $unconnected] ? [lindex $unconnected 0] : "check_power_grid clean")}]
}

finish
