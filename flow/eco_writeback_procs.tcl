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
