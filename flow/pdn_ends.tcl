# M7 strap ends
# pdngen trims each M7 strap to the outer edge of its last via to M8, and that via array has no M7 enclosure
# along the strap, so its end cut stands 4 nm inside the line end against the 11 nm that the deck asks on two
# opposite sides (V7.M7.EN.1). Each strap end is lengthened here by HDEC_M7_END_EXTENSION um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set extension [expr {round($::env(HDEC_M7_END_EXTENSION) * $dbu)}]
set core [$block getCoreArea]
set ends 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y0 - $extension >= [$core yMin]} {
        odb::dbSBox_create $swire $m7 $x0 [expr {$y0 - $extension}] $x1 $y0 STRIPE
        incr ends
      }
      if {$y1 + $extension <= [$core yMax]} {
        odb::dbSBox_create $swire $m7 $x0 $y1 $x1 [expr {$y1 + $extension}] STRIPE
        incr ends
      }
    }
  }
}
puts "pdn_ends: $ends M7 strap ends lengthened by $::env(HDEC_M7_END_EXTENSION) um"
