# ============================================================================
# views_check.tcl  Hand-off views read back and compared
# ============================================================================

# VIEWS_CASE is blocks (the abstract and the three models, in openroad) or
# CORNER.MODE (netlist, that corner's model and SPEF, the mode's SDC, in sta).
set failures 0
proc item {name passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}
proc finish {} {
    global failures
    puts [expr {$failures ? "views_check: $failures item(s) failed" : "views_check: all items passed"}]
    exit [expr {$failures ? 1 : 0}]
}

set missing {}
foreach name {VIEWS_CASE VIEWS_DIR FLOW_HOME VIEWS_PINS VIEWS_DIE_UM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    item settings 0 "not set: $missing"
    finish
}
set case     $::env(VIEWS_CASE)
set stem     $::env(VIEWS_DIR)/seimas_fdc
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS TT FF}
set supplies {VDD VSS}

proc readable {name files} {
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} {
            item $name 0 "cannot read $file"
            finish
        }
    }
}

# Bit names of a Liberty cell's pins, buses expanded
proc model_pins {cell} {
    set names {}
    foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
        if {![$port is_bus]} {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary $names]
}

proc listed {names} {
    if {[llength $names] > 4} {
        return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
    }
    return [join $names ", "]
}

if {$case eq "blocks"} {
    # ========================================================================
    # Abstract
    # ========================================================================

    readable lef [list $stem.lef]
    set tech [glob -nocomplain $platform/lef/asap7_tech_*.lef]
    readable tech $tech
    read_lef $tech
    read_lef -library $stem.lef
    set master [[ord::get_db] findMaster seimas_fdc]
    if {$master eq "NULL"} {
        item lef_outline 0 "no macro seimas_fdc in $stem.lef"
        finish
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    lassign $::env(VIEWS_DIE_UM) want_width want_height
    item lef_outline [expr {abs($width - $want_width) < 1e-3 && abs($height - $want_height) < 1e-3}] \
        [format "%.3f x %.3f um (want %.3f x %.3f um)" $width $height $want_width $want_height]

    set lef_pins {}
    set lef_supplies {}
    foreach mterm [$master getMTerms] {
        lappend lef_pins [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend lef_supplies [$mterm getName]
        }
    }
    set lef_pins [lsort -dictionary $lef_pins]
    set lef_supplies [lsort $lef_supplies]
    item lef_pins [expr {[llength $lef_pins] == $::env(VIEWS_PINS) && $lef_supplies eq $supplies}] \
        "[llength $lef_pins] pins, supplies [listed $lef_supplies] (want $::env(VIEWS_PINS) with [join $supplies {, }])"

    # ========================================================================
    # Models
    # ========================================================================

    define_corners {*}$corners
    foreach corner $corners {
        readable liberty_$corner [list ${stem}_$corner.lib]
        read_liberty -corner $corner ${stem}_$corner.lib
        set cell [get_lib_cells -quiet seimas_fdc_$corner/seimas_fdc]
        if {[llength $cell] != 1} {
            item liberty_$corner 0 "no cell seimas_fdc in library seimas_fdc_$corner"
            continue
        }
        set pins [model_pins $cell]
        set absent {}
        foreach name $lef_pins {
            if {$name ni $pins} {
                lappend absent $name
            }
        }
        set extra {}
        foreach name $pins {
            if {$name ni $lef_pins} {
                lappend extra $name
            }
        }
        set detail "[llength $pins] pins"
        if {[llength $absent]} {
            append detail ", without [listed $absent]"
        }
        if {[llength $extra]} {
            append detail ", beyond the LEF [listed $extra]"
        }
        item liberty_$corner [expr {[llength $absent] == 0 && [llength $extra] == 0}] $detail
    }

    # ------------------------------------------------------------------------
    # Clock to output by corner
    # ------------------------------------------------------------------------

    # One instance of the block, so that every corner's arcs can be timed.
    # The fast model must be faster than the typical one, and the typical
    # one faster than the slow one, at every clock-to-output arc.
    set probe $::env(VIEWS_DIR)/logs/probe.v
    set stream [open $probe w]
    puts $stream "module seimas_fdc_probe ();\n  seimas_fdc u_block ();\nendmodule"
    close $stream
    read_verilog $probe
    link_design seimas_fdc_probe
    if {[sta::scenes] ne $corners} {
        item corners 0 "corners [sta::scenes] loaded, want $corners"
        finish
    }
    set arcs 0
    set wrong {}
    set shown ""
    foreach pin [get_pins u_block/*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        foreach edge [get_timing_edges -to $pin] {
            foreach arc [$edge timing_arcs] {
                set values [$edge arc_delay_strings $arc 0 1]
                if {[llength $values] != 2 * [llength $corners]} {
                    item corners 0 "[get_full_name $pin]: [llength $values] delays for [llength $corners] corners"
                    finish
                }
                # Early and late delay of each corner in turn
                lassign [list [lindex $values 1] [lindex $values 3] [lindex $values 5]] slow typical fast
                incr arcs
                if {!($slow > $typical && $typical > $fast)} {
                    lappend wrong "[get_name $pin] [$arc to_edge_name] ($slow, $typical, $fast ps)"
                }
                if {$shown eq "" && [get_name $pin] eq "out_data\[0\]"} {
                    set shown "core_clk to out_data\[0\] $slow, $typical, $fast ps"
                }
            }
        }
    }
    set detail "$arcs clock-to-output arcs, SS > TT > FF at [expr {$arcs - [llength $wrong]}]; $shown"
    if {[llength $wrong]} {
        append detail "; not at [listed $wrong]"
    }
    item corners [expr {$arcs > 0 && [llength $wrong] == 0}] $detail
    finish
}

# ============================================================================
# Netlist, model, parasitics and constraints of one corner and mode
# ============================================================================

lassign [split $case .] corner mode
if {$corner ni $corners || $mode ni {func shift}} {
    item settings 0 "unknown case $case"
    finish
}
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
readable libraries_$corner $libraries
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
readable views [list $stem.v ${stem}_$corner.lib ${stem}_$mode.sdc]
if {$mode eq "func"} {
    readable views [list ${stem}_$corner.spef]
}
read_liberty ${stem}_$corner.lib
read_verilog $stem.v
if {[catch {link_design seimas_fdc} message]} {
    item netlist.$corner 0 "link_design: $message"
    finish
}

# ----------------------------------------------------------------------------
# Netlist and parasitics, in mode func
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set ports [lsort -dictionary [lmap port [get_ports *] {get_name $port}]]
    set pins [model_pins [get_lib_cells seimas_fdc_$corner/seimas_fdc]]
    set expected [lsort -dictionary [concat $ports $supplies]]
    item netlist.$corner [expr {$pins eq $expected}] \
        "[llength [get_cells *]] cells, [llength $ports] ports; the model has [llength $pins] pins, want the ports and [join $supplies {, }]"

    # A driver may go without parasitics only where its net has no load (an
    # unused input, a dummy clock load)
    sta::redirect_string_begin
    set read_error [catch {read_spef ${stem}_$corner.spef} message]
    set report [sta::redirect_string_end]
    set complaints [lsearch -all -inline -regexp [split $report "\n"] {^(Warning|Error)}]
    if {$read_error} {
        lappend complaints $message
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set section ""
    set counts {}
    set seen {}
    set loaded {}
    set unparsed {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
            dict set seen $section 0
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            dict incr seen $section
            set object [get_pins -quiet $name]
            if {[llength $object] == 0} {
                set port [get_ports -quiet $name]
                if {[llength $port]} {
                    set object [sta::get_port_pin $port]
                }
            }
            set net [get_nets -quiet -of_objects $object]
            set loads 0
            if {[llength $net]} {
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {[get_property $pin direction] eq "input"} {
                        incr loads
                    }
                }
                foreach port [get_ports -quiet -of_objects $net] {
                    if {[get_property $port direction] eq "output"} {
                        incr loads
                    }
                }
            }
            if {$section ne "unannotated" || [llength $object] == 0 || $loads > 0} {
                lappend loaded $name
            }
        } elseif {[string trim $line] ne ""} {
            lappend unparsed $line
        }
    }
    set complete [expr {[dict exists $counts unannotated] && [dict exists $counts "partially unannotated"]}]
    if {$complete} {
        foreach section {unannotated "partially unannotated"} {
            if {[dict get $counts $section] != [dict get $seen $section]} {
                set complete 0
            }
        }
    }
    set spef_nets 0
    set stream [open ${stem}_$corner.spef]
    while {[gets $stream line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr spef_nets
        }
    }
    close $stream
    if {$complete} {
        set detail "$spef_nets nets; [dict get $counts unannotated] drivers without parasitics, [llength $loaded] of them with loads"
        if {[llength $loaded]} {
            append detail " ([listed $loaded])"
        }
        append detail ", [dict get $counts {partially unannotated}] partly annotated"
    } else {
        set detail "report_parasitic_annotation not understood"
    }
    if {[llength $unparsed]} {
        append detail "; unparsed: [listed $unparsed]"
    }
    if {[llength $complaints]} {
        append detail "; read_spef: [listed $complaints]"
    }
    item spef.$corner [expr {$complete && [llength $unparsed] == 0 && [llength $loaded] == 0 && [llength $complaints] == 0}] $detail
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object of the SDC must be found in the netlist, and the scan
# controls must hold the mode's value
sta::redirect_string_begin
set read_error [catch {read_sdc ${stem}_$mode.sdc} message]
set report [sta::redirect_string_end]
set complaints [lsearch -all -inline -regexp [split $report "\n"] {^(Warning|Error)}]
if {$read_error} {
    lappend complaints $message
}
set want [expr {$mode eq "func" ? 0 : 1}]
set held {}
foreach port {scan_en scan_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne $want} {
        lappend held "$port at '$value'"
    }
}
set periods {}
set clocks_found 1
foreach clock {core_clk fab_clk} {
    set found [get_clocks -quiet $clock]
    if {[llength $found]} {
        lappend periods [format "%s %.0f ps" $clock [get_property $found period]]
    } else {
        lappend periods "no $clock"
        set clocks_found 0
    }
}
set detail [join $periods ", "]
if {[llength $complaints]} {
    append detail "; [llength $complaints] complaints: [listed $complaints]"
}
if {[llength $held]} {
    append detail "; want $want: [join $held {, }]"
}
item sdc.$mode.$corner [expr {$clocks_found && [llength $complaints] == 0 && [llength $held] == 0}] $detail
finish
