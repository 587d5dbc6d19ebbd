Run 27: clean build of the repaired RTL, stopped at global route
================================================================

Run 27 was ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a clean
clone of commit 040d222 beside the checkout, with an empty build folder. It
was meant as the first full layout of the repaired RTL.

Its tree database, ``4_cts.odb``, is byte for byte that of run 26, which
built commit cef51cc at 7 threads (MD5 d9b31c70...; the two commits differ
only in one RTL comment). The repairs after the tree and after global route
found the same endpoints as in run 26:

::

   [INFO RSZ-0046] Found 13410 endpoints with hold violations.   (tree)
   [INFO RSZ-0032] Inserted 131 hold buffers.
   [INFO RSZ-0094] Found 1745 endpoints with setup violations.   (global route)
   [INFO RSZ-0046] Found 2592 endpoints with hold violations.

The run was stopped one hour in, during the hold repair at global route.
Commit 0114a6f had by then changed the RTL (a parked section is released by
a job of 64 inserts or more), so this layout would no longer be of the
branch's RTL, and run 28 was already carrying run 26's identical database
through detailed routing.

Not run: detailed route, the ECO, sign-off and the own checks.
