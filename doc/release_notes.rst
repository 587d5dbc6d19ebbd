Release Notes
=============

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
