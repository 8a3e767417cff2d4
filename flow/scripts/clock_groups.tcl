# ============================================================================
# clock_groups.tcl  Clock arrivals of core_clk grouped by leaf net
# ============================================================================

# Environment: CLOCK_ODB, CLOCK_SPEF, CLOCK_CORNER, SIGNOFF_MODE (read by the
# SDC), CLOCK_GROUPS (file to write), and PROJECT_DIR and FLOW_HOME. The
# report lists the latest and earliest leaf nets, a histogram of the late
# arrivals in 10 ps bins, and the tree cells on the path to the latest sink.
# With CLOCK_SPEF set to global_route, a placed database is routed globally
# with the flow's layers and the parasitics are estimated from that route.
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_CORNER SIGNOFF_MODE CLOCK_GROUPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_groups.tcl: $name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] == 0} {
    error "clock_groups.tcl: no $corner Liberty under $platform/lib/NLDM"
}
foreach library $libraries {
    read_liberty $library
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOCK_ODB)
read_sdc $::env(PROJECT_DIR)/constraints/seimas_fdc.sdc
if {$::env(CLOCK_SPEF) eq "global_route"} {
    set ::env(PLATFORM_DIR) $platform
    source $::env(PROJECT_DIR)/flow/scripts/parasitics.tcl
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $::env(CLOCK_SPEF)
}

# Sinks and their leaf nets
set nets [list [get_nets core_clk]]
set seen {}
set groups [dict create]
set driver_of [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {$name in $seen} {
        continue
    }
    lappend seen $name
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property $inst ref_name]] && [get_property $pin lib_pin_name] in {A CLK}} {
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend nets $next
                    dict set driver_of [get_full_name $next] [list [get_full_name $inst] $name]
                }
            }
        } else {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                dict lappend groups $name [list $arrival [get_full_name $pin]]
            }
        }
    }
}
if {[dict size $groups] == 0} {
    error "clock_groups.tcl: no timed sink of core_clk"
}

set rows {}
set arrivals {}
set latest {0 ""}
dict for {net sinks} $groups {
    set values [lsort -real [lmap sink $sinks {lindex $sink 0}]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
        lappend arrivals $value
    }
    foreach sink $sinks {
        if {[lindex $sink 0] > [lindex $latest 0]} {
            set latest [list [lindex $sink 0] $net [lindex $sink 1]]
        }
    }
    lappend rows [list $net [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set out [open $::env(CLOCK_GROUPS) w]
puts $out "# clock_groups.tcl: core_clk at $corner, mode $::env(SIGNOFF_MODE), [file tail $::env(CLOCK_ODB)], [file tail $::env(CLOCK_SPEF)]"
puts $out "# late rising arrival in ps: leaf net, sinks, earliest, mean, latest"
puts $out "latest leaf nets"
foreach row [lrange [lsort -real -index 4 -decreasing $rows] 0 19] {
    puts $out [format "  %-66s %5d %7.1f %7.1f %7.1f" {*}$row]
}
puts $out "earliest leaf nets"
foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
    puts $out [format "  %-66s %5d %7.1f %7.1f %7.1f" {*}$row]
}
puts $out "sinks by late arrival (10 ps bins)"
set histogram [dict create]
foreach value $arrivals {
    dict incr histogram [expr {int(floor($value / 10.0)) * 10}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
    puts $out [format "  %4d to %4d ps %6d" $bin [expr {$bin + 10}] [dict get $histogram $bin]]
}

# Tree cells from the latest sink up to the port
lassign $latest arrival net pin
puts $out [format "tree above the latest sink %s (%.1f ps)" $pin $arrival]
while {[dict exists $driver_of $net]} {
    lassign [dict get $driver_of $net] inst input_net
    set cell [get_cells $inst]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    puts $out [format "  %-52s %-20s at (%6.1f, %6.1f) um, output %.1f ps, slew %.1f ps" $inst \
        [get_property $cell ref_name] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [get_property $output arrival_max_rise] [get_property $output slew_max_rise]]
    set net $input_net
}
close $out
