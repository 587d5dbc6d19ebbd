# memory inputs and scan inputs get delay cells of their own ahead of the stage's timing repair. repair_timing
# mends hold with a cell at the driver, which delays the driver's other loads too: on the global routes of run 30
# such a cell sat on the table unit's work_max[0], for the hold of a scan input and of the pointer file's write
# data, in front of the comparator of the unit's worst setup path
source $::env(FLOW_DIR)/hold_cells.tcl
rename ::repair_timing_helper ::orfs_repair_timing_helper

proc ::repair_timing_helper {args} {
  global_route -start_incremental
  insert_hold_cells $::env(HOLD_SLACK_MARGIN) grt_early_hold global_routing sink early
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  orfs_repair_timing_helper {*}$args
}
