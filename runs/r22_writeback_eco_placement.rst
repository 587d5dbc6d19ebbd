Run 22: placement and repair of the write-back ECO
==================================================

Run 22 is a series of trials of the write-back ECO's placement stage
(``flow/eco_writeback_patch.tcl``) on run 20's database, the release 1.1
layout, with the cone analysis of run 21, followed by one run of ``make
eco-touch`` (8 threads) through detailed route, extraction and one repair
round. The trials ran the stage's script outside make, in build folders of
their own, at 4 threads. Fill, GDS and sign-off were not run.

Cause of run 21's timing
------------------------

Run 21's repaired database read -159.9 ps at placement estimates and
-1,356.8 ps on its own global routes (OpenSTA, same database, same SDC),
close to the -1,374.6 ps extracted. Two causes were read from the paths
and the wires:

- The averaged start positions put chains of new cells on both sides of a
  memory. Bank 0's select inverter and its mux cells sat in the channel of
  banks 2 and 3 while their loads were in the channel of banks 0 and 1, so
  each stage crossed bank 1. The routed nets of that path are 200 to 370 um
  long for a half-perimeter of 50 to 70 um, mostly on M3 and M5.
- The slot's late clock cell, HB4xp67, gives 545 to 621 ps at SS with 5 to
  6 fF on its output, not about 100 ps. The slot flops were clocked at
  1,023 ps against 480 to 600 ps for the flops around them, which broke the
  compares launched from the slot and every shift path into it.

The channels themselves are not full: with fill removed, the four channels
between the memory pairs hold 32 to 45% of cells after the patch.

Fixes
-----

- The global placer places the patch's cells, with every release cell
  LOCKED (``global_placement -skip_initial_place``, density 0.70), before
  legalization. The new nets' half-perimeter fell from 130 to 87 mm, and
  nets over 40 um from 1,222 to 579.
- A base net whose new loads lie more than 15 um from its driver feeds them
  through a BUFx4f beside the driver (386 nets), because repair may not
  buffer a held net. In run 22's first trials the slot's load enable of
  bank 6 came from an AND4x1 of the release driving 21 fF across the memory.
- The late clock cell is HB1xp67 (26 to 49 ps at SS).
- Repair runs a second round on global routes, and SLVT swaps follow on the
  new global routes, since those keep every wire.
- The repair round on extracted parasitics locks every release cell, so that
  a cell whose pin takes a delay cell cannot move.

Trials
------

Setup at SS and hold as OpenSTA reads them in the stage's own session, on
its last global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Cells added or changed
   * - run 21
     - averaged placement, HB4xp67, one repair round on placement estimates
     - -1,356.8
     - -143.6
     - 6,490
   * - A
     - global placer, two rounds, no late clock
     - -131.3
     - -2.85
     - 5,746
   * - B
     - A with one HB1xp67, and swaps on global routes
     - -75.0
     - -1.05
     - 6,038
   * - C
     - B with buffers for far new loads
     - -13.9
     - -0.018
     - 6,212
   * - D
     - C with clock-gate copies up to 60 um wide (48 copies against 70)
     - -5.3
     - -0.018
     - 6,152
   * - E
     - D with two HB1xp67
     - 0.0
     - 0.0
     - 6,403

Trial C has 1,484 hold cells from the first round and 44 from the second,
857 base cells swapped to SLVT, chain lengths up to 1,210, and 8,668 nets on
changed cells plus 12,273 on their row neighbours to route. Hold on the new
logic is met; the last hold misses at global route (-30.1 ps) are release
paths at the small memories, which run 20 signs off and which the round
leaves alone.

A copy of trial E that stitched each group of new flops from its latest
clock arrival to its earliest (OpenSTA's ``arrival_min_rise`` at the clock
pins, after the clock was connected) gave the same 1,663 hold cells and the
same worst hold before repair (-367.6 ps). Run 21's 540 new flops formed
321 groups, so nearly every shift-path miss is at a group's entry from a
base flop on an earlier leaf, not inside a group. The copy was not kept.

The stage's own figures are optimistic. Loaded in a session of its own, trial
E's database reads -94.6 ps on the same global routes, with base decoder
cells still in RVT on bank 4's slot enable that the stage's swap pass had
seen as met. The stage is also not repeatable: ``make eco-place`` with trial
C's inputs gave -13.9 ps once and -18.2 ps the next time.

Routed and extracted
--------------------

``make eco-touch`` with trial C's settings (commit 2c8efd4 with the repair
round's locking change):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - detailed route: 19 min 48 s, 0 violations, 0 antenna violations
     -
     -
     -
   * - extracted (``flow/eco_extract.tcl``, sign-off's cut resistances)
     - -87.2
     - -3.12
     - -52.5
   * - after the repair round (231 SLVT swaps, 197 of them release cells;
       delay cells at hold endpoints), routed again and extracted
     - -66.7
     - -1.24
     - +7.1

Every remaining setup miss is a write-back slot's load decision: the
enables of the slot clock gates and the D inputs of ``slot_parity``,
``slot_valid`` and ``writeback_dropped``, in banks 0, 1, 4, 6 and 7. The
worst, bank 6's ``slot_parity`` D::

   g_bank[6].u_bank.memory.macro/clk        503.19
   .../rd_out[6]                            742.99   (239.80 clock to output)
   _140369_/Y (AND4x1, release decoder)    1156.67
   eco_wb_far_110/Y (BUFx6f, 22.85 fF)     1180.87
   eco_wb_g6646/Y (OR4x2)                  1304.03   (123.16, most of it wire)
   slot_parity/D                           1432.58   required 1365.83

The far-load buffer sits beside the decoder, and the slot's load logic
beside the slot's gates and flops, so the long wire is on the decision's
single net ahead of the logic, about 100 ps of RC on the extraction. The
extraction reads 60 to 75 ps worse than the stage's global-route estimate
on these paths.

The second ``make eco-place`` (-18.2 ps) was routed as well and read
-93.6 ps extracted. On it, three attempts to repair on the extraction failed
and were dropped:
``repair_timing`` in a session with incremental global routing stopped with
RSZ-0074 (no tree from the global routes of a detail-routed net); without
it, rebuffering crashed OpenROAD (signal 11 in
``GlobalRouter::getPinGridPositions``, called from
``Resizer::makeBufferedNetGroute``); ``repair_design -max_wire_length 40``
with sizing only added 394 repeaters and read -89.6 ps before routing, worse
than the swaps alone (run 23's record gives its routed figures).

Not run or not measured: fill, GDS, the ECO's sign-off and own checks,
clock-pin slew, port-register skew and the reserved M7 tracks on the ECO's
database. The hold cells (about 1,500, mostly shift paths into the new
flops from base flops on earlier leaves) are far above the patch's logical
size.

Next: put the slot's load logic beside the decoder, so that the buffered
fanout net and not the single decision net crosses the channel, or give
the load decision a later capture that the slot's outputs can afford (trial
E's two delay cells, whose routed figures run 23 measures), and stitch each
bank's new flops as a few long groups entered from base flops on the slot's
own leaves, to cut the hold cells.
