Run 21: first trial of the write-back ECO
=========================================

The functional ECO of release 1.2 (``eco/layout.mk``) ran on run 20's
``6_final.odb``, the database of release 1.1, with 4 threads, from the
patched RTL of commit c1b3289 (the ECO's scripts as committed with this
record, except where said). It reached a placed, scan-stitched, clocked and
repaired database with global routes, whose first detailed route was cut
off in its second pass. The same database was then routed again in one
session with 8 threads, in 26 minutes and seven passes, to 0 violations and
0 antenna violations, and extracted with sign-off's cut resistances
(``flow/eco_extract.tcl``). The repair round on those parasitics, fill, GDS
and sign-off were not run. The table below gives the repair session's
placement estimates, and the timing of the routed database follows it.

The cone analysis (``scripts/eco_cones.py``, 411 s) simulated both
netlists with 4,096 random patterns and proved equal nets with a SAT solver,
matching regrouped XOR trees by their parity forms first. It found exactly
the endpoints that the RTL patch changes: the enables of the 8 memory clock
gates, the memories' ``addr_in`` (88), ``wd_in`` (312), ``ce_in`` (8) and
``we_in`` (8) pins, ``u_regs.ring_ack_data`` (16) and one bit of
``ring_ack_status``, and 540 new registers. 60 endpoints of the blocked
store's decoder, which the patch does not touch, were equal in simulation
and left undecided by the solver; they are taken as unchanged and listed in
the report, and sign-off's equivalence has to prove them. The patch imports
3,085 cells (540 flops, 16 clock gates and 2,529 logic cells, 154 of them
buffers that keep base nets apart) and removes 446 base cells left dead.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimates)
     - Before repair
     - After repair
   * - setup WNS at SS (ps)
     - -495.6
     - -59.7 (TNS -443.2 ns), worst at a lane clock-gate enable
   * - hold (ps)
     - -372.1
     - -129.5
   * - cells added
     - 3,085
     - about 5,900 (117 repair buffers, 1,923 hold delay cells, clock and
       scan-entry cells)
   * - base cells resized
     - 0
     - 1,108 SLVT swaps on setup paths (1,019 base cells, mostly the
       decoder's paths into the slot), footprints kept
   * - base cells moved or removed
     - 0 moved
     - 0 moved, 446 removed
   * - nets to route
     -
     - 8,993 on changed cells and 11,044 on their row neighbours
   * - scan chains (flops)
     - 986 x 14, 980, 312
     - 986 x 6, 996, 991, 987 x 3, 1,056, 1,207, 1,211, 986, 312

The detailed route left 24,015, 1,786, 1,116, 34, 8, 8 and 0 violations
after its seven passes. Timed on the extraction in both corners (OpenSTA in
the flow's session, functional SDC with the scan enable free), the routed
database is far from closure::

   wns max -1374.6
   tns max -139861.2
   worst slack min -271.2

The worst setup path runs from ``u_xbar.bk_valid[0]`` through the base
cell ``_114951_`` (OR5x1, now loaded with 43 fF at a slew of 694 ps) and new
weak cells (``eco_wb_inv448``, INVx2 with 63 fF, then AOI21x1, OR3x1 and
AO31x2, slews of 500 to 700 ps) into ``wd_in[35]`` of bank 0's memory. The
select of the macro inputs fans out to 52 pins a bank and was not buffered,
because the placement estimates saw short wires, and the base cell at its
root is held by the ECO. The slot's clock-gate enables and the memory
address pins of bank 3 follow at -1.1 to -1.2 ns. The worst hold endpoints
are the slot flops on the later clock (``g_bank[2].u_bank.slot_valid`` SI,
-271.2 ps, and the ``writeback_dropped`` flops), whose inputs come from
flops on the bank's normal leaves. Causes found and fixed before the route,
in the order met:

- The slot's load decision follows the memory output, the decoder and the
  row compares, about 260 ps longer than the return register's path, which
  has 50 to 80 ps of slack. The slot's clock gates and ungated flops take a
  later clock, one HB4xp67 beside each, fed from a leaf near its bank, so
  the slot is clocked with its memory, which sits behind the bank's clock
  gate. A three-cell chain with one driver a bank gave 600 to 780 ps and
  broke hold.
- Slot flops fed straight from base nets, which repair may not touch, each
  take a buffer of their own for hold (256).
- The select at each memory pin is put in front of the release's own hold
  delay chain at that pin, so those delay cells serve both paths.
- 11,225 base cells have their supply pins unconnected in the released
  database, so connecting supplies made them look changed. Supplies are now
  connected before the snapshot that the change count compares.
- Repair upsized 53 base buffers of the memory-pin delay chains into
  overlaps while every other base cell was locked. They were put back on
  their own footprint in a separate session, which this run's database
  carries; the fix is now in ``flow/eco_writeback_patch.tcl`` and has not
  been run in a full placement stage.

Next: buffer the select and the slot's enables as nets of their own
behind the bank port register, size the new cells on the routed
parasitics, and hold-fix the later-clocked slot flops at their inputs,
before the repair round on extracted parasitics
(``flow/eco_writeback_touch.tcl``, never run), fill and GDS, the ECO's
sign-off and own checks, none of which was run. The hold delay cells and base SLVT swaps are
far above the patch's logical size, chains 12 and 13 are about 220 flops
longer than the others, and clock-pin slew, port-register skew, overflow and
the reserved M7 tracks were not measured.
