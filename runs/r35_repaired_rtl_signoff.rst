Run 35: the repaired RTL, one uninterrupted make signoff
========================================================

A clean clone of commit b558fca beside the project's checkout built an
empty build folder (a link to a folder under ``/var/cache``) with one
uninterrupted ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on
2026-12-25, from 15:41 to 19:21 for the layout, to 19:56 for the sign-off
command and to 20:11 for the own checks and the check tests; make ended
with status 0. Other runs of 1 to 4 threads shared the machine. The lock check passed in this clone. No stage was restarted or
copied in.

Verdict
-------

::

   SIGNOFF OPEN hdec (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The one open item is the goal listed in ``signoff/pending``::

   fail huffman_bytes_per_lane_cycle: 0.898 (at least 2) [open: not met ...]

The Huffman-only run over four connections reads 2.694 bytes a cycle for
the block (0.898 a lane), as on the RTL before this layout; the RTL and its
bench set that figure, not the layout. Every other check passes; the
command does not sign the block off while that goal stands unmet.
``runs/signoff.csv`` holds the figures that this run recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Release 1.1 (run 19)
   * - setup WNS at SS (ps)
     - +5.9 (``u_table_mgr`` descriptor memory ``rd_out[7]`` to
       ``rq_valid[0]``); +176.7 at TT, +243.6 at FF
     - +10.7
   * - hold at FF / TT / SS (ps)
     - +5.5 / +9.1 / +15.2, at the ingress queue's scan input
       ``u_ingress.lane[1].g_entry[0].beat[102]`` in both modes
     - +12.1 / +25.0 / +33.6
   * - port registers from the mean, SS / TT / FF (ps)
     - 41.1 / 38.0 / 36.5 (``m_axis_tuser[59]``), none of 570 over 50
     - 23.0 / 28.8 / 30.7
   * - worst clock-pin slew at TT (ps)
     - 50.8, none of 18,896 pins over 60
     - 54.1
   * - worst Liberty slew at SS (ps)
     - 292.1, none over 320
     - 300.1
   * - IR drop VDD / VSS (estimate)
     - 2.80% (19.6 mV at the pointer file) / 2.52% (17.7 mV)
     - 2.58% / 1.77%
   * - power in the workload at TT (estimate)
     - 115.6 mW
     - 108.3 mW
   * - routing, DRC (258 rules), LVS, rtl, equiv
     - pass; DRC on 190 of the die's 950 windows; rtl 7 of 7 items, 238 of
       238 outputs proved
     - pass
   * - synthesized cells (sign-off's count)
     - 96,562
     - 84,244
   * - cells after routing (``check_vt``), SLVT share
     - 126,252, 8.59%
     - 100,367, 9.71%
   * - cells and macros over the core
     - 58.07%
     - 54.61%
   * - mutants, all / control
     - 29 of 30 / 18 of 20 (survivors 22, 106 and 109)
     - as listed then

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 14 min
     -
   * - tree
     - 13 min
     - no port register moved up the tree, 2 given a buffer; setup 0.0 ps,
       hold -4.6 ps after repair, placement estimates
   * - global route
     - 55 min
     - -148.5 ps before repair (1,436 endpoints); +25.0 ps with the 25 ps
       margin after it (one endpoint at the margin), hold at its 15 ps margin
   * - detailed route
     - 28 min
     - 0 violations
   * - ECO, first round
     - 48 min
     - extracted before: setup -43.8 ps, TNS -1.162 ns, hold -14.9 ps; port
       registers -60.1 to +24.5 ps; 14 early port registers given a buffer
       each and no leaf fed from higher up; 13,820 cells changed;
       extracted after every signal net was routed again: setup -29.7 ps,
       TNS -0.418 ns, hold -0.3 ps, worst port register -42.0 ps
   * - ECO, second round
     - 35 min
     - 98 and 4 cells to SLVT, 20 clock buffers, 101 clock gates to SLVT;
       extracted after its route: no setup endpoint under 0, hold -2.2 ps,
       167 clock pins over 62 ps at SS
   * - ECO, third round
     - 17 min
     - extracted after its route: no setup endpoint under 0, hold +5.5 ps
   * - finish and GDS
     - 9 min
     -
   * - sign-off command
     - 35 min
     - as above

Against run 30 (RTL of ec7df80), the tree stage moved no ingress register
up the tree, so the three registers that run 30 left 88.4 ps early
(``runs/r34_port_register_pad.rst``) stood near the mean, and the first
ECO round fed no leaf from higher up. The input path that failed run 30's
sign-off passes here.

Own checks
----------

All pass on this build: SLVT share 8.59% (limit 28%), utilization 58.07%
of the core with macros (limit 70%), no M7 shape on any of the 1,925
reserved tracks, 16 scan chains flush (315 to 1,239 flops), the reset check
in three scenarios, and lookup latency 7 cycles at every bank on RTL and on
the routed netlist (bank 7 the farthest, 318.7 um from lane 0). The check
tests pass: 15 layout cases, the bus plan's two among them, 10 gate cases
and 9 shift-constraint cases.

Hand-off views
--------------

``make views THREADS=10`` and ``make check-views`` then ran in the same
clone and build. ``views`` depends on ``final``, whose recipe has no file
check, so make ran the finish and the GDS stream again: ``6_final.odb``
came out byte for byte the same (SHA-256 5161d714..., the hash that sign-off
recorded), and ``6_final.gds`` differs from the one that sign-off judged
(f547b852... against 0e187ca2...); the stream writes its time into the GDS
header (BGNLIB 2026-12-25 20:23:02), so every stream has a hash of its own.
The judged file was overwritten, so the two GDS files were not compared
shape by shape. The views check passes:
the LEF has 481 pins and no M7 box over or within one spacing of a reserved
track, both Liberty views have 516 delay arcs, and OpenSTA on the views'
netlist, SPEF and SDC reads setup +5.92 ps and hold +15.21 ps at SS, and
+243.93 ps and +5.53 ps at FF, in the functional mode. ``signoff run
--only drc,lvs`` with an output folder of its own then judged the
re-streamed GDS: both pass, and the deck found the same 121,580 markers in
the 17 rules that it does not judge as on the first GDS, on the same 190
of the die's 950 windows.

Not run on this build: ``signoff run --release``, whose record check would
compare against the figures that this run wrote.

``r35_routed.png`` shows the GDS with the signal metals M2 to M7
(``scripts/gds_image.py``).
