Run 20: clean rebuild of release 1.1
====================================

A clean clone of commit b1791a3 beside the project's checkout built an empty
build folder with one uninterrupted ``make signoff THREADS=8``, from 20:43 to
00:13 for the layout and to 00:48 for the sign-off command, while other runs
shared the machine. It is the database on which the correction write-back
ECO of release 1.2 is developed, and it checks that release 1.1 still
rebuilds exactly. Every database equals that of run 19 (SHA-256):

.. list-table::
   :header-rows: 1

   * - Database
     - Run 20
     - Run 19
   * - ``5_3_routed.odb``
     - 5089521558...
     - the same
   * - ``5_4_eco.odb``, first round
     - b875d71eb1...
     - the same
   * - ``5_6_hold.odb``, third round
     - e113989ca5...
     - the same
   * - ``6_final.odb``
     - 2427173f08...
     - the same

The verdict, with the lock check passing in this clone::

   SIGNOFF PASS hdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 19's: setup +10.7 ps at SS, hold +12.1 ps at FF,
+25.0 ps at TT and +33.6 ps at SS, clock-pin slew 54.1 ps at TT, IR drop
2.58% of VDD (estimate), power 108.3 mW (estimate), 84,244 synthesized
cells. The record check passes against ``runs/signoff.csv``.

Sign-off's ``port_skew_ns`` figure reads 31.7 ps. It is the largest item of
the clocks check over every mode, corner and clock: the ring-clock port
registers in the shift mode at SS, whose limit is 500 ps. The core-clock
port registers in the functional mode read 23.0 ps at SS, 28.8 ps at TT and
30.7 ps at FF against 50 ps, the figures that the README gives.

The own checks pass on the same build: SLVT share 9.71%, utilization
54.61% of the core with macros, no M7 shape on a reserved track, 16 chains
flush (312 to 986 flops), the reset check in three scenarios, and lookup
latency 7 cycles at every bank on RTL and on the routed netlist (bank 7 the
farthest, 278.7 um from lane 2). The check tests pass, 15 layout cases and
10 gate cases. ``signoff run --release`` and the views were not run again
on this build, since its databases are those of release 1.1.
