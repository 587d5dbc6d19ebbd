Run 33: memory and scan inputs first, from placement
====================================================

Run 33 rebuilt run 30's tree and global-route stages from its placed
database (RTL of ec7df80) with the flow of commit b0b726a: at both stages,
memory inputs and scan inputs under the hold margin first get delay cells
of their own at the pin, and repair_timing then mends the rest. It ran at 3
threads, beside other runs. It is a trial of two stages.

.. list-table::
   :header-rows: 1

   * - Point
     - Run 30
     - Run 33
   * - tree stage: delay cells at the pin, before repair
     - 369 after repair, for endpoints it left
     - 15,289 at memory and scan inputs; repair then found 1,260 hold
       endpoints against 13,009
   * - after the tree, placement estimates
     - setup 0.0 ps, hold -14.4 ps
     - setup 0.0 ps, hold +0.7 ps
   * - HB cells after the tree, their area
     - 13,126, 1,319.6 um²
     - 16,984, 1,185.8 um²
   * - global route: delay cells at the pin, before repair
     - none
     - 2,412
   * - global route, setup before repair
     - -178.7 ps, 1,233 endpoints
     - -136.4 ps, 1,311 endpoints, worst at the pointer file's
       ``wdata_in[45]``
   * - global route, setup after repair (25 ps margin)
     - +25.1 ps, no endpoint under the margin
     - +24.2 ps, 3 endpoints under the margin
   * - global route, hold endpoints that repair found
     - 2,752
     - 863

More cells, most of them HB1xp67 at single scan inputs, take less area than
the HB4xp67 that repair shared, and the setup of the global routes before
their repair is 42 ps better with the same placement. The hold repair at
global route had not ended, and detailed route and the ECO had not run,
when this record was written.
