# timing of the clocked design at the slow and fast corners, after the tree or after global routing
set project [file dirname [file dirname [file normalize [info script]]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(HDEC_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# functional constraints, with the port budgets taken from the built tree
unset -nocomplain ::env(HDEC_TEST_FREE)
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay"
    report_checks -path_delay $delay -scenes $corner -format end -digits 1
  }
}
puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew} -digits 1

# clocks
foreach corner {slow fast} {
  puts "\nclocks at $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

# clock arrivals at registers and memories, in ps
set memories [::clock_arrival::macros]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set kind [expr {[[[$pin instance] cell] name] in $memories ? "memory" : "register"}]
    dict for {corner time} $corners {
      dict lappend arrivals "$clock $kind $corner" [expr {$time * 1e12}]
    }
  }
}
puts "\nclock arrivals (ps): sinks, earliest, mean, latest"
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  puts [format "  %-28s %6d %7.1f %7.1f %7.1f" $key [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# port registers against the mean arrival of their clock's registers, in ps; the limit is 50 ps at every corner
source $project/flow/port_registers.tcl
set offsets [lsort -real -decreasing -index 0 [lmap entry [port_register_offsets] {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]]
puts "\nport registers: [llength $offsets] arrivals; those over 40 ps from their clock's mean (ps, corner, register):"
foreach entry $offsets {
  if {[lindex $entry 0] <= 40} {
    break
  }
  puts [format "  %+6.1f %-6s %s" {*}[lrange $entry 1 3]]
}

# cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {tree clkbuf_* dummy clkload* hold hold* repair rebuffer* split split*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
}
puts "\ncells added: $counts"
report_design_area

# overflow as the router left it
if {$stage eq "5_1_grt"} {
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  foreach line [split [read $log] \n] {
    if {[regexp {^Total|[Oo]verflow} $line]} {
      puts $line
    }
  }
  close $log
}
