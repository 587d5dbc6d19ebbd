Design Review
=============

The plan was reviewed against the requirements before design work started.
Every finding below has a failing case, and every fix is part of the
specification. The run that covers a finding is a bench run of Verification
or one of the project's own checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A block's last insert still waits for a busy bank when the next block
       of the same connection starts on another lane and reads that entry
       first. The old word has a valid check code, so wrong bytes leave
       without an error.
     - high
     - The table manager counts each connection's insert writes not yet
       granted, and a job closes only at zero.
     - ``order``, messages model
   * - R2
     - One name or value per egress beat carries only 7.5 bytes a cycle on
       short request fields, below the 8 needed.
     - high
     - A beat packs consecutive names and values of one job, marked by
       per-byte end masks.
     - ``workload``
   * - R3
     - With a prefix cycle per string and one lookup at a time, a lane
       reaches only about 1.7 bytes a cycle on typical Huffman strings.
     - high
     - The parser runs ahead, strings reach the engine back to back, and a
       lane keeps two lookups in flight. The cycles per field are stated.
       Sharing a cycle across a string boundary was given up to save area,
       since the workload meets its figure without it.
     - ``huffman``, ``workload``
   * - R4
     - With bank = *c*\[2:0\], half of all sets of four connections put two
       inserting lanes on one bank and halve the throughput.
     - high
     - Every connection's words are striped over all eight banks, bank
       (*w* + *c*) mod 8.
     - ``shared_bank``
   * - R5
     - Four HPACK connections keep only four lanes busy, so five or six lanes
       miss their target on HPACK traffic.
     - medium
     - The lane bound is stated, and the workload mixes HPACK and QPACK with
       several streams.
     - ``workload``
   * - R6
     - If a full blocked store stopped ingress, the encoder data that would
       release it would queue behind the waiting section and stop the slice.
     - high
     - The store never stops ingress. A section that does not fit is
       returned with the resubmit mark, and too many blocked streams is a
       connection error.
     - ``blocked``
   * - R7
     - An encoder instruction split over two chunks loses its first half,
       because the next chunk can run on another lane.
     - high
     - The host cuts the encoder stream at instruction boundaries, and a
       chunk that ends inside an instruction is an error.
     - ``malformed``
   * - R8
     - A header section and its trailers run on two lanes, and the shorter
       trailers leave first.
     - medium
     - Sections of one connection and stream leave in arrival order.
     - ``blocked``
   * - R9
     - A block offered in the first cycle after a core reset reads a stale
       pointer row, and a static reference at boot reads an unloaded table.
     - high
     - Ingress stays closed until the pointer sweep is done and decode is
       enabled, and static writes are refused while decode is enabled.
     - ``core_reset``, ``static_load``
   * - R10
     - A connection closed with a parked section and reopened for a new peer
       replays the old section against the new table.
     - high
     - A close purges the parked sections with a record each, and a reopen
       waits for the purge.
     - ``close``
   * - R11
     - An inferred clock gate keeps an egress register held by
       ``m_axis_tready`` from resetting, and inferred gates with SE tied low
       stop shifting.
     - high
     - Every gate enable includes the synchronized reset, and every SE pin is
       driven by ``scan_en``.
     - ``core_reset``, scan-shift simulation and equivalence check of
       run 19
   * - R12
     - The pointer row needed 48 bits for 46. Without the in-band maximum, a
       size update to 64 followed by two 40-byte inserts keeps an entry that
       the encoder has evicted.
     - medium
     - The row keeps the in-band maximum, and the write pointer follows from
       the newest descriptor.
     - ``malformed``
   * - R13
     - The lookup count left out the pointer read, and its mid-block
       stations were not needed.
     - medium
     - Connection state is held in flops during a job, the path has 7
       stages, and a station is added only where placed timing needs one.
     - lookup latency through the top, RTL and routed netlist of run 19
       (bank 7, the farthest by wire, 7 cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A connection that ends normally, or a stream that the peer cancels,
       leaves its table and its parked sections behind, and nothing can
       clear them short of an error.
     - high
     - The initialize and cancel commands (kind 3).
     - ``close``
   * - S2
     - At a capacity of 1536, 2 x MaxEntries is 96, which does not divide
       256. Once the insert count passes 256, the 8-bit count gives the wrong
       residue and a section's Required Insert Count is decoded wrongly.
     - high
     - The pointer row keeps the insert count modulo 2 x MaxEntries in 7
       bits.
     - ``malformed``
   * - S3
     - A header section returned for resubmission is overtaken by its
       trailers, which were not blocked, and it can wait forever for
       encoder data that never comes.
     - high
     - The resubmit state returns every later section of the connection
       until the resume command.
     - ``blocked``
   * - S4
     - The egress masks cannot mark an empty name or value, or say which
       field of a beat is never-indexed.
     - medium
     - Such a field line takes beats of its own with ``empty_name``,
       ``empty_value`` and ``never_indexed``.
     - ``order``
   * - S5
     - Two requests of one lane to two banks, one of them contended, can
       be granted in one cycle and put two words into the lane's return
       register.
     - high
     - Arbitration at the lane's request port, which holds a request until
       it is granted, so returns stay in order and one a cycle.
     - ``shared_bank``, pipeline model
   * - S6
     - The two TREADY ports had no timing budget.
     - medium
     - ``m_axis_tready`` is constrained as an input at 450 ps and
       ``s_axis_tready`` as an output at 500 ps, and both are registered at
       the boundary.
     - ``order`` (egress back-pressure), the port budgets of the
       specification's limits, timed by sign-off on run 19

Model findings
--------------

The Murphi models exposed these faults in the rules before the RTL was
written (Model Results).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The first returned section belongs to a stream that the host cancels.
       A host that ignores that record takes a later section, returned only
       because of the resubmit state, as the first, and waits for encoder
       data that never comes.
     - high
     - The host's resubmit state starts with the first record, also of a
       cancelled stream, and it resumes at once if that stream is
       cancelled.
     - ``blocked``
   * - M2
     - An insert releases a parked section, but the next section of its
       stream reaches the dispatcher first, parks behind it and is returned
       because the store is full. No later encoder data exists to trigger
       the host's resume.
     - high
     - Released sections of a connection are replayed before its next
       ingress job.
     - ``blocked``
   * - M3
     - A section parked only behind its predecessor has its inserts already.
       Released only on an insert, it waits for one that may never come.
     - high
     - Release is a condition on the state, checked whenever the store
       changes.
     - ``blocked``
   * - M4
     - A purge, or a 0x09 answer, of a later section of a stream leaves
       before the record of an earlier section still queued in a lane.
     - medium
     - The purge and the 0x09 answers wait until no job of the connection is
       in a lane.
     - ``close``
   * - M5
     - The lookup and insert channels of a lane have no stated order. An
       insert word that passes the words of an earlier lookup of the oldest
       entry overwrites it before it is read, with a valid check code.
     - high
     - A lane's table requests pass the table manager in issue order.
     - ``order``
   * - M6
     - Eviction by size needs the oldest entries' sizes, which only their
       descriptors hold. A commit that writes its descriptor first can
       overwrite the oldest entry's slot and then evict by the new size.
     - high
     - Evictions read the oldest descriptors first, one a cycle, and the new
       descriptor is written after the last.
     - ``malformed``
