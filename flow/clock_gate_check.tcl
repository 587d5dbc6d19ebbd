# every clock gate's clock pin on a driven net
# stops the flow when a gate or one of its copies has lost its clock, since its registers would then never
# clock. Sourced after the gate split and again after the tree and its repair.
proc check_clock_gates {stage} {
  set missing {}
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend missing "[$inst getName] (CLK unconnected)"
      continue
    }
    set driven [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr driven
      }
    }
    if {$driven != 1} {
      lappend missing "[$inst getName] (CLK net [$net getName] has $driven drivers)"
    }
  }
  if {!$gates} {
    error "clock_gate_check: $stage: no clock gate found"
  }
  if {[llength $missing]} {
    error "clock_gate_check: $stage: [llength $missing] of $gates clock gates without a driven clock: [join [lrange $missing 0 19] {, }]"
  }
  puts "clock_gate_check: $stage: all $gates clock gates have a driven clock"
}
