Run 23: two delay cells on the write-back slot's clock
======================================================

Run 23 is ``make eco-touch`` of commit 019349b's ECO scripts on run 20's
database, in a private clone at 8 threads: trial E of run 22 (two HB1xp67
on the slot's clock, copies of new clock gates up to 60 um wide) through
detailed route and the first of the two repair rounds on extracted
parasitics. The first round's detailed route stopped, so the second round,
fill, GDS and sign-off did not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - placement stage, its own last global routes
     - -10.3
     - -0.070
     - -30.1 (release paths at the small memories)
   * - detailed route: 22 min 44 s, 0 violations, 0 antenna violations;
       extracted
     - -100.1
     - -1.39
     - -60.4
   * - first repair round before its route (195 SLVT swaps, 181 of them
       release cells; delay cells at hold endpoints)
     - -35.2
     -
     - +10.0

The placement stage added 1,663 and 29 hold cells, swapped 811 release
cells to SLVT and changed 6,403 cells, with 8,856 nets on them and 12,461
on their row neighbours routed again. Against run 22, the later slot clock
cut the extracted TNS from -3.12 to -1.39 ns but not the worst miss. The
worst path is again a slot's load decision, bank 4's slot gate enable::

   g_bank[4].u_bank.memory.macro/clk        464.96
   .../rd_out[9]                            704.76
   _137464_/Y (NOR3x1, release decoder)    1329.55   ten RVT cells on the way
   eco_wb_far_43/Y (BUFx8, 22.62 fF)       1373.83
   eco_wb_g5998/Y (AND3x1)                 1426.61
   eco_wb_gate5994/ENA                     1528.62   required 1428.53

The slot gate's clock arrives at 496 ps against the memory's 465 ps: the
two delay cells sit on a leaf about 20 ps earlier than the memory's own
clock. Bank 1's ``wd_in[25]`` misses by 20.8 ps. On trial E's global
routes that pin's worst path is the injection path (from
``g_bank[0].u_bank.inj_double``, through the release's flip logic and the
new mux), which ends in a new HB4xp67 hold cell of 163 ps in front of the
pin, placed by the first repair round on placement estimates.

The first round's detailed route stopped with DRT-1231 (the SE pin of
``u_xbar.port_entry[2][17]`` lost its access point next to a changed
cell). Unlike ``eco-route``, the repair rounds route only the nets of
changed cells and have no second session for the nets near such a pin.

In the same hour a repair round of run 22's second database that had been
stopped at its make level ran on in its shell and finished: it added 394
repeaters by ``repair_design -max_wire_length 40`` and read -83.1 ps
extracted after its route, and -71.7 ps after a second round of swaps,
worse than run 22's swaps alone (-66.7 ps). Its databases were not kept;
the figures come from its log.

Two more trials of the placement stage (outside make, 4 threads, not
committed) ended it with an SLVT swap pass whose margin was 100 ps instead
of 10, and were judged in a fresh session on their global routes, the
reading that came closest to the extraction in runs 22 and 23:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slot clock
     - Release cells in SLVT
     - Setup WNS, fresh session (ps)
     - Worst endpoint
   * - E (run 22)
     - two HB1xp67
     - 810
     - -94.6
     - bank 4's slot gate enable
   * - I
     - two HB1xp67
     - 1,006
     - -43.7
     - bank 1's ``wd_in[25]`` (injection path)
   * - J
     - one HB1xp67
     - 1,070
     - -42.9
     - bank 1's ``wd_in[25]`` (injection path)

The wide swap pass takes the RVT cells off the decoder's paths into the
slot, which the stage's own timing had seen as met, and leaves the slot's
enables at -25 to -40 ps. Neither trial was routed.

Run 24 is ``make eco-place`` of the scripts as committed after these
trials (one HB1xp67, gate copies up to 60 um, a 100 ps margin for the
closing swaps), at 8 threads. It reproduces trial J: -5.4 ps and TNS
-16.9 ps in the stage's own session, -44.1 ps in a fresh session on the
same global routes (bank 1's ``wd_in[25]`` on the injection path, then bank
6's ``slot_parity`` D at -40.9 ps and its slot gate's enable at -34.1 ps),
1,068 release cells in SLVT, 1,493 and 27 hold cells, and 6,155 cells
added, moved or reconnected. It was not routed.

Not run: run 23's second repair round, fill, GDS, sign-off, own checks.
