# placed-design checks for CI, one mode a session
set mode $::env(HDEC_MODE)
set project [file dirname [file dirname [file normalize [info script]]]]
set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
unset -nocomplain ::env(HDEC_TEST_FREE)
sta::redirect_string_begin
read_sdc $project/constraints/$mode.sdc
set text [sta::redirect_string_end]
puts $text
foreach line [split $text "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraints/$mode.sdc: $line"
  }
}

# unconstrained endpoints
# the functional mode cuts the scan inputs, so the chain heads are timed in shift alone. The shift mode cuts the
# functional inputs, which the tester holds, so a clocked register that only they reach is untimed in shift alone.
set chain_heads {}
foreach net [$block getNets] {
  if {[regexp {^scan_in_\d+_chain$} [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend chain_heads [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set held_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en|test_mode|scan_in\[\d+\])$} $name]} {
    lappend held_inputs $name
  }
}

proc held_only {name held_inputs} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1 || [llength [get_property $clock_pin clocks]] == 0} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  foreach start $starts {
    if {[get_full_name $start] ni $held_inputs} {
      return 0
    }
  }
  return [llength $starts]
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
puts $text
set kind ""
set excused 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    if {![string match "unconstrained endpoint*" $kind]} {
      lappend failures "check_setup: $line"
    }
    continue
  }
  if {![string match "unconstrained endpoint*" $kind] || ![regexp {^  (\S+)$} $line -> pin]} {
    continue
  }
  if {$mode eq "func" && $pin in $chain_heads || $mode eq "shift" && [held_only $pin $held_inputs]} {
    incr excused
  } else {
    lappend failures "unconstrained endpoint $pin"
  }
}
puts "ci_checks: $excused unconstrained endpoints cut on purpose in $mode"
report_checks -unconstrained -path_delay max -group_path_count 1 -format end

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "ci_checks: [llength $macros] macros"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins on no net"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# plan report for scripts/check_floorplan.py
if {$mode eq "func"} {
  set report [open $::env(REPORTS_DIR)/floorplan_plan.txt w]
  set die [$block getDieArea]
  puts $report "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  puts $report "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
  set cell_area 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $report "macro [$inst getName] [$master getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr flops
      if {[string match SDF* [$master getName]] && [[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
        incr scan_flops
      }
    }
  }
  puts $report "instance_area $cell_area"
  puts $report "flops $flops scan $scan_flops"
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $report "row [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $report "pin [$bterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
      }
    }
  }
  foreach chain [lsort -integer [lmap bterm [$block getBTerms] {expr {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] ? $index : [continue]}}]] {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match {SDF*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match SDF* [[$driver getMaster] getName]]} {
        incr length
        set net [[$driver findITerm SI] getNet]
      } else {
        set net [[$driver findITerm A] getNet]
      }
      if {$net eq "NULL"} {
        break
      }
    }
    set start [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
    puts $report "chain $chain $length $start"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $report "obstruction [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  puts $report "m7_tracks [join [lmap x [$m7_grid getGridX] {expr {$x / double($dbu)}}]]"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M7"} {
              puts $report "supply [$net getName] M7 [expr {($via_x + [$shape xMin]) / double($dbu)}] [expr {($via_y + [$shape yMin]) / double($dbu)}] [expr {($via_x + [$shape xMax]) / double($dbu)}] [expr {($via_y + [$shape yMax]) / double($dbu)}]"
            }
          }
          continue
        }
        if {[[$box getTechLayer] getName] eq "M7"} {
          puts $report "supply [$net getName] M7 [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
      }
    }
  }
  close $report
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ci_checks: fail $failure"
  }
  exit 1
}
puts "ci_checks: pass ($mode)"
