# port registers near the mean arrival, against the global routes
# the clock wires as routed came out up to 80 ps slower on some branches than the placement estimate that the
# post-tree script balances against, so the port registers are balanced again here, timing is repaired, and
# the changed nets are routed again
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/port_skew.tcl
balance_port_registers $::env(HDEC_PORT_SKEW_LIMIT) $::env(HDEC_PORT_SKEW_REACH)
# only the paths that the moves broke: the stage's own repair has just met the margins elsewhere
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(FLOW_DIR)/hold_cells.tcl
insert_hold_cells $::env(HOLD_SLACK_MARGIN) grt_hold global
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(FLOW_DIR)/clock_gate_check.tcl
check_clock_gates "after the port registers at global route"
