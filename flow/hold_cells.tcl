# delay cells for the hold endpoints that repair_timing leaves (RSZ-0064)
# Each endpoint still under the margin gets a delay cell of its own in front of its pin, where the setup slack
# at the pin allows it: HB4xp67 (about 45 ps at FF) for a miss of over 20 ps, HB1xp67 otherwise, in rounds
# until none is left. The endpoints are read from the report, since reading them from the path objects stops
# OpenSTA on a routed database. With place "sink", each cell is put on its endpoint pin, for the legalizer to move
# beside it, so that its output wire is short; otherwise it stays where insert_buffer puts it. With only "early",
# only the input pins of macros and the scan inputs of flops are taken. Parasitics "placement" are estimated
# again after each round; any other value leaves them as they are. Returns the number of cells added.
proc insert_hold_cells {margin prefix parasitics {place ""} {only ""}} {
  set cells {}
  foreach {name setup} {HB1xp67_ASAP7_75t_L 60 HB4xp67_ASAP7_75t_L 150} {
    dict set cells $name [list [lindex [get_lib_cells $name] 0] $setup]
  }
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 20000 -endpoint_path_count 1 -format end -slack_max $margin
    set report [sta::redirect_string_end]
    set fixes {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> name slack]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        continue
      }
      if {$only eq "early" && ([$pin is_top_level_port] || ([get_property $pin lib_pin_name] ne "SI"
          && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]))} {
        continue
      }
      if {[catch {get_property $pin slack_max} setup]} {
        continue
      }
      set cell [expr {$slack < $margin - 20 ? "HB4xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
      if {$setup <= [lindex [dict get $cells $cell] 1]} {
        set cell HB1xp67_ASAP7_75t_L
      }
      if {$setup > [lindex [dict get $cells $cell] 1]} {
        lappend fixes $pin $cell
      }
    }
    if {![llength $fixes]} {
      break
    }
    foreach {pin cell} $fixes {
      set buffer [insert_buffer -buffer_cell [lindex [dict get $cells $cell] 0] -net [get_nets -of_objects $pin] \
        -load_pins $pin -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added]
      if {$place eq "sink"} {
        # the endpoint pin's own shapes: a memory's pins lie on its edge, far from the middle of the macro
        set block [ord::get_db_block]
        if {[$pin is_top_level_port]} {
          set box [[$block findBTerm [get_full_name $pin]] getBBox]
        } else {
          set box [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getBBox]
        }
        set inst [sta::sta_to_db_inst $buffer]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
      }
      incr added
    }
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
  }
  puts "hold_cells: $added delay cells added in front of hold endpoints"
  return $added
}
