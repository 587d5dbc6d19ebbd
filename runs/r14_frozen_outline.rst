Run 14: frozen outline, pointer-file grid, ECO on the routed database
=====================================================================

``make signoff`` built the block on the frozen outline (core 367.308 x
245.16 um, die 371.63 x 249.48 um) into ``build/hdec14`` from run 12's
synthesis, which the frozen RTL reproduces byte for byte, and ran
``signoff run signoff/hdec.toml`` in full. The flow files were those of
commit 586ab2f: a clean clone of that commit (run 15) routed to a database
with the same checksum. The ECO stage was in the chain for the first time.
Detailed routing took 37 minutes at 8 threads and 18 GB and ended with no
violation, and the ECO's second detailed route another 35 minutes.

What changed against run 12, each from a cause found in run 12:

- The pointer file is 16.8 um tall, so the core's M6 straps (a pair every
  10.8 um) cross it once for one rail and twice for the other. A drop
  analysis of the macros alone, with sign-off's resistances and powers on
  the floorplan, reproduced run 12 (4.40% VSS against sign-off's 4.49%)
  and on the new floorplan moved the miss to VDD (4.35%). The pointer file
  now has a grid of its own, M5 every 0.54 um and an M6 pair every 1.08 um,
  which took the estimate to 2.52% VDD. Extra M8 straps over it were tried
  and cut the core's M8 straps (17% VDD), so they were left out.
- The feed points follow the bump plan on the new die, written by
  ``scripts/power_sources.py``.
- The ECO times the routed design with the cut resistances that sign-off's
  extraction sets, and on run 12's database read -27.2 ps of setup and
  -26.7 ps of hold, where sign-off read -27.2 and -33.0.
- The egress output registers were late because their leaf buffers hang on
  long wires from the level above. The ECO now feeds a leaf buffer whose
  port registers are late on average from an ancestor net, chosen by the
  extracted arrivals. On run 12's database it chose the four leaves of the
  132 late registers; on this run's it moved one leaf, whose egress
  registers in a pair channel were 85.8 ps late, with -7.4 ps expected.
- Routing only the changed nets had stopped in run 12 with 3.4 million
  markers, so the ECO routes every signal net again on its guides.
- The slew repair after the hold buffers had taken run 12's ECO from
  +5.1 ps to -34.8 ps of hold, so hold is repaired once more after it.
- Slew is repaired after the delay cells of the tree stage too, and ring
  clock leaf drivers of nets over 60 um become BUFx24 (none was over 60 um
  in this tree). A ring tree built first on its own, with clusters of 8
  within 20 um, was tried on run 12's placement and rejected: the worst ring
  clock pin read 192 ps at SS on the placement estimate, against 79 ps for
  run 12's tree, and the BUFx24 rule brought run 12's worst to 68 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - setup WNS at SS (ps), endpoints
     - -27.2, 20 of 33,040
     - -4.1, 2 of 33,066
   * - hold at FF (ps), endpoints
     - -33.0, 9
     - -11.2, 20 (``u_xbar.port_bank[1][5]`` to ``priority_mask[5][1]``)
   * - hold at TT (ps)
     - -7.7
     - -1.1, 1
   * - port skew at SS (ps)
     - 68.3, 132 of 570 over
     - 11.9, none over (19.9 at FF)
   * - clock pins over 60 ps of slew at TT
     - 2, 76.4 ps
     - 5, 83.6 ps (``u_xbar.ret_valid[1]``)
   * - pins over 320 ps of slew at SS
     - 47
     - 7, worst 385 ps
   * - IR drop VDD / VSS
     - 2.35% / 4.49%
     - 2.58% / 1.80%
   * - routing and DRC
     - pass
     - fail, see below
   * - LVS
     - pass
     - fail, 10 shapes of the database missing from the GDS
   * - cells after routing, logic area
     - 96,910, 13,968 um2
     - 96,184, 13,903 um2
   * - utilization of the core with macros
     - 57.85%
     - 54.14%

Lines from the sign-off run::

   fail setup/func/SS: -0.004073 ns (at least 0), g_lane[1].u_lane.u_bytes.parse_byte[5]$_DFF_P_/QN to g_lane[1].u_lane.u_lookup.u_dyn_queue.g_entry[0].u_gate.u_cell/ENA; 2 of 33066 endpoints miss
   fail hold/func/FF: -0.0112 ns (at least 0), u_xbar.port_bank[1][5]$_SDFFCE_PN0P_/QN to u_xbar.priority_mask[5][1]$_SDFFCE_PN0P_/D; 20 of 32993 endpoints miss
   port_skew/func/SS/core_clk pass 0.011927 ns (at most 0.05), u_ingress.head_beat[165]$_DFFE_PP_/CLK at 0.3978, mean 0.3859; 0 of 570 port registers over
   fail slew/func/TT: 83.638 ps (at most 60), u_xbar.ret_valid[1]$_SDFF_PP0_/CLK; 5 of 15096 pins over
   fail rules/Min_Area/M2: 33712 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 40240 of 'enclosure of V1 by M2 on one side : 5nm'

The ECO's own detailed route ended with no violation, but the ECO then
extracted parasitics for its report before writing the database, and the
extraction drops the router's patches. Without them the layout broke
thousands of minimum-area, corner-spacing and enclosure rules, and ten
shapes of the database were missing from the GDS. The ECO now writes the
database first (commit 59ba444). On the extracted wires the ECO read -9.6 ps
of setup and -5.9 ps of hold before its repair, +15.8 and +6.4 ps after it
with the new nets unrouted, and -4.1 and -13.8 ps once every net was routed
again, which sign-off confirmed. Its repair margins are now 20 ps.

The clock pins over the slew limit are registers that the tree builder
left on a level-four net 205 um wide (``clknet_4_10_0_core_clk_regs``,
12 sinks), not on a leaf; that is open.

Own checks on the same database: SLVT 10.03%, utilization 54.14% of the
core with macros, no M7 shape on any of the 1,925 reserved tracks. The
figures rest on the memories' typical-only views and are estimates.
