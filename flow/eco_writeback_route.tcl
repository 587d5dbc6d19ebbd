# detailed routing of the write-back patch among the released wires, then antennas and fill
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_repair.odb $::env(HDEC_ECO_INPUT).sdc
source $::env(FLOW_DIR)/eco_nets.tcl
source $::env(FLOW_DIR)/eco_writeback_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem eco_4_route

# instances whose pins lost their access point in an earlier session (DRT-1231): their nets and those of the
# cells within two microns are routed anew
set access $::env(RESULTS_DIR)/${stem}_access.txt
if {[file exists $access]} {
  set nets {}
  set list [open $access]
  foreach name [split [string trim [read $list]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_writeback: listed instance $name is not in the database"
    }
    set box [$inst getBBox]
    set reach [expr {2 * $dbu}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach ||
          [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $list
  destroy_wires $nets
  puts "eco_writeback: [dict size $nets] nets near instances that lost a pin's access point routed anew"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {[catch {detailed_route {*}$route_args} message]} {
  set log [open $::env(LOG_DIR)/$stem.log]
  set pins [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} [read $log]]
  close $log
  if {$message eq "DRT-1231" && [llength $pins]} {
    set list [open $access a]
    puts $list [lindex $pins end]
    close $list
    puts "eco_writeback: $message at [lindex $pins end], listed for the next session"
  }
  error $message
}
finish_route $stem $route_args

# written before any extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
