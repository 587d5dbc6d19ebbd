# a repair round on the routed write-back patch, against the parasitics that a session of its own extracted
# (flow/eco_extract.tcl): threshold-voltage swaps on setup paths and delay cells at hold endpoints, and only the
# nets that change are routed again. HDEC_ECO_TOUCH names the round's input database, its parasitics and its
# output.
lassign $::env(HDEC_ECO_TOUCH) input_odb input_spef stem
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input_odb $::env(HDEC_ECO_INPUT).sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/eco_nets.tcl
source $::env(FLOW_DIR)/eco_writeback_procs.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(HDEC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$input_spef
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

set before [instance_states $block]
remove_fillers
global_route -start_incremental

# the patch's own cells, under the names that the [frozen] table lets change
proc patch_cell {name} {
  regexp {^(eco_wb_|g_bank\\\[\d\\\]\.u_bank\.(read_row|slot_|writeback_dropped)|u_regs\.(counter|increment)\\\[6\\\])} $name
}

# setup: the logic cells of each path under the margin take SLVT
set swapped [swap_setup_paths $::env(HDEC_TOUCH_SETUP_MARGIN)]
set swapped_base [lsort -unique [lsearch -all -inline -not $swapped eco_wb_*]]
puts "eco_writeback: [llength $swapped] cells swapped to SLVT on setup paths, [llength $swapped_base] of them outside the patch"

# hold: delay cells on the endpoint pins
insert_hold_cells $::env(HDEC_TOUCH_HOLD_MARGIN) eco_wb_${stem}_hold routed sink
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# the release's cells are LOCKED, so that only the patch's cells move: a cell whose pin takes a delay cell is
# otherwise free to
proc release_cell {name} {
  expr {![patch_cell $name]}
}
legalize_unlocked $block release_cell
check_placement -verbose
lassign [changed_nets $block $before 1] changed cells
puts "eco_writeback: $cells cells added, moved or resized, [dict size $changed] nets on them routed again"
if {!$cells} {
  file copy -force $::env(RESULTS_DIR)/$input_odb $::env(RESULTS_DIR)/$stem.odb
  exit
}
destroy_wires $changed
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
finish_route $stem $route_args
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
