Run 18: a third ECO round for hold, and buffers at far gated clock pins
=======================================================================

Run 17 left one hold endpoint at -0.5 ps at FF and two clock pins at 71.0 ps
of slew at TT. This run is a trial of the fix on a copy of run 17's
first-round database (``5_4_eco.odb``, byte for byte that of runs 15 and 17)
with the second and third rounds of commit a92f155, then ``do-finish do-gds``
and a full sign-off run, unrecorded, with the open items of 44dc79f.

Cause of the hold miss
----------------------

The miss was made by the second round's own route, not by its estimate.
Probing the path from ``g_lane[2]`` static-queue ``used[0]`` to the scan input
of ``used[1]`` at FF before and after that round::

                                        before the round   after it
   clknet_4_10_0 load (fF)                        73.6         60.0
   slew at clkbuf_leaf_81/A (ps)                 109.8         59.3
   launch clock at used[0]/CLK (ps)              252.7        232.6
   capture clock at used[1]/CLK (ps)             278.5        279.0
   hold slack (ps)                               +20.4         -0.5

The second round had hung ``u_xbar.ret_valid[1]``, a register on the tree
net ``clknet_4_10_0``, on a buffer of its own, so the net was routed again.
Its new route is 13.5 fF lighter, which clocks every leaf under it earlier.
The round's timing before routing still read the net's parasitics as
extracted before the change, and put the endpoint at +10.1 ps or more.
Any round that routes clock nets again can move hold this way.

Fix: a third round (``HDEC_TOUCH_STEP=hold``) reads the second round's
database and its extracted parasitics, puts a delay cell at each hold
endpoint under 5 ps, mends Liberty slew after them, and routes again the nets
it changed and the signal nets of their row neighbours. It leaves every clock
net as routed, so no clock arrival moves.

Cause of the clock-pin slew
---------------------------

The two pins are ``data[28]`` of entries 9 and 10 of lane 1's dynamic word
store. Each sits 17 um from its clock gate, an ICGx4 with two loads, behind
15 fF of gated wire. The SLVT gate set in run 17 only sped up the gate's own
edge, and 82 ps at SS stayed. Fix: a register on a gated net whose slew the
SLVT gate can't bring under the bound (more than 62 / 0.86 ps at SS), or whose
gate is already SLVT, gets a BUFx4 beside it, as a register on a tree net
already did.

Result
------

Second round: 133 cells changed, 6 clock buffers (4 on gated nets), 39 SLVT
clock gates, 58 SLVT swaps on setup paths, 66 delay cells; 4,465 markers
after the first pass, none after the fourth. Its own timing after the route:
hold -0.5 ps at FF (the same endpoint), 6 clock pins over 62 ps at SS, the
worst 63.2 ps (12 pins and 82.0 ps in run 17). Third round: one delay cell,
6 nets on changed cells and 9 neighbours' nets routed, 144 markers after the
first pass, none after the third, 11 minutes of detailed routing; its own
hold after the route +9.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - setup WNS at SS (ps)
     - +10.9
     - +10.7
   * - hold at FF / TT / SS (ps)
     - -0.5 / +12.5 / +33.9
     - +12.1 / +25.0 / +33.6
   * - worst clock-pin slew at TT (ps)
     - 71.0, 2 pins over 60
     - 54.1
   * - port skew (ps)
     - 30.7
     - 31.7
   * - IR drop VDD (%)
     - 2.58
     - 2.58
   * - routing, DRC, LVS
     - pass
     - pass

The sign-off run ended ``SIGNOFF FAIL hdec (not signed off): 27 passed;
failed: slack, clocks``. Both fail only with "nothing fails under the
pending row ... remove the row", and commit a6cca23 removes the rows. The own
checks were not run on this database, and no views were written from it. The
clean build that records these figures is run 19.
