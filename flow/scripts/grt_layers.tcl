# ============================================================================
# grt_layers.tcl  Global-route capacity of the signal layers
# ============================================================================

set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Legalization reach
# ============================================================================

# The repair at global route adds buffers where the strips are fullest: the
# north of the west strip, a 13 um channel between the input and twiddle
# columns, where the AHB slave, the ingress and the hold buffers of four SRAMs
# meet. Within the default reach of 27 um (500 sites, 100 rows) detailed
# placement found no site for about a dozen cells there (DPL-0036). The
# legalizations of this stage may move a cell up to 90 um along the strip
# and 60 um across it (the option is in um), where the strip has room
# further south.
if {[info commands ::stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            set args [linsert $args 0 -max_displacement {60 90}]
        }
        uplevel 1 [list ::stock_detailed_placement {*}$args]
    }
}

# ============================================================================
# Clock-net routing rules
# ============================================================================

# The tree builder gives each clock net a soft non-default rule (double
# spacing). When a later incremental global route meets congestion, it drops
# the rule one net at a time and restarts its overflow loop after each (GRT-0273):
# in R05 the route after the hold repair had not ended after 60 minutes. The
# clock nets route on M5 and above (MIN_CLK_ROUTING_LAYER) with the default
# rule instead. R06, the same stage from R05's tree with the rule taken off
# 150 nets, ended in about 10 minutes with no overflow.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt_layers: non-default rule taken off $ndr_nets nets"
