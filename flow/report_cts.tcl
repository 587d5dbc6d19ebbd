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
set means {}
dict for {key times} $arrivals {
  lassign $key clock kind corner
  if {$kind eq "register"} {
    dict set means "$clock $corner" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
# registers that a port reaches through logic alone, or that reach one; the clocks, the resets and the test
# controls, which sign-off holds by case analysis or times to the first synchronizer stage only, are left out
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}
set port_registers {}
set visited {}
set queue {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode}} {
    continue
  }
  lappend queue [list [$bterm getIoType] [$bterm getNet]]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry direction net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    if {[dict exists $visited "$direction [$inst getName]"] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set visited "$direction [$inst getName]" 1
    foreach next [$inst getITerms] {
      set other [$next getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend queue [list $direction $other]
      }
    }
  }
}
set offsets {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $port_registers $name]} {
      continue
    }
    dict for {corner time} $corners {
      set offset [expr {$time * 1e12 - [dict get $means "$clock $corner"]}]
      lappend offsets [list [expr {abs($offset)}] $offset $corner $name]
    }
  }
}
set offsets [lsort -real -decreasing -index 0 $offsets]
puts "\nport registers: [llength $offsets] arrivals; those over 40 ps from their clock's mean (ps, corner, register):"
foreach entry $offsets {
  if {[lindex $entry 0] <= 40} {
    break
  }
  puts [format "  %+6.1f %-6s %s" {*}[lrange $entry 1 end]]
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
