# write-back ECO on the released database: the functional patch, placement beside the banks, scan, clock and repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HDEC_ECO_INPUT).odb $::env(HDEC_ECO_INPUT).sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/eco_nets.tcl
source $::env(FLOW_DIR)/eco_writeback_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(HDEC_SDC_FILE)
set_propagated_clock [all_clocks]

# some cells of the released database have their supply pins unconnected in it; they are connected before the
# snapshot, so that the comparison below finds only the patch's own changes
global_connect
set before [instance_states $block]
remove_fillers
global_route -start_incremental

# names
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [db_name $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco_writeback: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# patch
set gate_master [$db findMaster $::env(HDEC_GATE_CELL)]
set added {}
set added_names {}
set patched {}
set clocks {}
set removals {}
set patch [open $::env(HDEC_ECO_PATCH)]
foreach line [split [string trimright [read $patch]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      if {[string match ICG* $master_name]} {
        set master $gate_master
      } else {
        set master [$db findMaster $master_name]
      }
      if {$master eq "NULL"} {
        error "eco_writeback: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco_writeback: instance $name exists"
      }
      lappend added $inst
      dict set added_names [$inst getName] 1
    }
    pin {
      lassign $fields - name pin net_name
      set inst [find_inst $name]
      if {![dict exists $added_names [$inst getName]]} {
        dict set patched [$inst getName] 1
      }
      set iterm [find_iterm $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
    }
    clock {
      lappend clocks [lrange $fields 1 end]
    }
    remove {
      lappend removals [lindex $fields 1]
    }
    default {
      error "eco_writeback: unknown patch line '$line'"
    }
  }
}
close $patch

# dead base cells, and the nets that they leave without pins
set emptied {}
foreach name $removals {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco_writeback: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend emptied [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
set emptied_names {}
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  } else {
    lappend emptied_names [$net getName]
  }
}
puts "eco_writeback: [llength $added] cells added, [llength $removals] removed, $removed_nets nets removed"

# placement
# each new cell starts at the mean of the placed pins on its nets, new cells following their neighbours, and is
# kept off the macros, whose area has no rows
proc macro_boxes {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}
proc off_macros {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
      return [list [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]]
    }
  }
  list $x $y
}

set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}
set anchors {}
set links {}
foreach inst $added {
  set name [$inst getName]
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend neighbours [$other_inst getName]
      } else {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $name $points
  dict set links $name $neighbours
}
set position {}
dict for {name points} $anchors {
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    dict set position $name [list $x $y]
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name points} $anchors {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    foreach other [dict get $links $name] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set position $next
}
set boxes [macro_boxes $block [expr {2 * $dbu}]]
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    error "eco_writeback: $name has no placed neighbour"
  }
  lassign [off_macros $boxes {*}[dict get $position $name]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# every cell of the released database is LOCKED around placement, so that only the patch's cells move
proc base_cell {name} {
  dict exists $::before $name
}
proc legalize_new {block {spread 0}} {
  legalize_unlocked $block base_cell $spread
}
# the averaged positions pull a cell on a wide net (reset, the bank's select) towards the middle of the die, and
# run 21 had chains of cells that crossed a memory between channels at every stage. From there the global
# placer, with every base cell fixed, places the new cells by wirelength and density (HPWL of the new nets
# 130 to 87 mm on run 20's database).
set initial {}
foreach inst $added {
  dict set initial [$inst getName] [$inst getLocation]
}
legalize_new $block 1
set worst 0
foreach inst $added {
  lassign [dict get $initial [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts "eco_writeback: new cells legalized, largest move [format %.1f [expr {$worst / double($dbu)}]] um"

# a base net whose new loads lie far from its driver takes them through a buffer beside the driver, since repair
# may not buffer a held net (run 22: bank 6's corrected flag, an AND4x1 driving 21 fF to the slot logic across
# the memory, left the slot 75 ps short)
set far_master [$db findMaster BUFx4f_ASAP7_75t_L]
set far_reach [expr {$::env(HDEC_ECO_FAR_LOAD) * $dbu}]
set far 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $before [[$driver getInst] getName]]} {
    continue
  }
  lassign [pin_point $driver] x0 y0
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![dict exists $new_names [[$iterm getInst] getName]]} {
      continue
    }
    lappend loads $iterm
    lassign [pin_point $iterm] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$reach <= $far_reach} {
    continue
  }
  set buffer [odb::dbInst_create $block $far_master "eco_wb_far_$far"]
  set far_net [odb::dbNet_create $block "eco_wb_far_net_$far"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation {*}[off_macros $boxes {*}[[$driver getInst] getLocation]]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set new_names [$buffer getName] 1
  incr far
}
puts "eco_writeback: $far base nets take their far new loads through a buffer"

# scan
# a new flop takes the scan enable of the nearest base flop, and joins the chain of the nearest core-domain base
# flop right after it, so that chains stay within their strips and domains
proc nearest {items x y} {
  set best ""
  set best_distance -1
  foreach item $items {
    lassign $item item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}
# the scan input that a net reaches through buffers and delay cells
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match scan_out_*_buffer [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "eco_writeback: the chain ends at net [$net getName]"
}

# grid buckets of base flops, 20 um wide
set bucket [expr {20 * $dbu}]
proc bucket_add {var x y item} {
  upvar 1 $var grid
  dict lappend grid [list [expr {$x / $::bucket}] [expr {$y / $::bucket}]] $item
}
proc bucket_near {grid x y} {
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  for {set reach 1} {$reach < 20} {incr reach} {
    set items {}
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
      for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
        if {[dict exists $grid [list $i $j]]} {
          lappend items {*}[dict get $grid [list $i $j]]
        }
      }
    }
    if {[llength $items]} {
      return [nearest $items $x $y]
    }
  }
  return ""
}

set lengths {}
set flop_grid {}
for {set chain 0} {$chain < 16} {incr chain} {
  set buffer [$block findInst "scan_in_${chain}_buffer"]
  set iterm [scan_successor [[$buffer findITerm Y] getNet]]
  set length 0
  while {![string match scan_out_*_buffer [[$iterm getInst] getName]]} {
    set flop [$iterm getInst]
    incr length
    if {$chain < 15} {
      lassign [$flop getLocation] x y
      bucket_add flop_grid $x $y [list $x $y $flop]
    }
    set iterm [scan_successor [[$flop findITerm QN] getNet]]
  }
  dict set lengths $chain $length
}
puts "eco_writeback: base chain lengths [dict values $lengths]"

set new_flops {}
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
# new flops grouped by the base flop that they follow, each group ordered along y
set groups {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lassign [bucket_near $flop_grid $x $y] - - base
  dict lappend groups [$base getName] [list $x $y $flop]
  [$flop findITerm SE] connect [[$base findITerm SE] getNet]
}
# each group is entered through a buffer of its own, so that the shift path into it can take hold repair
# without a change to the base flop's output net. The scan input that the group now drives is kept for the hold
# repair as well.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_exits {}
set entries 0
dict for {name group} $groups {
  set base [$block findInst $name]
  set successor [scan_successor [[$base findITerm QN] getNet]]
  set previous [$successor getNet]
  $successor disconnect
  set entry_buffer [odb::dbInst_create $block $buffer_master "eco_wb_scan_$entries"]
  lassign [[lindex $group 0 2] getLocation] x y
  $entry_buffer setLocation $x $y
  $entry_buffer setPlacementStatus PLACED
  [$entry_buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "eco_wb_scan_net_$entries"]
  [$entry_buffer findITerm Y] connect $previous
  lappend added $entry_buffer
  dict set new_names [$entry_buffer getName] 1
  incr entries
  lappend scan_exits $successor
  foreach entry [lsort -integer -index 1 $group] {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $successor connect $previous
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set iterm [scan_successor [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]]
  set length 0
  while {![string match scan_out_*_buffer [[$iterm getInst] getName]]} {
    incr length
    set iterm [scan_successor [[[$iterm getInst] findITerm QN] getNet]]
  }
  lappend lengths $length
}
puts "eco_writeback: [llength $new_flops] flops stitched, chain lengths $lengths"

# clock
# leaf nets of the register tree: nets driven by a clock buffer that clock flops directly
proc leaf_drivers {block root} {
  set leaves {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $x $y $net]
      }
    }
  }
  return $leaves
}
set leaves [leaf_drivers $block core_clk]
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# copies of a base gate: every gate on its enable net
proc gate_copies {inst} {
  set copies {}
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    set other [$iterm getInst]
    if {[string match ICG* [[$other getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      lassign [$other getLocation] x y
      lappend copies [list $x $y [[$other findITerm GCLK] getNet]]
    }
  }
  return $copies
}
proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a leaf net takes at most four new clock pins, since more moved its arrival by up to 190 ps (placement
# estimates on the release's tree)
set leaf_load {}
proc leaf_for {x y} {
  set open {}
  foreach leaf $::leaves {
    set name [[lindex $leaf 2] getName]
    if {![dict exists $::leaf_load $name] || [dict get $::leaf_load $name] < 4} {
      lappend open $leaf
    }
  }
  set net [lindex [nearest $open $x $y] 2]
  dict incr ::leaf_load [$net getName]
  return $net
}

# the write-back slot loads from the decoder's output in the cycle of the bank's return register, and its load
# enable adds four gates and a fanout to that path, so the slot's gates and ungated flops are clocked a little
# later, each behind a delay cell of its own from a leaf near it. The slot's outputs reach the memory's inputs
# and the register block only in the next cycle. One driver for all of a bank's gates put 106 fF of wire on
# it, and HB4xp67 gave 190 to 620 ps at SS, by its load.
set late_cells [split $::env(HDEC_ECO_LATE_CLOCK)]
set late_count 0
proc late_net {x y} {
  set block [ord::get_db_block]
  set net [leaf_for $x $y]
  foreach master_name $::late_cells {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "eco_wb_late_$::late_count"]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "eco_wb_late_net_$::late_count"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[off_macros $::boxes $x $y]
    $cell setPlacementStatus PLACED
    lappend ::added $cell
    dict set ::new_names [$cell getName] 1
    incr ::late_count
  }
  return $net
}
proc slot_flop {name} {
  regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.(slot_|writeback_dropped)} $name
}

set limit $::env(HDEC_GATE_SINKS)
set new_gates {}
set gate_sinks {}
foreach entry $clocks {
  lassign $entry name kind target
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  switch -- $kind {
    leaf {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend new_gates $inst
        continue
      }
      if {[slot_flop [$inst getName]]} {
        attach [$inst findITerm CLK] [late_net $x $y]
      } else {
        attach [$inst findITerm CLK] [leaf_for $x $y]
      }
    }
    gate {
      set copies [lmap copy [gate_copies [find_inst $target]] {expr {[sink_count [lindex $copy 2]] < $limit ? $copy : [continue]}}]
      attach [$inst findITerm CLK] [lindex [nearest $copies $x $y] 2]
    }
    new {
      dict lappend gate_sinks $target [list $x $y [$inst findITerm CLK]]
    }
  }
}

# new gates split as flow/cts_gates.tcl splits the flow's own, each copy a leaf of the register tree
# their span is wider than the flow's, since each copy is one more load on the gate's enable, which for the
# slot follows the memory's read (run 22: twelve copies put three buffers and 110 ps on bank 7's slot enable)
set span [expr {round($::env(HDEC_ECO_GATE_SPAN) * $dbu)}]
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, int(ceil([llength $sinks] / double($limit))))}]
  set middle [expr {max(1, ([llength $sorted] * ($parts / 2)) / $parts)}]
  concat [split_sinks [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $middle end] $limit $span]
}
set copies 0
foreach gate $new_gates {
  set name [$gate getName]
  set parts [split_sinks [dict get $gate_sinks $name] $limit $span]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "${name}_$index"]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      lappend added $copy
      dict set new_names [$copy getName] 1
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    lassign [off_macros $boxes $x $y] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_gclk_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      attach [lindex $sink 2] $net
    }
    lassign [bucket_near $flop_grid $x $y] - - base
    [$copy findITerm SE] connect [[$base findITerm SE] getNet]
    set first [[lindex $part 0 2] getInst]
    if {[slot_flop [$first getName]]} {
      attach [$copy findITerm CLK] [late_net $x $y]
    } else {
      attach [$copy findITerm CLK] [leaf_for $x $y]
    }
    incr index
  }
}
puts "eco_writeback: [llength $new_gates] new clock gates, $copies copies added"

# a slot flop whose data comes straight from a base net gets a buffer in front of it, so that hold repair can
# delay the path from the memory to the later slot clock without touching the base net
set isolated 0
foreach inst $new_flops {
  if {![slot_flop [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {[string match eco_wb_* [$net getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "eco_wb_hold_in_$isolated"]
  [$buffer findITerm A] connect $net
  $iterm disconnect
  set new_net [odb::dbNet_create $block "eco_wb_hold_in_net_$isolated"]
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set new_names [$buffer getName] 1
  incr isolated
}
puts "eco_writeback: $isolated slot flops take their data through a buffer of their own"
legalize_new $block
global_connect

source $::env(FLOW_DIR)/clock_gate_check.tcl
check_clock_gates "after the write-back patch"
orfs_write_db $::env(RESULTS_DIR)/eco_2_patch.odb

# repair
# base cells and the nets that the patch leaves alone are held, so that repair works on the new logic and on the
# base nets that feed it. Base cells whose pins the patch moved (memory, clock gate and register inputs) stay
# free, since repair may need to buffer in front of them.
proc hold_base {block} {
  set held_cells 0
  foreach inst [$block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![dict exists $::patched [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  set held_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held_nets
        break
      }
    }
  }
  puts "eco_writeback: $held_cells cells and $held_nets nets held for repair"
}
proc release_all {block} {
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# base cells that repair upsized (buffers whose input the patch moved) go back to their own footprint and keep
# a new flavour: all base cells stay LOCKED, and 53 such buffers overlapped their neighbours on the released database
proc restore_footprints {block} {
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      continue
    }
    set old [lindex [dict get $::before $name] 1]
    set new [[$inst getMaster] getName]
    if {[cell_footprint $old] ne [cell_footprint $new] && [regexp {_ASAP7_75t_(R|L|SL)$} $new -> flavour]} {
      regsub {_ASAP7_75t_(R|L|SL)$} $old "_ASAP7_75t_$flavour" target
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr restored
    }
  }
  puts "eco_writeback: $restored base cells back to their footprint"
}

# setup paths still under the margin: their logic cells take SLVT, base cells on them too (the decoder's
# paths into the slot)
set swapped_base {}
proc swap_slow_cells {margin} {
  set swapped [swap_setup_paths $margin]
  foreach name $swapped {
    if {[base_cell $name]} {
      lappend ::swapped_base $name
    }
  }
  puts "eco_writeback: [llength $swapped] cells swapped to SLVT on setup paths, [llength [lsort -unique $::swapped_base]] base cells in all"
}

# cells that repair added take the patch's prefix
proc rename_repair_cells {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] && ![dict exists $::new_names $name] && ![string match eco_wb_* $name]} {
      $inst rename "eco_wb_r_$name"
      incr renamed
    }
  }
  puts "eco_writeback: $renamed repair cells renamed"
}

proc report_slack {label} {
  puts "eco_writeback: timing $label"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
}

proc repair_round {block} {
  hold_base $block
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(HDEC_TOUCH_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  # the base scan inputs that the new groups drive take hold buffers too
  foreach iterm $::scan_exits {
    [$iterm getInst] setDoNotTouch 0
    set net [$iterm getNet]
    set held 0
    foreach other [$net getITerms] {
      if {[[$other getInst] isDoNotTouch]} {
        set held 1
      }
    }
    $net setDoNotTouch $held
  }
  report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -slack_max 0
  repair_timing -hold -hold_margin $::env(HDEC_TOUCH_HOLD_MARGIN)
  release_all $block
  restore_footprints $block
  swap_slow_cells $::env(HDEC_TOUCH_SETUP_MARGIN)
  rename_repair_cells $block
  legalize_new $block
  check_placement -verbose
}

# nets on changed cells and on their neighbours in the row get new global routes. The signal nets of the cells
# that abut a changed cell in its row are among them, since the new cells change their pin access (DRT-1231
# otherwise).
proc route_changes {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [changed_nets $block $::before 1] changed cells
  foreach name $::emptied_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $name $net
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match *FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [wiring_state [dict get $::before $name] 1] eq [wiring_state [instance_state $inst] 1]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xmin xmax other
      if {$xmax < $x0 || $xmin > $x1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set neighbours [$net getName] $net
        }
      }
    }
  }
  puts "eco_writeback: $cells cells added, moved or reconnected, [dict size $changed] nets on them and\
    [dict size [dict remove $neighbours {*}[dict keys $changed]]] more on their neighbours routed again"
  destroy_wires [dict merge $neighbours $changed]
  global_route -end_incremental -allow_congestion
}

# a first round on placement estimates, and a second on the global routes, which in run 21 read 1.3 ns worse
# where the first round's wires crossed a memory
estimate_parasitics -placement
report_slack "after the patch, placement estimates"
repair_round $block
report_slack "after the first round, placement estimates"
route_changes $block
estimate_parasitics -global_routing
report_slack "after the first round, global routes"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

global_route -start_incremental
repair_round $block
route_changes $block
estimate_parasitics -global_routing
report_slack "after the second round, global routes"

# swaps on the new global routes, which keep every wire, with a wide margin: this session's timing reads 60 to
# 95 ps better than a fresh one on the same routes, and left release decoder cells in RVT on the slots' load
# paths (runs 22 and 23)
swap_slow_cells $::env(HDEC_ECO_SWAP_MARGIN)
report_slack "after the swaps on global routes"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

set report [open $::env(REPORTS_DIR)/eco_3_base_swaps.txt w]
puts $report [join [lsort -unique $swapped_base] \n]
close $report
orfs_write_db $::env(RESULTS_DIR)/eco_3_repair.odb
