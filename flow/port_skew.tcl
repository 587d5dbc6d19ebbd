# port registers near their clock's mean arrival
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival of its clock's registers,
# at every corner. After the tree, a port register that is later than the limit given here is clocked earlier:
# a gate whose registers are late on average by more than twice the limit is clocked from the nearest net one
# level above the leaves of its tree, where that net's driver is within reach_um (Manhattan): that skips a leaf
# buffer and its input wire, which in the post-tree report of a tree built with commit 420deeb took one gate
# from +65.7 to -62.1 ps, so a smaller lateness is not mended that way.
# Failing that, a late gated register is moved to another copy of its gate within reach_um that is clocked
# within the limit less 10 ps and drives no more than HDEC_GATE_SINKS pins. A late ungated register is clocked
# from a net one level above the leaves too.
# A port register that is earlier than the limit gets a buffer of its own in front of its clock pin.
source [file join [file dirname [info script]] port_registers.tcl]
# the clock arrival measure of the sign-off command's SDC procedures, which the constraints source too
if {[info commands ::clock_arrival::macros] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# the nearest net, within reach (dbu), that drives a leaf buffer of the same tree as the given leaf driver
proc upper_net {leaf inst reach} {
  if {$leaf eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$leaf getInst] getName] -> tree]} {
    return NULL
  }
  lassign [$inst getLocation] x1 y1
  set best NULL
  set best_distance $reach
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$buffer getName] -> other] || $other ne $tree} {
      continue
    }
    set net [[$buffer findITerm A] getNet]
    set driver [clock_driver [$buffer findITerm A]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
    if {$distance <= $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc gate_key {gate} {
  lmap pin {ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }
}

proc balance_port_registers {limit reach_um {all ""} {skip ""}} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  if {$all eq ""} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
  }
  set worst {}
  foreach entry [port_register_offsets $all] {
    lassign $entry offset corner name
    if {![dict exists $worst $name] || abs($offset) > abs([dict get $worst $name])} {
      dict set worst $name $offset
    }
  }
  # each gate's registers' mean offset from their clock's mean, and the copies of each gate
  set means [clock_means $all]
  set gate_offsets {}
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      set driver [clock_driver [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set far 0
      dict for {corner time} $corners {
        set offset [expr {($time - [dict get $means $clock $corner]) * 1e12}]
        if {abs($offset) > abs($far)} {
          set far $offset
        }
      }
      dict lappend gate_offsets [[$driver getInst] getName] $far
    }
  }
  set gate_offsets [dict map {gate values} $gate_offsets {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set siblings {}
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      dict lappend siblings [gate_key $gate] $gate
    }
  }

  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set regated {}
  set moved {}
  set delayed 0
  set index 0
  dict for {name offset} $worst {
    if {abs($offset) <= $limit || [dict exists $skip $name]} {
      continue
    }
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {$offset < 0} {
      # the tree stage's delay buffers keep their names, so a later round numbers on past them
      while {[$block findInst port_skew_$index] ne "NULL" || [$block findNet port_skew_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $buffer_master port_skew_$index]
      set net [odb::dbNet_create $block port_skew_net_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock getNet]
      $clock disconnect
      $clock connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr delayed
      continue
    }
    set driver [clock_driver $clock]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      # a gate that is late as a whole is clocked from the nearest net one level above the leaves, once
      if {[dict exists $moved [$gate getName]]} {
        continue
      }
      if {[dict exists $gate_offsets [$gate getName]] && [dict get $gate_offsets [$gate getName]] > 2 * $limit} {
        set upper [upper_net [clock_driver [$gate findITerm CLK]] $gate $reach]
        if {$upper ne "NULL"} {
          [$gate findITerm CLK] disconnect
          [$gate findITerm CLK] connect $upper
          dict set moved [$gate getName] "[format %+.1f [dict get $gate_offsets [$gate getName]]] [$upper getName]"
          continue
        }
      }
      # else a copy of the same gate (same enable and test enable) near it, clocked nearer the mean, with room
      set best ""
      foreach sibling [dict get $siblings [gate_key $gate]] {
        if {$sibling eq $gate || ![dict exists $gate_offsets [$sibling getName]]} {
          continue
        }
        set sibling_offset [dict get $gate_offsets [$sibling getName]]
        set load [llength [[[$sibling findITerm GCLK] getNet] getITerms]]
        lassign [$sibling getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x0 - $x1) + abs($y0 - $y1) > $reach || abs($sibling_offset) > $limit - 10 || $load > $::env(HDEC_GATE_SINKS)} {
          continue
        }
        if {$best eq "" || abs($sibling_offset) < abs([lindex $best 1])} {
          set best [list $sibling $sibling_offset]
        }
      }
      if {$best ne ""} {
        set net [[[lindex $best 0] findITerm GCLK] getNet]
        $clock disconnect
        $clock connect $net
        dict set regated $name "[[lindex $best 0] getName] [format %+.1f/%+.1f $offset [lindex $best 1]]"
      }
      continue
    }
    set upper [upper_net $driver $inst $reach]
    if {$upper ne "NULL"} {
      $clock disconnect
      $clock connect $upper
      dict set moved $name "[format %+.1f $offset] [$upper getName]"
    }
  }
  puts "port_skew: [dict size $regated] port registers moved to another copy of their gate ($regated)"
  puts "port_skew: [dict size $moved] clock pins moved up one level ($moved), $delayed port registers delayed"
}

# the clock-tree leaf buffer above a register, through one clock gate at most
proc leaf_buffer {inst} {
  set driver [clock_driver [$inst findITerm CLK]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set driver [clock_driver [[$driver getInst] findITerm CLK]]
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc output_arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# late leaves clocked from higher in the tree
# A leaf buffer whose port registers are late on average by more than the limit is fed from the net of an
# ancestor buffer instead of its parent's, which takes out the stages between them. The saving is read from the
# arrivals at the buffers' outputs on the wires loaded now, so this is meant for extracted wires; the leaf's own
# input wire is about as long from either driver, since the upper levels of the tree stand close together.
# Returns a dict of the port registers below the moved leaves.
proc retap_late_leaves {limit all} {
  set block [ord::get_db_block]
  set leaves {}
  foreach entry [port_register_offsets $all] {
    lassign $entry offset corner name
    set leaf [leaf_buffer [$block findInst $name]]
    if {$leaf eq "NULL"} {
      continue
    }
    if {![dict exists $leaves [$leaf getName] $name] || abs($offset) > abs([dict get $leaves [$leaf getName] $name])} {
      dict set leaves [$leaf getName] $name $offset
    }
  }
  set covered {}
  dict for {leaf_name registers} $leaves {
    set late [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    if {$late <= $limit} {
      continue
    }
    set leaf [$block findInst $leaf_name]
    set parent [clock_driver [$leaf findITerm A]]
    if {$parent eq "NULL"} {
      continue
    }
    set parent_arrival [output_arrival $parent]
    set best ""
    set driver $parent
    for {set level 0} {$level < 4} {incr level} {
      set driver [clock_driver [[$driver getInst] findITerm A]]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set predicted [expr {$late - ($parent_arrival - [output_arrival $driver])}]
      if {$predicted > -$limit && ($best eq "" || abs($predicted) < abs([lindex $best 1]))} {
        set best [list $driver $predicted]
      }
    }
    if {$best eq "" || abs([lindex $best 1]) > $late - 10} {
      puts "port_skew: leaf $leaf_name [format %+.1f $late] ps late, no ancestor brings it nearer"
      continue
    }
    set net [[lindex $best 0] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    puts "port_skew: leaf $leaf_name [format %+.1f $late] ps late, fed from [$net getName], [format %+.1f [lindex $best 1]] ps expected"
    set covered [dict merge $covered [dict map {name offset} $registers {set offset 1}]]
  }
  return $covered
}
