Run 25: the repaired lanes to global route
==========================================

Run 25 is ``make grt`` of commit bec5c4e at 6 threads, a new layout of the
RTL that holds the repairs made after release 1.1 up to then: the error
drain and the 48-byte byte buffer of the lane, the dispatcher's purge and
resubmit order, and the QPACK index arithmetic. It does not hold the
whole Required Insert Count, the ring reset, the shift-mode constraints or
the ingress input queues and static pipelines, which came later. It judges
whether the lane's wider byte buffer and the new parser arithmetic close at
1.0 GHz on the frozen outline. The run stopped after global route, as
planned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - tree, after its repair (25 ps setup margin)
     - +25.3
     - 0
     - -83.3 before the delay cells at the scan inputs
   * - global route, after its repair (report_grt, slow and fast corners)
     - -92.6
     - -4.37
     - -7.7 at FF

Synthesis gave 88,449 cells and 45,485.7 um² of cells and macros (50.5% of
the core). Global
routing ended with no overflow on any layer (M2 20.9%, M3 24.2%, M6 24.4%
of the tracks), and the design area after the repair was 49,384 um², 55%
of the core. The tree's repair met setup with its 25 ps margin, and the
global-route repair ended at -28.3 ps on ``u_huffman.win[62]``, the engine's
bit-position loop, which has set the critical path since run 3.

The worst path of the report is not that loop. It runs into
``u_xbar.port_entry[1][17]`` through ``hold30621``, an HB4xp67 delay cell
of 252 ps that the hold repair put on a path that has no setup slack to
give::

   hold30621/Y (HB4xp67_ASAP7_75t_R)     800.3
   u_xbar.port_entry[1][17]/D           1408.3   required 1315.7, -92.6

Of the 152 setup misses, the deepest all pass such delay cells. The flow's
report counts 11,462 cells under its hold heading after global route,
against 758 hold buffers in run 12, and the tree's repair found 10,945 hold
endpoints, most of them scan inputs. The cause is not traced: the lane's
byte buffer adds 138 clock gates, and gated and ungated flops alternate
along the chains that the stitch orders by location.

Not run: detailed route, extraction, sign-off and the own checks. The
figures come from the flow's estimates on global routes and are not
sign-off figures. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.
