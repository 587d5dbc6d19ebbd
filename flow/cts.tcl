set block [ord::get_db_block]

# nets below a clock net, through buffers only, that drive flops
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^S?DFF?} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  lassign [$inst getLocation] x y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# memory clock pins
# each is driven by a buffer of its own from the nearest leaf of its clock's tree that clocks flops, so that it
# is clocked with the registers around it and its pin load stays off the leaf
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set best [$block findNet $net_name]
  set best_distance -1
  foreach net [leaf_nets $best] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set length [distance $iterm [$driver getInst]]
      if {$best_distance < 0 || $length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name/$pin_name from [$best getName]"
  incr index
}
global_connect

# register ring clock
# the ring's registers lie far apart, so its leaf buffers drive nets of up to 110 um, and two clock pins reached
# 76 ps of slew at TT against 60 in run 12. Leaf drivers of nets over 60 um take the strongest buffer.
set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach net [leaf_nets [$block findNet ring_clk]] {
  set bbox [$net getTermBBox]
  if {[$bbox dx] + [$bbox dy] < 60 * [$block getDbUnitsPerMicron]} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $strong_master
      puts "cts: [[$driver getInst] getName] drives [$net getName] as BUFx24"
    }
  }
}

# port registers near the mean arrival, before the port budgets are taken from it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_skew.tcl
balance_port_registers $::env(HDEC_PORT_SKEW_LIMIT) $::env(HDEC_PORT_SKEW_REACH)

# port budgets
# the constraints measure the mean clock arrival at the registers only once the tree is built, so they are read again
set ::clock_tree_built 1
source $::env(HDEC_SDC_FILE)

# the tree before repair, for the clock report
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# timing repair
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# memory inputs and scan inputs first, with delay cells of their own at the pin. repair_timing puts a shared
# cell at the driver, which delays the driver's other loads as well: in run 28 one such cell put 236 ps into the
# table unit's worst setup path, at work_max[0], which also drives a scan input and leads to the pointer file
source $::env(FLOW_DIR)/hold_cells.tcl
insert_hold_cells $::env(HOLD_SLACK_MARGIN) cts_early_hold placement sink early
repair_timing_helper
insert_hold_cells $::env(HOLD_SLACK_MARGIN) cts_hold placement

# delay cells on scan inputs drive long nets, and left 47 pins over the Liberty slew at SS in run 12
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_DIR)/clock_gate_check.tcl
check_clock_gates "after the tree and its repair"
