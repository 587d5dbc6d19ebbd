Run 29: the ECO's first round again, port balance after the repairs
===================================================================

Run 29 repeated the ECO's first round on run 28's routed database (RTL of
cef51cc) with the round of commit 96c21be: the port-register balance after
the setup, hold and slew repairs, routed parasitics read for each corner,
and slew repair with placement estimates for new nets. It ran at 4 threads
from a worktree of ec7df80 with ``flow/eco.tcl`` of 96c21be. It is a trial
of the round, not a release run.

The round started from the sign-off's own figures, where run 28's round had
read -34.0 ps of hold with one read of the parasitics:

::

   tns max -218.7
   wns max -41.2
   worst slack min -30.2

Its repairs, all on extracted wires with no changed clock net:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 28
     - Run 29
   * - setup repair
     - 176 endpoints under the margin, after the port balance
     - 93 endpoints, 59 cells resized, 4 pin swaps
   * - hold repair
     - 4,570 endpoints, worst -108.2 ps
     - 3,798 endpoints within the 20 ps margin, worst -30.2 ps
   * - slew repair
     - 115 violations
     - 118 violations, 77 buffers in 85 nets
   * - after the repairs (estimate)
     - hold +20.0 ps, setup -18.0 ps
     - hold +20.0 ps, setup +0.7 ps
   * - port balance
     - before the repairs: two leaves retapped, 30 registers delayed
     - after them: the same two leaves and 30 registers
   * - cells changed, nets routed again
     - 10,103 and 19,819
     - 8,525 and 16,813

The first attempt of the round stopped in slew repair with RSZ-0074
("Failed to build tree from global routes for pin rebuffer33563/Y"):
repair_timing had set the routed parasitics source, under which
repair_design buffers along global routes that the setup repair's new nets
lack. Commit 96c21be sets placement as the source before it.

The detailed route of every signal net went to 41,111, 5,210, 3,924, 210,
103 and 97 violations in its first six iterations, the late ones M6 spacing
and shorts as in run 28 (the database keeps the pointer file's dense grid).
During the seventh iteration the kernel stopped the process for lack of
memory (22.8 GB resident), while run 30's detailed route (18.6 GB) and CI
ran beside it. No extraction after the round exists, so whether the round
keeps setup near 0 once routed is not known. One detailed route at a time
fits the machine's 47 GB.
