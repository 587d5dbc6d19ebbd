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

Write-back review
-----------------

The correction write-back of release 1.2 was reviewed twice: the plan
before the specification was written (E1 to E5), and the changed
specification against the requirements (W1 to W8), each by a reviewer with
no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Successive words of an entry lie in successive banks, so a bank is
       normally idle after a read. With the slot on the memory's gated
       clock, the correction one cycle later gets no clock edge, and nothing
       is written back or counted.
     - high
     - The slot's flops are on ``core_clk`` behind their own enable. The
       memory's gate is enabled by ``bk_valid`` or a full slot.
     - ``ecc``, write-back step E1
   * - E2
     - The slot held the row and the data without check bits and encoded
       them at the drain. One upset in a connection bit of the row wrote a
       valid codeword of one connection over a live word of another.
     - high
     - The slot keeps the corrected 39-bit codeword and writes it as it
       stands, and a parity bit over the row drops and counts a write-back
       whose row fails.
     - ``eco-upset``, loads 1 and 3
   * - E3
     - The port rule was false for a correction whose bank stays busy, or
       that finds the slot full: it is counted again on a later read.
     - medium
     - The rule names when a correction is repaired and counts every other
       correction of another row as dropped.
     - ``ecc``, write-back step E3
   * - E4
     - Two lanes read one faulty word before the slot drains, and the
       second correction was counted as dropped.
     - low
     - A correction of the row already held is neither loaded nor counted.
     - ``ecc``, write-back step E4
   * - E5
     - The next write after arming could be a write-back, which takes no
       injection, and the arm stayed set for a later insert.
     - low
     - Injection applies to the next granted insert write only.
     - ``ecc``, write-back step E5
   * - W1
     - Whether a bank has a cycle with no grant between two reads depends
       on arbitration that the ports do not show, so a testbench could not
       predict ``DROPPED_WRITEBACKS`` or later ``CORRECTED_DATA`` counts.
     - high
     - Interface states the outcomes at the ports: repair before the next
       idle for a lone faulty row of a bank, a bound on the dropped count
       otherwise, and which words are still faulty, with the order free
       between them.
     - ``ecc``, write-back steps E3 and E4
   * - W2
     - The interface's rule counted a lone correction with an empty slot as
       dropped, and did not say whether a superseded or reset slot counts.
     - medium
     - The two counted events are listed exactly, and nothing else counts.
     - ``ecc``, write-back register step; ``eco-upset``, loads 5, 6 and 12
   * - W3
     - Two Contention rows assumed an empty slot, or a supersede where the
       slot normally drains first.
     - low
     - Both rows give every order and its outcome.
     - ``ecc``, step E4; pipeline model
   * - W4
     - The select at the macro's inputs left out chip enable, so a drain
       wrote nothing.
     - medium
     - Chip enable is selected too (``bk_valid`` or a drain whose row passes
       parity).
     - ``ecc``, step E1
   * - W5
     - Parity formed from the row tag at the load passes when the tag is
       upset in the decode cycle, and a valid bit set by an upset in an
       empty slot drains a stale word with a matching parity.
     - medium
     - The parity is taken from ``bk_row`` with the tag, and an emptied
       slot takes the inverse parity of its row.
     - ``eco-upset``, loads 9 and 11
   * - W6
     - "Granted in a cycle" could be read as arbitrated in that cycle, one
       cycle before the access stands in the bank port register, and a
       write one cycle after a read would then escape both compares.
     - low
     - A grant in cycle *X* is defined as the access standing in the bank
       port register in *X*, and the row tag loads at edge 5.
     - ``eco-upset``, load 5; pipeline model, variant 5
   * - W7
     - The slot reads memory state and writes it later, which the ordering
       rules and the pipeline model did not cover.
     - medium
     - Ordering rules 13 to 15, and the pipeline model with the slot.
     - pipeline model, write-back configurations and variants 4 to 8
   * - W8
     - Flop counts, chain lengths, unit tables and bank ports still gave
       release 1.1 only.
     - low
     - The unit tables and ports name the slot, and the 1.1 figures are
       marked as such.
     - the documents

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
   * - M7
     - An upset changes the row of a full write-back slot to another live
       row of its bank, and a write to that row supersedes the slot. The
       slot empties with nothing written and nothing counted, so the
       corrected word keeps its error without a count.
     - medium
     - A supersede of a slot whose row fails parity is counted as a dropped
       write-back.
     - ``eco-upset``, load 12; pipeline model, variant 8
