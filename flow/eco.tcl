# timing ECO on the routed database
# port skew, setup, hold and slew are repaired against the extracted wires, the changed cells are legalized with
# the others held in place, and every signal net is routed again on its guides
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

# port budgets from the routed tree
set ::clock_tree_built 1
source $::env(HDEC_SDC_FILE)
set_propagated_clock [all_clocks]

# routed parasitics, with the cut resistances that sign-off's extraction sets
source $::env(FLOW_DIR)/eco_nets.tcl
define_process_corner -ext_model_index 0 X
extract_routed 5_4_eco_before
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# the database as routed, so that resized, moved and pin-swapped instances are all found afterwards
set before [instance_states $block]

remove_fillers
global_route -start_incremental

# buffer removal is left out: on a routed database it crashes in its slew estimate
repair_timing -setup -setup_margin $::env(HDEC_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HDEC_ECO_HOLD_MARGIN) -verbose

# hold endpoints that repair leaves (RSZ-0064), mostly memory inputs and scan inputs
source $::env(FLOW_DIR)/hold_cells.tcl
insert_hold_cells $::env(HDEC_ECO_HOLD_MARGIN) eco_hold routed

# slew after the hold buffers, then hold again, since the slew repair on run 12 took hold from +5.1 to -34.8 ps.
# repair_timing has left the routed source set, from which repair_design buffers along global routes that the
# repairs' new nets do not have (RSZ-0074), so new nets are estimated from placement
est::set_parasitics_src placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HDEC_ECO_HOLD_MARGIN) -verbose
insert_hold_cells $::env(HDEC_ECO_HOLD_MARGIN) eco_hold_late routed
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# port registers against the mean clock arrival on the extracted clock wires, which the post-tree balance saw
# only as placement estimates. This comes after the repairs because the clock nets that it changes lose their
# extracted parasitics: timed without wires, the early branch in run 28 showed 4,570 false hold misses, whose
# delay cells cost 134 ps of setup once routed. The next round repairs what it moves, on new extraction.
source $::env(FLOW_DIR)/port_skew.tcl
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set retapped [retap_late_leaves $::env(HDEC_PORT_SKEW_LIMIT) $latencies]
balance_port_registers $::env(HDEC_PORT_SKEW_LIMIT) $::env(HDEC_PORT_SKEW_REACH) $latencies $retapped
source $::env(HDEC_SDC_FILE)
set_propagated_clock [all_clocks]

# legalization moves only new and resized cells
legalize_changed $block $before

# nets on changed cells
lassign [changed_nets $block $before] changed cells
destroy_wires $changed
puts "eco: $cells cells added, resized, moved or reconnected, [dict size $changed] nets routed again"

# the routed wires fill the global router's grid, so it reports congestion that detailed routing resolves
global_route -end_incremental -allow_congestion

# every signal net is routed again on its guides. Routing only the changed nets among the old wires stopped in
# run 12 with 3.4 million markers and a connectivity break on an output port net.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the database is written before the extraction below, which drops the router's patches; without them run 14's
# layout broke thousands of minimum-area and enclosure rules and lost ten shapes from the GDS
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# result
extract_routed 5_4_eco_after
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set worst {0 - -}
foreach entry [port_register_offsets] {
  if {abs([lindex $entry 0]) > abs([lindex $worst 0])} {
    set worst $entry
  }
}
puts "eco: worst port register [lindex $worst 2] at [format %+.1f [lindex $worst 0]] ps from its clock's mean arrival ([lindex $worst 1]), extracted wires"
