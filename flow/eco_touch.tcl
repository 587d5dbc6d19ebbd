# second and third ECO rounds on the routed ECO database: the last misses are mended with few and local changes,
# and only the nets that change are routed again
# The first round routes every signal net again, clock nets included, which moved its own setup and hold figures
# by 10 to 20 ps in run 15. These rounds keep every other wire as routed. Setup is mended by threshold-voltage
# swaps, which keep a cell's footprint and pin shapes and so need no new wiring; clock-pin slew by a buffer next
# to the register or an SLVT clock gate; Liberty slew by stronger repeaters and by delay cells moved between
# their driver and their load; hold by delay cells next to the endpoint.
# HDEC_TOUCH_STEP names the round. "touch" is the second round, on the first round's database, and mends all of
# these. "hold" is the third, on the second one's database and parasitics: the second round's own routes move
# the clock arrivals of the nets it changes, which its timing before routing does not see (run 17: clock net
# clknet_4_10_0, routed again after a register on it got a buffer of its own, lost 13.5 fF, its leaf buffer's
# input slew fell from 110 to 59 ps at FF, and a register behind that leaf was clocked 20 ps earlier, which left
# one hold endpoint at -0.5 ps). The third round adds delay cells at the hold endpoints under its own margin,
# mends Liberty slew after them, and routes again only signal nets, so that no clock arrival moves.
set step $::env(HDEC_TOUCH_STEP)
lassign [dict get {touch {5_4_eco.odb 5_5_touch_before.spef 5_5_touch} hold {5_5_touch.odb 5_5_touch_after.spef 5_6_hold}} \
  $step] input_odb input_spef stem
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input_odb 5_route.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/eco_nets.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(HDEC_SDC_FILE)
set_propagated_clock [all_clocks]
# the routed parasitics come from a session of its own (flow/eco_extract.tcl), since extracting here would drop
# the router's patches from the wiring that this round keeps
read_spef_corners $::env(RESULTS_DIR)/$input_spef
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

set setup_margin $::env(HDEC_TOUCH_SETUP_MARGIN)
set hold_margin [dict get [list touch $::env(HDEC_TOUCH_HOLD_MARGIN) hold $::env(HDEC_HOLD_ROUND_MARGIN)] $step]
# sign-off bounds clock-pin slew at TT; this session times SS and FF, where the same pins read 7 to 29% slower
# (run 15: 83.9 ps at TT is 108.2 at SS, 75.5 is 80.6 where the wire sets the slew), so the bound is set at SS
set clock_slew_limit $::env(HDEC_TOUCH_CLOCK_SLEW)
# Liberty's slew limit at SS (ps) and the bound that this round mends to
set slew_limit 320
set slew_bound $::env(HDEC_TOUCH_SLEW)

set before [instance_states $block]
remove_fillers
global_route -start_incremental

proc inst_of {pin} {
  sta::sta_to_db_inst [$pin instance]
}
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc in_flavour {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" master
  return $master
}
# an instance's centre in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# whether a point lies over a macro or within 5 um of one, where there are no rows
proc over_macro {block x y} {
  set halo [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}
# adds an instance's signal nets to the dictionary of name and net in the caller's variable; clock nets too
# unless skipped
proc add_signal_nets {nets_var inst {skip {}}} {
  upvar 1 $nets_var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni [list POWER GROUND {*}$skip]} {
      dict set nets [$net getName] $net
    }
  }
}
# the signal nets of the instances that abut a changed instance in its row: a new or moved neighbour changes the
# access to their pins, and an untouched pin without access stops the detailed route (DRT-1231). The sig types
# in skip (CLOCK in the hold round) are left as routed.
proc neighbour_nets {block before {skip {}}} {
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match *FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {![dict exists $before $name] || [wiring_state [dict get $before $name] 1] ne [wiring_state [instance_state $inst] 1]} {
      lappend changed $inst
    }
  }
  # one micron either side
  set reach [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set row [$box yMin]
    if {[dict exists $rows $row]} {
      foreach entry [dict get $rows $row] {
        lassign $entry xmin xmax other
        if {$xmax < $x0 || $xmin > $x1} {
          continue
        }
        add_signal_nets nets $other $skip
      }
    }
  }
  return $nets
}
# the signal nets of an instance and of every cell within reach of it
proc nets_near {block inst reach} {
  set box [$inst getBBox]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach ||
        [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
      continue
    }
    add_signal_nets nets $other
  }
  return $nets
}
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# the data-path instances of the worst path to each endpoint under the margin, from the report, since reading
# path objects stops OpenSTA on a routed database
proc setup_paths {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -format full \
    -fields {input_pins}
  set report [sta::redirect_string_end]
  set paths {}
  set path {}
  set data 0
  foreach line [split $report \n] {
    if {[string match "Startpoint:*" $line]} {
      set path {}
      set data 1
    } elseif {[string match "*data arrival time*" $line]} {
      if {$data} {
        lappend paths $path
      }
      set data 0
    } elseif {$data && [regexp {[\^v] (\S+)/(\S+) \((\S+)\)} $line -> inst pin cell]} {
      if {[lsearch -exact $path $inst] < 0} {
        lappend path $inst
      }
    }
  }
  return $paths
}

# setup: the logic cells of each failing path take the fastest flavour, worst path first, until every endpoint
# has the margin. Registers, clock gates and delay cells keep theirs.
proc swap_setup_paths {block margin} {
  set swapped 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set paths [setup_paths $margin]
    if {![llength $paths]} {
      break
    }
    set count 0
    foreach path $paths {
      foreach name $path {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|HB)} $master] || [flavour_of $master] in {"" SL}} {
          continue
        }
        replace_cell [sta::find_instance $name] [in_flavour $master SL]
        incr count
      }
    }
    if {!$count} {
      break
    }
    incr swapped $count
  }
  puts "touch: $swapped cells swapped to SLVT on setup paths"
}

# clock-pin slew: a register on a tree net gets a buffer of its own beside it, and a clock gate whose gated
# net is over the bound takes its SLVT flavour. The SLVT gate drives about 14% faster, which brings a pin under
# the bound where the gate's drive sets its slew; a pin whose slew is set by the wire (run 17: 82.0 ps at SS on
# an SLVT gate, the pin 17 um from it over 15 fF of wire) gets a buffer beside it as well, as does a pin on a
# gate that is already SLVT.
proc mend_clock_slew {block limit} {
  set buffered 0
  set gates {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [inst_of $driver]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set gates [$driver_inst getName] $master
      if {[flavour_of $master] ne "SL" && $slew * 0.86 <= $limit} {
        continue
      }
    }
    set reg [inst_of $pin]
    lassign [centre $reg] x y
    set name touch_clkbuf_$buffered
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0] \
      -load_pins $pin -buffer_name $name -net_name touch_clknet_$buffered]]
    place_at $buffer $x [[$reg getBBox] yMin]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "touch: [get_full_name $pin] at [format %.1f $slew] ps gets [$buffer getName] ([format %.1f [get_property $pin slew_max]] ps\
      before routing)"
    incr buffered
  }
  # a larger gate needs its gated net routed again, and in run 17 the new routes of 39 such nets were slower
  # than the old ones (75.4 against 67.6 ps at one pin with the same wire capacitance); the SLVT flavour of the
  # same gate drives about 14% faster at 23 fF and keeps the wiring
  set swapped 0
  dict for {name master} $gates {
    if {[flavour_of $master] ni {"" SL}} {
      replace_cell [sta::find_instance $name] [in_flavour $master SL]
      puts "touch: clock gate $name from $master to [in_flavour $master SL]"
      incr swapped
    }
  }
  puts "touch: $buffered clock buffers added, $swapped clock gates swapped to SLVT"
}

# Liberty slew: the pins over the bound, by their nets' drivers. A repeater becomes a BUFx4f of its flavour; a
# delay cell with one load moves halfway between its driver and that load, so that both its wires are short. The
# bound is set on the design for the report and put back to the Liberty limit afterwards.
proc mend_slew {block bound limit} {
  set_max_transition $bound [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    # the database keeps the escapes of bus brackets in its names, which the timer's report leaves out
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "touch: no instance $inst_name in the slew report"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![dict exists $drivers [[$driver getInst] getName]]} {
      dict set drivers [[$driver getInst] getName] [list $driver [expr {[$iterm isInputSignal] ? $iterm : ""}]]
    } elseif {[$iterm isInputSignal]} {
      dict set drivers [[$driver getInst] getName] [list $driver $iterm]
    }
  }
  set resized 0
  set moved 0
  dict for {name entry} $drivers {
    lassign $entry driver load
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set net [$driver getNet]
    set loads [expr {[$net getITermCount] - 1}]
    if {[string match HB* $master] && [regexp {^(hold|eco)} $name] && $loads == 1 && $load ne ""} {
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set source [[$input getNet] getFirstOutput]
      if {$source eq "NULL"} {
        continue
      }
      lassign [centre [$source getInst]] x0 y0
      lassign [centre [$load getInst]] x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      # a midpoint over a memory has no row, and the legalizer leaves a cell there; such a cell goes beside its load
      if {[over_macro $block $x $y]} {
        set x $x1
        set y $y1
      }
      place_at $inst $x $y
      puts "touch: delay cell $name moved between [[$source getInst] getName] and [[$load getInst] getName]"
      incr moved
    } elseif {[regexp {^(HB|BUFx2_|BUFx3_)} $master] && [flavour_of $master] ne ""} {
      set stronger BUFx4f_ASAP7_75t_[flavour_of $master]
      replace_cell [sta::find_instance $name] $stronger
      puts "touch: repeater $name from $master to $stronger"
      incr resized
    } else {
      puts "touch: slew at the loads of $name ($master) left"
    }
  }
  puts "touch: $resized repeaters resized, $moved delay cells moved"
}

if {$step eq "touch"} {
  swap_setup_paths $block $setup_margin
  mend_clock_slew $block $clock_slew_limit
  mend_slew $block $slew_bound $slew_limit
  insert_hold_cells $hold_margin touch_hold routed sink
} else {
  insert_hold_cells $hold_margin late_hold routed sink
  mend_slew $block $slew_bound $slew_limit
}
swap_setup_paths $block $setup_margin
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

legalize_changed $block $before 1 1
# a cell left illegal here would short against its neighbours in the route
check_placement -verbose
lassign [changed_nets $block $before 1] changed cells
set neighbours [neighbour_nets $block $before [dict get {touch {} hold CLOCK} $step]]
puts "touch: $cells cells added, moved or resized, [dict size $changed] nets on them and\
  [dict size [dict remove $neighbours {*}[dict keys $changed]]] more on their neighbours routed again"
if {!$cells} {
  # nothing to route: the round's database is its input's
  file copy -force $::env(RESULTS_DIR)/$input_odb $::env(RESULTS_DIR)/$stem.odb
  puts "touch: nothing changed, $input_odb kept as $stem.odb"
  exit
}
# instances whose pins lost their access point in an earlier session of this build (see below)
set listed {}
if {[file exists $::env(RESULTS_DIR)/${stem}_access.txt] && [file size $::env(RESULTS_DIR)/${stem}_access.txt]} {
  set list [open $::env(RESULTS_DIR)/${stem}_access.txt]
  foreach inst_name [split [string trim [read $list]] \n] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "touch: listed instance $inst_name is not in the database"
    }
    set listed [dict merge $listed [nets_near $block $inst [expr {2 * [$block getDbUnitsPerMicron]}]]]
  }
  close $list
  puts "touch: [dict size $listed] nets near instances that lost a pin's access point routed anew"
}
destroy_wires [dict merge $listed $neighbours $changed]

global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -drc_report_iter_step 5]
# a pin that loses its access point (DRT-1231) stops the route. The error carries only its number, so the pin is
# read from this session's log, and its instance is added to the build's list of such instances; make then runs
# the round again in a new session, since a route run again in the same session ends with markers all over the
# block (run 17). The nets of a listed instance and of the cells within two microns of it are routed anew.
proc access_failure {} {
  set log [open $::env(LOG_DIR)/$::stem.log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text]
  if {![llength $pins]} {
    return ""
  }
  lindex $pins end
}
if {[catch {detailed_route {*}$route_args} message]} {
  set inst_name [access_failure]
  if {$message eq "DRT-1231" && $inst_name ne ""} {
    set list [open $::env(RESULTS_DIR)/${stem}_access.txt a]
    puts $list $inst_name
    close $list
    puts "touch: $message at $inst_name, listed for the next session"
  }
  error $message
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {![design_is_routed]} {
  error "touch: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before the extraction below, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/$stem.odb

define_process_corner -ext_model_index 0 X
extract_routed ${stem}_after
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set over 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    puts "touch: clock pin [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
    incr over
  }
}
puts "touch: $over clock pins over $clock_slew_limit ps at SS"
report_check_types -max_slew -max_capacitance -violators
