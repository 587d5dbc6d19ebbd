# bookkeeping that both ECO rounds share: which instances a round changed, legalization that moves only those,
# and the nets whose wiring the round has to route again

# an instance's place, cell and pin connections, so that resized, moved and pin-swapped instances are all found
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [$inst getLocation] [[$inst getMaster] getName] $pins
}

proc instance_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [instance_state $inst]
  }
  return $states
}

# a cell name without its threshold-voltage flavour. The flavours of one ASAP7 cell differ only in their implant
# layer: footprint and pin shapes are the same, so a swap between them needs no new wiring.
proc cell_footprint {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t} name
  return $name
}

# the state that decides whether an instance moved or needs new wiring; with same_flavours, a swap of
# threshold-voltage flavour does not count
proc wiring_state {state same_flavours} {
  if {$same_flavours} {
    lset state 1 [cell_footprint [lindex $state 1]]
  }
  return $state
}

# legalization moves only new and resized cells, and with moved also the cells that the round moved: the others
# are LOCKED around detailed_placement
proc legalize_changed {block before {same_flavours 0} {moved 0}} {
  set fields [expr {$moved ? {0 2} : {1 2}}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [wiring_state [dict get $before $name] $same_flavours] {*}$fields] eq
        [lrange [wiring_state [instance_state $inst] $same_flavours] {*}$fields]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# the signal nets on changed instances, as a dictionary of name and net, with the nets that a reconnected
# instance had before, which lose a pin. Returns {nets cells}.
proc changed_nets {block before {same_flavours 0}} {
  set changed {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [wiring_state [dict get $before $name] $same_flavours] eq
        [wiring_state [instance_state $inst] $same_flavours]} {
      continue
    }
    incr cells
    set names [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    if {[dict exists $before $name]} {
      lappend names {*}[lindex [dict get $before $name] 2]
    }
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed $net_name $net
      }
    }
  }
  list $changed $cells
}

# the wiring of the given nets is removed, so that the detailed router routes them again on new guides
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# routed parasitics with the cut resistances that sign-off's extraction sets
proc extract_routed {name} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef_corners $::env(RESULTS_DIR)/$name.spef
}

# one read for each corner: read once, the fast corner's hold came out several ps off sign-off's
proc read_spef_corners {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}
