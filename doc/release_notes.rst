Release Notes
=============

Release 1.1
-----------

Release 1.1 of ``hdec`` is the layout of run 19, built by ``make signoff``
from a clean checkout on the RTL frozen at 38c0a22. The stages up to the
ECO's first round ran from commit fe795db, and the ECO's later rounds, the
final stage and sign-off from a6cca23; the first commit differs from the
second only in those rounds, a test of the own checks, the open items and the
documents. The block is signed off. ``signoff run signoff/hdec.toml
--release`` on the release database gave::

   SIGNOFF PASS hdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the release build, whose clone has no
copy of the locked limits beside it, and ``signoff lock`` passes in the
project's checkout. Every own check passes on the release database (run 19's
record).

The contents and the views are those of release 1.0, written again from the
release database by ``make views`` and read back by ``make check-views``,
which passes (Verification, Hand-off views).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
   * - die, core
     - 371.63 x 249.48 um, 367.308 x 245.16 um
   * - standard cells synthesized, after routing
     - 84,244, 100,367 (14,327 um2)
   * - setup at SS, hold at FF
     - +10.7 ps, +12.1 ps
   * - clock-pin slew at TT
     - 54.1 ps, limit 60
   * - port registers from the mean clock arrival
     - 23.0 ps at SS, 30.7 ps at FF
   * - static IR drop (estimate)
     - 2.58% VDD, 1.77% VSS
   * - power in the workload (estimate)
     - 108.3 mW
   * - sustained decode, Huffman-only decode
     - 6.90 bytes a cycle, 2.11 bytes a cycle
   * - lookup latency at the farthest bank
     - 7 cycles, limit 10

Changes from release 1.0: the ECO runs in three rounds. The second mends
setup by SLVT swaps, clock-pin slew by buffers beside far registers and SLVT
clock gates, and Liberty slew by stronger repeaters, and routes only the nets
it changes. The third adds delay cells where the second one's routes moved
hold, and routes only signal nets. The RTL is unchanged.

Open items: the scan check covers shift only, and the lookup probe measures
one lookup in flight in a simulation without delays. The Liberty views rest
on the memories' typical-only models and are estimates. The release does not
contain timing views characterized against real memory models or an ATPG
pattern set.

Release 1.0
-----------

Release 1.0 of ``hdec`` is the layout of run 15, built by ``make signoff``
from a clean checkout of commit 59ba444 on the RTL frozen at 38c0a22. The
stages up to detailed routing ran from commit 586ab2f, which differs from
59ba444 only in the ECO stage and the documents. The block is not signed off:
the sign-off verdict is FAIL with setup, hold, clock-pin slew and Liberty
slew open (see Open items). ``signoff run signoff/hdec.toml --release`` on
the release database gave::

   SIGNOFF FAIL hdec (not signed off): 25 passed; failed: slack, clocks, electrical

Contents
~~~~~~~~

The release contains the RTL, the testbench and its command files, the
reference model, the constraints by mode, the flow, the sign-off
configuration and the documents of this repository. ``make signoff``
rebuilds the layout, and ``make views`` writes the hand-off views of the
routed database into ``build/hdec/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``hdec.gds``
   * - abstract, M1 to M6 covered, M7 open along every reserved track
     - ``hdec.lef``
   * - timing at the slow and the fast corner, each written alone
     - ``hdec_slow.lib``, ``hdec_fast.lib``
   * - netlist and parasitics
     - ``hdec.v``, ``hdec.spef``
   * - constraints with the port budgets resolved on the routed tree
     - ``hdec_func.sdc``, ``hdec_shift.sdc``

``make check-views`` reads every view back: OpenROAD reads the LEF with the
kit's technology LEF and both Liberty files, OpenSTA times the netlist with
the SPEF and each mode's SDC at each corner, and KLayout reads the GDS. The
views are built, not committed. The Liberty views rest on the memories'
typical-only models and are estimates.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
   * - die, core
     - 371.63 x 249.48 um, 367.308 x 245.16 um
   * - standard cells synthesized, after routing
     - 84,244, 100,294 (14,322 um2)
   * - setup at SS, hold at FF
     - -8.2 ps (2 endpoints), -9.5 ps (11 endpoints)
   * - port registers from the mean clock arrival
     - 22.2 ps at SS, 30.2 ps at FF
   * - static IR drop (estimate)
     - 2.58% VDD, 1.77% VSS
   * - power in the workload (estimate)
     - 108.2 mW
   * - sustained decode, Huffman-only decode
     - 6.90 bytes a cycle, 2.11 bytes a cycle
   * - lookup latency at the farthest bank
     - 7 cycles, limit 10

Open items
~~~~~~~~~~

- Setup misses by 8.2 ps at 2 endpoints and hold at FF by 9.5 ps at 11
  endpoints. The ECO stage routes every signal net again after its repair,
  and that moves its figures by 10 to 20 ps.
- Five clock pins reach 83.9 ps of slew at TT against 60, on registers that
  the tree builder left on a wide upper-level net.
- Twenty-one pins exceed the Liberty slew of 320 ps at SS, the worst 451 ps.
- The scan check covers shift only, and the lookup probe measures one lookup
  in flight in a simulation without delays.

The release does not contain a signed-off layout, timing views characterized
against real memory models, or an ATPG pattern set.
