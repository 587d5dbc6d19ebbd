Run 19: clean build, SIGNOFF PASS
=================================

A clean clone of commit fe795db built an empty build folder with
``make eco`` at 8 threads. Every stage up to the ECO's first round ran at
fe795db; the clone moved to a92f155 during the first round, whose inputs that
commit does not change. The old recipe's second round then stopped at once,
since the new round script needs ``HDEC_TOUCH_STEP``, and
``make signoff SIGNOFF_ARGS=--record`` continued in the same build at a6cca23
from the second round's extraction. The databases are byte for byte those of
the earlier runs (SHA-256):

.. list-table::
   :header-rows: 1

   * - Database
     - Run 19
     - Same as
   * - ``5_3_routed.odb``
     - 5089521558...
     - runs 15 and 17
   * - ``5_4_eco.odb``, first round
     - b875d71eb1...
     - runs 15 and 17
   * - ``5_6_hold.odb``, third round
     - e113989ca5...
     - run 18
   * - ``6_final.odb``
     - 2427173f08...
     - run 18

The recorded run::

   SIGNOFF PASS hdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's checkout, where the
locked limits are not at hand. ``signoff lock`` in the project's checkout
passes. Record is not applicable because this run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
   * - setup WNS at SS (ps)
     - +10.9
     - +10.7
   * - hold at FF / TT / SS (ps)
     - -0.5 / +12.5 / +33.9
     - +12.1 / +25.0 / +33.6
   * - worst clock-pin slew at TT (ps)
     - 71.0, 2 pins over 60
     - 54.1 (``g_lane[0]`` pack ``out_data[59]``), none of 15,096 over
   * - port registers from the mean, SS / FF (ps)
     - 23.1 / 30.7
     - 23.0 / 30.7 (28.8 at TT), none of 570 over
   * - worst Liberty slew at SS (ps)
     - 300.1
     - 300.1, none over 320
   * - IR drop VDD / VSS (estimate)
     - 2.58% / 1.77%
     - 2.58% / 1.77%
   * - power in the workload (estimate)
     - 108.3 mW
     - 108.3 mW
   * - routing, DRC, LVS
     - pass
     - pass
   * - cells after routing (check_vt), SLVT share
     - 100,362, 9.71%
     - 100,367, 9.71%

Own checks, all pass: SLVT 9.71%, utilization 54.61% of the core with
macros, no M7 shape on any of the 1,925 reserved tracks, 16 chains flush
(312 to 986 flops), the reset check in three scenarios, lookup latency 7
cycles at every bank on RTL and on the routed netlist (bank 7 the farthest,
278.7 um from lane 2). The check tests pass, 15 layout cases (the bus plan's
two among them) and 10 gate cases. Figures that involve the memories rest on
their typical-only views and are estimates.

Not closed by this run: the scan check covers shift only, and the lookup
probe measures one lookup in flight without delays. Equivalence notes that
82 of 46,970 compare points, at memory write-data inputs, rest on 20,000
random cycles and not on a proof; sign-off passes the check with that note.

After the recorded run, ``signoff run signoff/hdec.toml --release`` on the
same build gave ``SIGNOFF PASS hdec: 28 passed``, the record check among
them, and ``make views`` with ``make check-views`` wrote and read back the
hand-off views (release 1.1). Read back, they time at +10.72 ps of setup at
SS and +12.06 ps of hold at FF in the functional mode.
