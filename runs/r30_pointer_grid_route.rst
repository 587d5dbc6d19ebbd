Run 30: the pointer file's sparser grid through detailed route
==============================================================

Run 30 built commit ec7df80 (repaired RTL with the purge start of
c17f65c, the pointer file's M6 pairs every 2.16 um, ECO of c9c8792) from an
empty build folder with ``make route`` at 6 threads, beside other runs, in
2.5 hours. The ECO and sign-off then ran on its routed database from a
worktree of a later commit (below), so it is a trial, not a release run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26 / 28 (grid every 1.08 um)
     - Run 30
   * - after the tree, placement estimates
     - setup -1.8 ps, hold -5.4 ps
     - setup 0.0 ps, hold -14.4 ps
   * - global route, before repair
     - 1,745 endpoints, -165.9 ps with the 25 ps margin
     - 1,233 endpoints, -178.7 ps, worst at the pointer file's
       ``wdata_in[41]``
   * - global route, after repair
     - -8.8 ps, 38 endpoints
     - +25.1 ps with the margin, no endpoint; 2,242 s of repair
   * - detailed route
     - 9,352 s, 64 iterations, 0 violations
     - 3,725 s, 9 iterations, 0 violations
   * - routed, extracted (the ECO's first report)
     - setup -41.2 ps, TNS -0.219 ns, hold -30.2 ps at FF
     - setup -8.4 ps, TNS -0.030 ns, hold -34.9 ps

Detailed routing went 40,551, 5,199, 3,576, 71, 13, 23, 10, 10 and 0
violations, where run 28's late iterations had fought M6 spacing and shorts
over the pointer file until the 64th. The M6 tracks over the file are the
only horizontal ones there, since the file blocks M1 to M4.

The global-route repair put a delay cell (``hold34550``, HB4xp67) on the
table unit's ``work_max[0]``, whose loads lead both to the unit's
comparator of the worst setup path and, three levels on, to the pointer
file's ``wdata_in[34]``, whose hold the cell serves. Run 28 has the same
cell (``hold33942``, 236 ps at SS) on its worst path. Commit 3610a9a gives
memory inputs delay cells of their own at the pin ahead of that repair.
