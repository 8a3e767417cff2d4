# ============================================================================
# grt_repair.tcl  Slew repair after the global-route timing repair
# ============================================================================

# POST_GLOBAL_ROUTE_TCL. The stock stage repairs slew and capacitance before
# its timing repair and not after. In R06 the hold buffers of that repair and
# the legalization that placed them left 55 pins over the 320 ps slew limit
# (worst 525 ps, GRT parasitics), on nets that the legalization had
# stretched. One more round of repair_design on the routed estimate, a
# legalization and an incremental global route of the changed nets mend them
# before detailed routing.

puts "grt_repair: slew and capacitance repair after timing repair"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
