# ============================================================================
# seimas_fdc.sdc  Clocks, port budgets and exceptions by mode
# ============================================================================

# Times in ps, loads in fF. Sign-off sets SIGNOFF_MODE to func or shift. The
# flow sets FLOW_SDC_MODE to flow: functional clocks with the scan controls
# left free, so that shift paths get hold repair and scan_en a buffer tree.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
    set mode $::env(FLOW_SDC_MODE)
}
if {$mode ni {func shift flow}} {
    error "seimas_fdc.sdc: unknown mode '$mode'"
}

source /opt/signoff/sdc.tcl

# Stops the read when a query finds nothing, so no constraint is lost quietly
proc required {objects what} {
    if {[llength $objects] == 0} {
        error "seimas_fdc.sdc: no $what found"
    }
    return $objects
}

proc ports {patterns} {
    return [required [get_ports $patterns] "port matching $patterns"]
}

proc registers_named {pattern} {
    set found {}
    foreach register [all_registers -cells] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend found $register
        }
    }
    return $found
}

# The first stage of a synchronizer is its flip-flop that no other flip-flop
# of the same instance drives. Instances are named by pattern (u_sync*).
proc first_stages {pattern what} {
    set groups [dict create]
    foreach register [required [registers_named *${pattern}.*] "$what flip-flop (instance $pattern)"] {
        regexp "^(.*[string map {* {[^.]*}} $pattern])\\." [get_full_name $register] -> instance
        dict lappend groups $instance $register
    }
    set first {}
    dict for {instance registers} $groups {
        set stages {}
        foreach register $registers {
            set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
            set sources [get_fanin -to $data -flat -startpoints_only -only_cells]
            set inside 0
            foreach source $sources {
                if {$source ne $register && $source in $registers} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend stages $register
            }
        }
        if {[llength $stages] != 1} {
            error "seimas_fdc.sdc: $instance has [llength $stages] first stages"
        }
        lappend first {*}$stages
    }
    return $first
}

proc registers_on {clock registers} {
    set captured [all_registers -cells -clock $clock]
    set found {}
    foreach register $registers {
        if {$register in $captured} {
            lappend found $register
        }
    }
    return $found
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode ne "shift"} {
    set core_period 941
    set fab_period  2500
} else {
    set core_period 10000
    set fab_period  10000
}

create_clock -name core_clk -period $core_period [ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% on their arcs
# and on their setup and hold checks. OpenSTA applies the early factor to hold
# checks and the late one to setup checks, so both are 1.10 to lengthen both.
set sram_cells [required [get_lib_cells */fakeram*] "SRAM macro cell"]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
    # Functional mode: scan shifting is off
    set_case_analysis 0 [ports scan_en]
    # Functional mode: the reset synchronizer drives the core reset
    set_case_analysis 0 [ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flip-flop takes SI and the clock gates are open
    set_case_analysis 1 [ports scan_en]
    # Shift mode: the core reset bypasses its synchronizer, as in capture
    set_case_analysis 1 [ports scan_mode]
    # The tester holds core_rst_n inactive while shifting. With scan_mode set the
    # port bypasses its synchronizer and reaches every core reset and the three
    # handshake outputs, none of which has a budget from it.
    set_case_analysis 1 [ports core_rst_n]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Delays count from the mean clock arrival at the registers
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

proc input_budget {clock maximum patterns} {
    set_input_delay {*}$clock -max $maximum [ports $patterns]
    set_input_delay {*}$clock -min 0 [ports $patterns]
}

proc output_budget {clock maximum patterns} {
    set_output_delay {*}$clock -max $maximum [ports $patterns]
    set_output_delay {*}$clock -min 0 [ports $patterns]
}

# Sample input
input_budget  $core 470 {in_valid in_data[*]}
output_budget $core 470 {in_ready}

# Tap stream
input_budget  $core 375 {tap_valid tap_last tap_data[*]}
output_budget $core 375 {tap_ready}

# Sample output
input_budget  $core 425 {out_ready}
output_budget $core 425 {out_valid out_data[*]}

# AHB-Lite slave and its synchronous reset
input_budget  $fabric 1250 {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fab_rst_n}
output_budget $fabric 1125 {hreadyout hrdata[*] hresp}

# Scan: chains 0 to 6 shift on core_clk and chain 7 on fab_clk. The tester
# drives and strobes at 40% of the period on either side. The ports keep that
# budget in func mode too, so that no endpoint is left unconstrained there.
set scan_core [expr {0.4 * $core_period}]
set scan_fab  [expr {0.4 * $fab_period}]
input_budget  $core   $scan_core {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
output_budget $core   $scan_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
input_budget  $fabric $scan_fab  {scan_in[7]}
output_budget $fabric $scan_fab  {scan_out[7]}

# ============================================================================
# Core reset
# ============================================================================

# core_rst_n is asynchronous and enters through a two-flip-flop synchronizer
# (u_reset_sync), so its path to the first stage gets a bound of one core
# period in place of a budget. The zero input delay only gives the bound a start.
set_input_delay -clock core_clk 0 [ports core_rst_n]
set reset_stage [first_stages u_reset_sync "reset synchronizer"]

# The reset synchronizer's first stage: bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [ports core_rst_n] -to $reset_stage
# The reset synchronizer's first stage: an asynchronous edge has no hold check
set_false_path -hold -from [ports core_rst_n] -to $reset_stage

# ============================================================================
# Crossings between core_clk and fab_clk
# ============================================================================

# The clocks are asynchronous, so a crossing gets a bound of one period of the
# faster clock in place of a setup check. The bound keeps the bits of a held
# word within a cycle of each other on either side.
set crossing_bound [expr {min($core_period, $fab_period)}]
set first_stages   [first_stages u_sync* "synchronizer"]
set core_stages    [required [registers_on core_clk $first_stages] "synchronizer first stage on core_clk"]
set fabric_stages  [required [registers_on fab_clk $first_stages] "synchronizer first stage on fab_clk"]

# Synchronizers into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $core_stages
# Synchronizers into core_clk: no hold check between unrelated edges
set_false_path -hold -from [get_clocks fab_clk] -to $core_stages

# Synchronizers into fab_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_stages
# Synchronizers into fab_clk: no hold check between unrelated edges
set_false_path -hold -from [get_clocks core_clk] -to $fabric_stages

# Held words into core_clk, which a synchronized signal qualifies
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Held words into core_clk: no hold check between unrelated edges
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Held words into fab_clk, which a synchronized signal qualifies
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Held words into fab_clk: no hold check between unrelated edges
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
