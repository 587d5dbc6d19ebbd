Run 26: the repaired RTL with its input queues to global route
==============================================================

Run 26 is ``make grt`` of commit cef51cc at 7 threads: the whole repaired
RTL, with the ingress input queues of five beats, the static tables'
pipelines, the shorter table commit and the job overlap in the lanes, and
the shift-mode constraints. It judges whether that RTL closes at 1.0 GHz on
the fixed outline before a full layout run. The run stopped after global
route, as planned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - tree, after its repair (25 ps setup margin)
     - +25.0
     - 0
     - -73.3 after the repair, 13,410 endpoints before it, mostly scan
       inputs; then 562 delay cells
   * - global route, after its repair (report_grt, slow and fast corners)
     - -21.2, 39 endpoints
     - -0.217
     - -29.2 at FF, 10 endpoints

Synthesis gave 94,530 cells and 46,565.1 um² of cells and macros, 51.7% of
the core (the open starting-utilization miss). Global routing ended with no
overflow (M2 23.7%, M3 27.0%, M6 27.1% of the tracks, against 20.9%, 24.2%
and 24.4% in run 25). The setup repair after global route ended at -8.8 ps, before the hold repair,
on a packer clock-gate enable of lane 0 (``u_pack.u_op_gate``), against
-28.3 ps on the Huffman engine's loop in run 25. The new paths of the input
queues, the static pipelines and the table unit do not appear among the
worst endpoints of that repair.

The worst setup path of the report ends at a clock-gate enable
(``_163747_/ENA``, 1,284.2 ps against 1,262.9 required), and the worst hold
at ``u_table_mgr.pointers.macro/wdata_in[35]``, a write-data pin of the
pointer register file, where the hold repair stopped with RSZ-0064. The
report counts 14,934 cells under its hold heading (11,462 in run 25), and
the design area after the repair is 51,263 um², 57% of the core. The hold
cells are the first thing to trace before a full run.

Not run: detailed route, extraction, sign-off and the own checks. These are the flow's
estimates on global routes, not sign-off figures, and figures that involve
the SRAM macros rest on their typical-only views and are estimates.
