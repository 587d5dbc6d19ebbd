Run 32: memory inputs first at global route
===========================================

Run 32 repeated run 30's global-route stage from its tree database with the
hook of commit 3610a9a, which gives memory inputs delay cells of their own
at the pin before the stage's timing repair. It ran at 3 threads from a
worktree of 3610a9a. It is a trial of one stage.

The hook added 146 delay cells at memory inputs, and the stage's repair then
found 2,705 hold endpoints against run 30's 2,752. Setup after the repair
was the same, +25.1 ps with the 25 ps margin and no endpoint under it. The
database holds 15,099 HB cells against 15,059.

The shared cell stayed. ``hold34595`` (HB4xp67) sits where run 30 had
``hold34550``, on the table unit's ``work_max[0]``. With global-route
estimates at FF, the paths through it end at:

::

   u_table_mgr.unit_name[9]$_DFFE_PP_/SI          64.1 (MET)
   u_table_mgr.pointers.macro/wdata_in[34]        72.4 (MET)
   u_table_mgr.excess[0]$_DFFE_PP_/D              72.5 (MET)

The flop drives a scan input directly, and the repair's one cell mends that
input's hold together with the other two, in front of the comparator of the
unit's worst setup path. Memory inputs alone are therefore not enough.
Commit b0b726a takes scan inputs first as well, at the tree stage and at
global route (run 33).
