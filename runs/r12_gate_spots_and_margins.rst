Run 12: gate copies on spots of their own, repair margins, -nofsm
==================================================================

``make signoff`` with the flow of commit 05913cb (RTL 38c0a22) built the
block from an empty build folder to GDS and ran ``signoff run
signoff/hdec.toml`` in full, then the project's own checks. It is the first
layout synthesized with ``-nofsm``. Detailed routing took 30 minutes at 8
threads and 18 GB and ended with no violation.

What changed against run 11, each from a cause found in run 11 or in this
run's own stages:

- The tree builder keys its sinks by location. Two clock-gate copies made by
  ``flow/cts_gates.tcl`` stood on the same spot, and the builder dropped the
  clock of one (run 11's undriven copy; reproduced here at
  ``g_lane[2].u_lane.u_pack.u_out_gate.u_cell_22``). Each copy now takes a
  spot of its own, and ``flow/clock_gate_check.tcl`` stops the flow after
  the split, after the tree and before the final report if any gate's
  clock pin is not driven.
- The tree builder puts clock gates on a tree of their own and by default
  clustered them four to a leaf over up to 333 um, whose leaf wires took
  111 ps at SS. They are now clustered ten within 50 um; of two builds of
  this run's tree, the second, with that setting, needed 758 hold buffers
  after the tree against 1,382.
- Each M7 strap end is lengthened by 0.05 um (``flow/pdn_ends.tcl``), for
  the V7 enclosure that run 11's 41 markers broke.
- The scan inputs keep their hold checks in the flow's constraints, so hold
  repair sees them (run 11: -78.5 ps from ``scan_in[12]``).
- Repair margins: 25 ps of setup, 15 ps of hold, 20% of slew and
  capacitance. Delay cells mend the hold endpoints that repair leaves
  after the tree (447 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup WNS at SS (ps), endpoints, TNS
     - -34.4, 73, -0.76 ns
     - -27.2, 20 of 33,040, -0.12 ns
   * - hold at FF, func (ps), endpoints
     - -10.1, 11
     - -33.0, 9 (the worst into the scan input of ``m_axis_tuser[72]``)
   * - hold in shift mode (ps)
     - -78.5 at SS from ``scan_in[12]``
     - +14.2 at SS; -33.0 at FF on the same path as in func
   * - clock pins over 60 ps of slew at TT
     - 1, 99.7 ps
     - 2, 76.4 ps (ring register ``u_ring.stage_data[0][5]``)
   * - port skew at SS (ps), port registers over 50
     - 64.7, 4
     - 68.3, 132 of 570 (the egress output registers)
   * - pins over 320 ps of slew at SS
     - 175
     - 47, worst 362 ps at a hold buffer driving a scan input
   * - IR drop VDD / VSS
     - not measured
     - 2.35% / 4.49%, both worst at the pointer file
   * - power in the workload
     - not measured
     - 108.2 mW (estimate: memories at their limit powers)
   * - DRC
     - 41 V7.M7.EN.1 markers
     - pass (180 of 900 windows, as the command samples)
   * - rtl, equiv, structure, crossings, gatesim, constrained
     - fail (undriven gate copy; rtl on re-encoded state machines)
     - pass
   * - cells
     - 84,684 synthesized (Yosys)
     - 84,265 synthesized (Yosys), 84,244 by sign-off's count;
       13,968 um2 of logic after routing
   * - utilization, SLVT
     - 
     - 57.85% of the core with macros, 9.83% SLVT cells

::

   fail setup/func/SS: -0.027167 ns, g_lane[2].u_lane.u_emit.offset[2]$_SDFFCE_PP0P_/QN to g_lane[2].u_lane.u_insert.part[12]$_DFF_P_/D; 20 of 33040 endpoints miss
   fail hold/func/FF: -0.032963 ns, g_lane[1].u_lane.u_pack.out_keep[6]$_SDFF_PP1_/QN to m_axis_tuser[72]$_DFF_P_/SI; 9 of 32967 endpoints miss
   fail port_skew/func/SS/core_clk: 0.068251 ns (at most 0.05), m_axis_tuser[8]$_DFF_P_/CLK at 0.4935, mean 0.4253; 132 of 570 port registers over
   fail drop/VSS: 4.491 % (at most 3), 31.4 mV at u_table_mgr.pointers.macro (102.2, 219.792)

The flow's own report after global routing read the egress output
registers 80 ps after the mean arrival, against 54 ps or less with the
placement estimate of the clock wires that the post-tree script sees: the
leaf buffers of the gate tree in that corner hang on 120 um wires from the
level above. The hold misses at FF are scan-input paths into those late
registers. Setup is 27 ps short against a flow that ended with +2.7 ps
after its 25 ps margin at global route, so sign-off's extraction reads the
lane insert paths about 50 ps slower than the global-route estimate.

The ECO stage run on this database (``make eco`` on a copy) repaired setup
and hold in its own timing (hold +5.1 ps, 173 cells changed, 582 nets
routed again), and its detailed route then stopped on a connectivity break
at the output port net ``m_axis_tdata[19]``; it stays outside the chain.

Own checks on the same database: SLVT 9.83%, utilization 57.85% of the
core (34.48% of the rows outside the macros), no M7 shape on a reserved
track, the scan chains flush and no control output is unknown after reset
(``make own-checks``), lookup latency 7 cycles on RTL and block RTL.
The figures rest on the memories' typical-only views and are estimates.
