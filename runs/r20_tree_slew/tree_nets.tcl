# ============================================================================
# tree_nets.tcl  Slowest load of every clock-tree net, at SS in func
# ============================================================================

# Generator of the readings in this folder. Environment: TREE_ODB (database),
# TREE_SPEF (a SPEF file, "placement" for the placement estimate, or
# "global_route" to route the database globally with the flow's layers and
# estimate from that route), PROJECT_DIR and FLOW_HOME. Prints one line a
# net driven by a clock gate or a buffer of the clock network:
#   NET driver master loads slowest_load_slew_ps driver_x_um driver_y_um
foreach name {TREE_ODB TREE_SPEF PROJECT_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tree_nets.tcl: $name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]
if {[llength $libraries] == 0} {
    error "tree_nets.tcl: no SS Liberty under $platform/lib/NLDM"
}
foreach library $libraries {
    read_liberty $library
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(TREE_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/seimas_fdc.sdc
set ::env(PLATFORM_DIR) $platform
source $::env(PROJECT_DIR)/flow/scripts/parasitics.tcl
switch $::env(TREE_SPEF) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal M2-M7 -clock M5-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(TREE_SPEF)
    }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG|BUF)} $master]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set slowest 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {[string is double -strict $slew]} {
            set slowest [expr {max($slowest, $slew)}]
        }
    }
    lassign [$inst getLocation] x y
    puts [format "NET %s %s %d %.1f %.1f %.1f" [$inst getName] $master $loads $slowest \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
}
if {$count == 0} {
    error "tree_nets.tcl: no clock-tree net found"
}
puts "tree_nets: $count nets"
