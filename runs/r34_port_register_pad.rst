Run 34: early port registers padded with clock buffers
======================================================

Run 34 is a trial of two stages, on run 30's databases (RTL of ec7df80),
with a pad of early port registers and, on the third round's database, a
faster flavour for delay cells on setup paths. Both changes stand in
``r34_port_register_pad.patch`` against the flow of b558fca; the flow does
not carry them, since run 35 closed without them
(``r35_repaired_rtl_signoff.rst``). It is not a release run.

Where run 30's port skew came from
----------------------------------

The port-register offsets from the mean clock arrival were read at SS with
the flow's own measure (``port_register_offsets``, the registers that
sign-off counts as port registers) on three of run 30's databases, each
with the SPEF extracted from it:

.. list-table::
   :header-rows: 1

   * - Database
     - Earliest
     - Latest
     - Over 50 ps
   * - routed, before the ECO (``5_3_routed.odb``)
     - -88.4 ps: ``u_ingress.head_valid``, ``s_axis_tready`` and
       ``skid_valid``, clocked from ``clknet_4_5_0_core_clk_regs``
     - +52.5 ps: 22 output registers behind each of the gate copies
       ``_165698__8`` and ``__9``, both below ``clkbuf_leaf_133``
     - 30
   * - first ECO round, routed again
     - -63.6 ps: the same three ingress registers, one buffer each
     - +18.6 ps
     - 47
   * - finished (``6_final.odb``)
     - -63.1 ps
     - +19.7 ps
     - 47

The tree stage had moved the three ingress registers one level up the tree
at +43.4 and +42.3 ps late on placement estimates; once routed they stood
88.4 ps early. The ECO's first round gave each one buffer (about 25 ps) and
fed ``clkbuf_leaf_133`` from higher up, expecting +1.2 ps; after the
reroute its 44 output registers read -60.8 to -57.4 ps. The second and
third rounds do not balance port registers, so sign-off read 63.1 ps at SS.

The pad
-------

``pad_early_port_registers`` (``flow/port_skew.tcl``) gives every port
register earlier than the limit (35 ps) at either corner one more buffer
in front of its clock pin, times the arrivals again, and repeats until none
is early, at most four times. The tree stage runs it after its balance on
placement estimates, and the ECO's second round runs it on the first
round's extracted wires before its repairs, so that those repairs and the
third round see the new arrivals.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 30
     - Run 34
   * - tree stage, from run 30's placement (flow of b558fca plus the pad)
     - the three ingress registers moved up; no pad
     - the same move, then one buffer each (-48.0 ps on placement
       estimates before it); setup 0.0 ps and hold +0.7 ps after repair,
       as run 33
   * - second ECO round, pad before routing
     - none
     - 94 buffers in two passes for 47 registers: -63.6, then -45.4,
       then -30.0 ps at the earliest, placement estimates for the new nets
   * - second ECO round, before routing
     - setup -17.7 ps, hold +2.3 ps
     - the same
   * - second ECO round, routed and extracted
     - setup -18.2 ps, hold -1.2 ps; 36 clock pins over 62 ps at SS
     - setup -22.5 ps, hold -2.7 ps; 47 clock pins over 62 ps at SS, all
       lookup-row and ingress-queue registers as in run 30, none padded
       (18 rather than 1 in lane 1's first static row)
   * - port registers after the second round, extracted
     - -63.6 to +18.6 ps, 47 over 50 ps
     - -27.1 to +19.7 ps, none over 35 ps

The second round's route took 4 iterations to 0 violations, as in run 30.
The third round, the finish and sign-off were not run on this database. The
tree stage ran at 2 threads and the second round at 4, beside other runs.

Delay cells on setup paths
--------------------------

Sign-off of run 30 failed setup at SS by 7.2 ps on the input path from
``s_axis_tdata[23]`` to ``u_ingress.head_beat[23]``, through two HB4xp67
delay cells (``hold34887``, ``hold20119``, 276 ps together) and the input
buffer, which hold repair had made an HB3xp67. The ECO's setup swaps leave
delay cells alone. On the third round's database and extraction, hold slack
through ``hold34887`` read +97.3 ps at FF. The patch lets the second and
third rounds give such a cell its fastest flavour that keeps the round's
hold margin on every path through it. Timed on run 30's third-round database and SPEF, without routing: 19
delay cells went from R or L to SL, and setup went from -5.4 to +13.6 ps,
with every swapped cell's paths at least 5 ps above hold.

The patch is kept as it ran. Its pad copies the clock-pin buffer of
``balance_port_registers`` (the branch for early registers) and the
worst-offset loop at the end of ``flow/eco.tcl``, and it walks the port
registers again in each pass through ``port_register_offsets``. Taken into
the flow, the buffer and the loop would be one procedure each, shared with
those places.
