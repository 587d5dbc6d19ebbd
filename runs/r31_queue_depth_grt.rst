Run 31: queues of seven beats to global route
=============================================

Run 31 built commit f07b882 (input queues of seven beats, the dispatcher's
repaired lane search, the memory-first cells of the tree stage, the ECO
fixes) from an empty build folder at 5 threads, beside other runs, and was
stopped once global route had ended, to leave memory for one detailed route
at a time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 30 (five beats)
     - Run 31 (seven beats)
   * - after the tree, placement estimates
     - setup 0.0 ps, hold -14.4 ps
     - setup -4.3 ps, hold -1.9 ps; 658 delay cells at memory inputs first
   * - global route, before repair
     - 1,233 endpoints, -178.7 ps
     - 1,210 endpoints, -237.0 ps at lane 1's ``u_huffman.vbase[2]``
   * - global route, after repair
     - +25.1 ps with the margin; hold repaired
     - +25.0 ps with the margin; hold -22.3 ps left at lane 2's
       ``u_huffman.o_end[0][0]`` (RSZ-0064)
   * - repair time at global route
     - 2,242 s
     - 3,338 s (1,580 cells resized, 476 buffers)
   * - synthesis, cells and macros
     - 46,591.0 um2 (commit 82a66c6)
     - 46,976.2 um2 (commit d96b96f)

The worst endpoints before repair moved from the table unit to the lanes'
Huffman engines, whose logic the deeper queues do not touch. Whether that
is the queues' effect on placement or a spread between runs has not been
traced.
