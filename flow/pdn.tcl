# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps on the block's own tracks
# the reserved tracks repeat every three M7 pitches. Each strap stands midway between the two own tracks of one
# period, VDD and VSS four periods apart. A strap on an own track would put its via landings too close to the
# reserved track beside it, and pdngen would drop it. The next legal width (0.16 um) would cover a reserved
# track, so the straps keep the minimum width and stand close instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_left [[$block getCoreArea] xMin]
set first 0
while {[lindex $m7_tracks $first] < $core_left} {
  incr first
}
set m7_pitch [expr {double([$m7 getPitch]) / $dbu}]
set m7_period [expr {3 * $m7_pitch}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_offset [expr {double([lindex $m7_tracks [expr {$first + 1}]] - $core_left) / $dbu + $m7_pitch / 2}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {4 * $m7_period - $m7_width}] -pitch [expr {8 * $m7_period}] -offset $m7_offset
# each M8 strap lies over an M6 strap of its net, so that the M7 straps join them through stacked vias rather
# than along their thin length
add_pdn_stripe -grid core -layer M8 -nets VSS -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -nets VDD -width 1.6 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# pointer file
# the register file is 16.8 um tall, so the core's M6 straps cross it once for one rail and twice for the
# other, and that rail dropped 30 mV there. Its own grid doubles the M5 straps and puts an M6 pair every 2.16 um
# over it. A pair every 1.08 um left about a fifth of the M6 tracks over the file, the only horizontal layer
# there, and the repaired RTL's detailed route spent 60 iterations on M6 shorts at its edge.
define_pdn_grid -name pointer_file -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid pointer_file -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid pointer_file -layer M6 -width 0.288 -spacing 0.252 -pitch 2.16 -offset 0.5
add_pdn_connect -grid pointer_file -layers {M4 M5}
add_pdn_connect -grid pointer_file -layers {M5 M6}
add_pdn_connect -grid pointer_file -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories
# dense M5 straps over each macro take its current from every M4 supply bar up to the M6 straps, because a
# small macro under the core pitch would meet a single pair and drop most of the budget there
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
