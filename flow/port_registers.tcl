# registers on port paths: those that a port reaches through logic alone, or that reach one. The clocks, the
# resets and the test controls, which sign-off holds by case analysis or times to the first synchronizer
# stage only, are left out, and so are the scan ports, whose paths the functional mode holds off by scan_en.
# This gives sign-off's 570 core and 66 ring registers on run 12's database. Returns a dict keyed by instance name.
proc port_registers {} {
  set found {}
  set visited {}
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode} || [string match scan_* [$bterm getName]]} {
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
      if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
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
  return $found
}

# {clock {corner seconds}}: the mean arrival of each clock's registers, from ::clock_arrival::latencies
proc clock_means {all} {
  set means {}
  dict for {clock pins} $all {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# {offset corner name pin} of each port register's clock arrival against the mean of its clock's registers, in
# ps; all is the latencies of the registers, measured here unless given
proc port_register_offsets {{all ""}} {
  if {$all eq ""} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
  }
  set means [clock_means $all]
  set registers [port_registers]
  set offsets {}
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $registers $name]} {
        continue
      }
      dict for {corner time} $corners {
        lappend offsets [list [expr {($time - [dict get $means $clock $corner]) * 1e12}] $corner $name $pin]
      }
    }
  }
  return $offsets
}
