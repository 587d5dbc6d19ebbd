Run 15: release 1.0
===================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone with an empty
build folder. The clone was of commit 586ab2f, and its build ran through
detailed routing to a database with the same checksum as run 14's. The ECO
of 586ab2f was stopped in that build before it wrote its database, the
clone moved to commit 59ba444, which changes only the ECO (it writes its
database before its last extraction, with repair margins of 20 ps) and the
specification's text, and ``make signoff`` continued from the ECO. No stage
before the ECO reads a file that 59ba444 changes. The sign-off command ran
on the result in full and recorded ``runs/signoff.csv``, and then
``signoff run signoff/hdec.toml --release`` ran on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - setup WNS at SS (ps), endpoints
     - -4.1, 2
     - -8.2, 2 (``g_lane[1].u_lane.u_parser.state[2]`` to a dynamic-queue
       clock-gate enable)
   * - hold at FF (ps), endpoints
     - -11.2, 20
     - -9.5, 11 (``u_xbar.bk_lane[13]`` to ``g_bank[2].u_bank.read_lane[0]``,
       scan input)
   * - hold at TT (ps)
     - -1.1
     - met
   * - port skew at SS / FF (ps)
     - 11.9 / 19.9
     - 22.2 / 30.2, none of 570 over
   * - clock pins over 60 ps of slew at TT
     - 5, 83.6 ps
     - 5, 83.9 ps
   * - pins over 320 ps of slew at SS
     - 7, 385 ps
     - 21, 451 ps
   * - IR drop VDD / VSS
     - 2.58% / 1.80%
     - 2.58% / 1.77%
   * - routing, DRC, LVS
     - fail (patches lost)
     - pass
   * - hold buffers added by the ECO
     - 15 and 5
     - 990 and 12
   * - cells after routing, cell area
     - 96,184, 13,903 um2
     - 100,294, 14,322 um2

Verdict of the recorded run::

   SIGNOFF FAIL hdec (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical

The IR check failed only because the clone's open items still held the IR
row of run 12, under which nothing failed any more; the row was removed in
commit 800e358. The ``--release`` run on the same database read that
commit's open items, and under the release bars nothing may be open::

   SIGNOFF FAIL hdec (not signed off): 25 passed; failed: slack, clocks, electrical

``make views`` and ``make check-views`` on the same database passed: the
LEF leaves all 1,925 reserved M7 tracks open, every delay arc of the fast
Liberty view is faster than the slow one (0.603 at the median), and OpenSTA
on the netlist, SPEF and SDC read -8.23 ps of setup at slow and -9.54 ps of
hold at fast in func, as sign-off did. In shift it read +5.8 ps of hold at
fast where sign-off reads -9.5 ps; that difference was not traced.

The ECO read -9.6 ps of setup and -5.9 ps of hold on the extracted wires of
the main route, as in run 14. With margins of 20 ps it added 990 hold
buffers and ended its own repair at +4.8 ps of setup and +20.0 ps of hold
with the new nets unrouted. Routed again, every net read -8.2 and -12.9 ps,
and sign-off -8.2 and -9.5 ps. The larger margins therefore bought nothing:
the loss comes from routing every net again, clock nets included, and not
from the margin. A second round that routes only the changed nets stopped
on run 14's ECO database in its slew repair (RSZ-0074, a global route that
reaches 1 of 36 pins) and is not in the flow.

Own checks on the same database, all pass: SLVT 9.62%, utilization 54.61%
of the core with macros, no M7 shape on any of the 1,925 reserved tracks,
16 chains flush (15,096 flops, 312 to 986 a chain), no control output
unknown in or after a joint reset, a core reset alone or a ring reset alone,
lookup latency 7 cycles at every bank through the top on RTL and on the
routed netlist, bank 7 the farthest at 278.7 um from lane 2. The check
tests pass (13 layout cases, 10 gate cases). The figures rest on the
memories' typical-only views and are estimates.
