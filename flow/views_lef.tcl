# abstract LEF for the hand-off
# write_abstract_lef -bloat_occupied_layers covers all of M7 and carries the reserved-track guards into the
# LEF. Here M1 to M6 and the implants are covered whole, M7 is covered except for a channel along each reserved
# track as wide as a wire with its spacing on both sides, and M8 and M9 keep the exact shapes of the straps.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING IMPLANT} && [$layer getRoutingLevel] < 7} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# M7 between the reserved tracks
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set first 0
while {[lindex $tracks $first] < [[$block getCoreArea] xMin]} {
  incr first
}
set left [$die xMin]
for {set index $first} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 $left [$die yMin] [expr {$x - $clearance}] [$die yMax]
  set left [expr {$x + $clearance}]
}
if {$left < [$die xMax]} {
  odb::dbObstruction_create $block $m7 $left [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/hdec.lef
