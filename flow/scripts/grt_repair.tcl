# ============================================================================
# grt_repair.tcl  Repair at global route, without hold buffers
# ============================================================================

# POST_GLOBAL_ROUTE_TCL, with SKIP_INCREMENTAL_REPAIR = 1 in place of the
# stock repair of this stage. In R06a the stock repair inserted 659 hold
# buffers, whose legalization in the full north of the west strip moved cells
# up to 40 um and left 67 pins over the 320 ps slew limit (worst 525 ps) and
# one over its capacitance limit. In R06b a further repair_design round after
# it moved cells as far again, and ended with 383 pins over (worst 780 ps)
# and setup at -158.8 ps. Here the stage repairs slew and capacitance, then
# setup, each with a legalization and an incremental global route of the
# changed nets (R06c: no pin over either limit, setup +5.7 ps, global-route
# parasitics). Hold was repaired after the tree with HOLD_SLACK_MARGIN to
# spare; what the routed parasitics still show goes to the ECO stage on the
# routed database.

puts "grt_repair: slew and capacitance"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

puts "grt_repair: setup"
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
