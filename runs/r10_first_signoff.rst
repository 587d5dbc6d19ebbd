Run 10: first complete pass from a clean build
==============================================

``make signoff`` with commit 30d4b11 (RTL 38c0a22) built the block from an
empty build folder through synthesis, the tree, global and detailed
routing, fill, the final report and GDS, then ran ``signoff run
signoff/hdec.toml`` in full and the project's own checks. Detailed routing
took 23 minutes at 7 threads and 17 GB and ended with no violation. The
makefile of that commit had no ECO stage yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc, lvs, antenna (no rules on ASAP7), grid, macros, placement
     - pass
   * - equiv, structure, crossings (8 of 8), gatesim, bench, coverage, size
     - pass
   * - sdc, constrained, exceptions, corners, parasitics, power
     - pass; 107.5 mW in the workload
   * - setup at SS, func
     - -34.0 ps, 96 of 32,389 endpoints, the worst into a packer byte gate's
       enable
   * - hold at FF, func
     - -17.5 ps, 75 endpoints
   * - hold in shift mode
     - -47.9 ps at SS, from ``scan_in[4]`` to the first flop of its chain
   * - clock-pin slew at TT
     - 270 ps against 60, 1,608 of 15,179 pins
   * - port skew at SS
     - 65 ps against 50, 44 of 570 port registers
   * - max slew at SS (Liberty)
     - 174 pins over 320 ps
   * - IR drop VDD / VSS
     - 15.7% / 18.4%, worst at the pointer file
   * - rtl
     - 315 registers differ, 354 undecided, 3,026 RTL registers unmatched
   * - record
     - no runs/signoff.csv yet

Own checks on the same database: SLVT, utilization and the reserved M7
tracks pass, all 16 chains flush (993 flops in each core chain, 312 in the
ring chain), no control output is unknown after reset, and the lookup
latency is 7 cycles at every bank on RTL, on the block RTL and on the
routed netlist.

::

   fail slew/func/TT: 270.3 ps (at most 60), g_lane[1].u_lane.u_pack.h_data[0]$_DFF_P_/CLK; 1608 of 15179 pins over
   fail drop/VSS: 18.391 % (at most 3), 129 mV at u_table_mgr.pointers.macro (102.2, 219.792)

The clock slew came from gate copies whose registers spread over up to
168 um (half-perimeter); 234 of 814 copies spanned more than 40 um. The
drop came from the grid above M6: the minimum-width M7 straps, one every
10.75 um, carried the current between M6 and M8 along up to 11 um of their
length, and the 15 feed points stood 86 um apart. Both are changed in
e358e8f (gates split by span, M8 over M6 with dense M7 and macro straps,
a bump array per rail at 43.2 um), which run 11 builds. The rtl check
fails on registers behind clock gates and on registers whose partners it
did not find, while equiv (final against synthesized netlist) and gate
simulation pass; its cause is not yet found. The figures rest on the
memories' typical-only views and are estimates.

This run's placement was also kept as a picture coloured by unit, which
charged 78,699 cells to unnamed logic because it went by netlist names. The
picture has been dropped, and the Size table of the specification gives the
cells of each unit as ``scripts/cells_by_unit.py`` attributes them.
``hdec_routed.png`` shows the GDS of the latest run with the signal metals M2
to M7.
