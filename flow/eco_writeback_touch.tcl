# a repair round on the routed write-back patch, against the parasitics that a session of its own extracted
# (flow/eco_extract.tcl): threshold-voltage swaps on setup paths and delay cells at hold endpoints, and only the
# nets that change are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb $::env(HDEC_ECO_INPUT).sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/eco_nets.tcl
source $::env(FLOW_DIR)/eco_writeback_procs.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem eco_6_touch

set ::clock_tree_built 1
source $::env(HDEC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/eco_5_extract.spef
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

set before [instance_states $block]
remove_fillers
global_route -start_incremental

# setup: the logic cells of each path under the margin take SLVT
set swapped_base {}
set swapped 0
for {set pass 0} {$pass < 4} {incr pass} {
  set count 0
  foreach path [setup_paths $::env(HDEC_TOUCH_SETUP_MARGIN)] {
    foreach name [lsort -unique $path] {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|HB)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} {
        continue
      }
      regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL fast
      replace_cell [sta::find_instance [$inst getName]] $fast
      if {![string match eco_wb_* [$inst getName]]} {
        lappend swapped_base [$inst getName]
      }
      incr count
    }
  }
  incr swapped $count
  if {!$count} {
    break
  }
}
puts "eco_writeback: $swapped cells swapped to SLVT on setup paths, [llength [lsort -unique $swapped_base]] of them outside the patch"

# hold: delay cells on the endpoint pins
insert_hold_cells $::env(HDEC_TOUCH_HOLD_MARGIN) eco_wb_hold routed sink
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

legalize_changed $block $before 1 1
check_placement -verbose
lassign [changed_nets $block $before 1] changed cells
puts "eco_writeback: $cells cells added, moved or resized, [dict size $changed] nets on them routed again"
if {!$cells} {
  file copy -force $::env(RESULTS_DIR)/eco_4_route.odb $::env(RESULTS_DIR)/$stem.odb
  exit
}
destroy_wires $changed
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
finish_route $stem $route_args
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
