# clock gates by cluster
# each gate is split into copies that drive at most HDEC_GATE_SINKS registers within HDEC_GATE_SPAN um
# (half-perimeter) directly, and the tree is built only for the root nets, so every gate is a leaf of the
# register tree. A gate with a tree of its own below it is clocked far ahead of the registers that launch
# its enable.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(HDEC_GATE_CELL)]
set limit $::env(HDEC_GATE_SINKS)
set span [expr {round($::env(HDEC_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

proc sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y $iterm
}

# halves a list of sinks along its wider side until each part fits the limit and the span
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

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# the tree builder keys its sinks by location, so of two gates on one spot only one keeps its clock. Each
# gate and copy takes a spot of its own, moved 1 dbu along x from any taken one; detailed placement
# legalizes them after the tree.
set occupied {}
foreach inst [$block getInsts] {
  dict set occupied [$inst getLocation] 1
}
proc free_spot {x y} {
  upvar occupied occupied
  while {[dict exists $occupied [list $x $y]]} {
    incr x
  }
  dict set occupied [list $x $y] 1
  list $x $y
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sink_location $iterm]
    }
  }
  $gate swapMaster $gate_master
  if {![llength $sinks]} {
    # a memory's gate, whose clock pin is hung on again after the tree
    continue
  }
  set index 0
  foreach part [split_sinks $sinks $limit $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      # copies end in _copyN rather than _N. The sign-off RTL comparison read copy _163522__1 of a numbered
      # gate as bit 1 of the RTL net _163522_, paired it with the register behind that bit and left that
      # register's own flop without a partner.
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation {*}[free_spot $x $y]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts_gates: [llength $gates] clock gates, $copies copies added, at most $limit registers within $::env(HDEC_GATE_SPAN) um each"

source $::env(FLOW_DIR)/clock_gate_check.tcl
check_clock_gates "after the split"
