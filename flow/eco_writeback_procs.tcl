# names
# the database keeps the escapes of bus brackets in instance and net names, but not in port names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

# logic cells on each setup path under the margin
proc setup_paths {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin -format full \
    -fields {input_pins}
  set report [sta::redirect_string_end]
  set paths {}
  set path {}
  foreach line [split $report \n] {
    if {[string match "Startpoint:*" $line]} {
      set path {}
    } elseif {[string match "*data arrival time*" $line]} {
      lappend paths $path
      set path {}
    } elseif {[regexp {[\^v] (\S+)/(\S+) \((\S+)\)} $line -> inst pin cell]} {
      lappend path $inst
    }
  }
  return $paths
}

# antenna rounds, fill and checks after a detailed route
proc finish_route {stem route_args} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  if {![design_is_routed]} {
    error "eco_writeback: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# logic cells on setup paths under the margin take SLVT, in up to four passes; a flavour swap keeps footprint and
# pins, so it needs no new wiring. Returns the names of the swapped cells.
proc swap_setup_paths {margin} {
  set swapped {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach path [setup_paths $margin] {
      foreach name [lsort -unique $path] {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|HB)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} {
          continue
        }
        regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL fast
        replace_cell [sta::find_instance [$inst getName]] $fast
        lappend swapped [$inst getName]
        incr count
      }
    }
    if {!$count} {
      break
    }
  }
  return $swapped
}

# legalization, with a global placement first when spread is set; every cell whose name the command prefix
# fixed accepts is LOCKED meanwhile, so that only the others move
proc legalize_unlocked {block fixed {spread 0}} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [{*}$fixed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$spread} {
    global_placement -skip_initial_place -skip_io -density $::env(HDEC_ECO_DENSITY)
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
