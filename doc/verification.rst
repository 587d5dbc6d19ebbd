Verification
============

The top-level testbench ``tb/hdec_tb.sv`` drives the block only at its ports
and checks every egress beat against the output of the Python reference
model. The model (``model/``) implements the interface specification; the
generator ``tests/gen_cases.py`` runs it on each test's traffic and writes the
test's command file, ``tests/cases/NAME/cmd.hex``. The testbench selects the
file with ``+test=NAME``.

Command file
------------

One command a line, 64 hex digits (256 bits), read with ``$readmemh``. A line
that starts with ``//`` is a comment. Fields not listed are zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - [255:248]
     - Command
     - Fields
   * - 0x00
     - end
     - the test ends: drain, then BENCH PASS if nothing failed
   * - 0x01
     - beat
     - [127:0] ``s_axis_tdata``, [143:128] ``s_axis_tkeep``, [144]
       ``s_axis_tlast``, [183:145] ``s_axis_tuser``, [199:184] idle core
       cycles before the beat is offered
   * - 0x02
     - expect
     - one egress beat: [127:0] ``m_axis_tdata`` (bytes outside the keep are
       not compared), [143:128] ``m_axis_tkeep``, [144] ``m_axis_tlast``,
       [218:145] ``m_axis_tuser``, [231:224] phase
   * - 0x03
     - ring write
     - [15:0] address, [47:16] data, [49:48] expected status, [53:50] hop
       count
   * - 0x04
     - ring read
     - [15:0] address, [47:16] expected data, [79:48] mask of compared bits,
       [81:80] expected status, [85:82] hop count
   * - 0x05
     - drain
     - wait until every expected beat of the current phase has arrived;
       [31:0] time-out in core cycles
   * - 0x06
     - core reset
     - hold ``core_rst_n`` low for [15:0] core cycles, then start the next
       phase; with [16] set, offer the next beat command in the first cycle
       with ``core_rst_n`` high (a later offer fails) and check that
       ``s_axis_tready`` stays low until the sweep is done and decode is
       enabled
   * - 0x07
     - ring reset
     - hold ``ring_rst_n`` low for [15:0] ring cycles; with [16] set, send the
       next ring command in the first ring cycle with ``ring_rst_n`` high (a
       later send fails); with [17] set, the reset lies inside a train of
       write frames (see Ring reset train)
   * - 0x08
     - wait
     - [31:0] core cycles
   * - 0x09
     - mark start
     - start a throughput window
   * - 0x0A
     - mark end
     - end the window after a drain and print its figure, named by [7:0]
       (see Throughput); with [8] set, the window also counts towards
       ``decode_bytes_per_cycle``; with [47:16] nonzero, the window is an
       engine window instead and [47:16] gives its engine cycles (see Engine
       windows)
   * - 0x0B
     - egress ready
     - [7:0] percentage of cycles with ``m_axis_tready`` high (100: always),
       from a fixed pseudo-random sequence
   * - 0x0C
     - wait for sweep
     - poll ``STATUS`` over the ring until bit 0 is set
   * - 0x0E
     - timed window
     - start a window timed in core cycles while the ingress goes on (see
       Timed windows): [7:0] and [8] as for mark end, [47:16] warm-up
       cycles, [79:48] window cycles
   * - 0x10
     - case
     - [247:0] name of the case that the following commands belong to, in
       ASCII, first character in the highest nonzero byte

Beat and ring commands run in file order, each on its own side: beats on the
ingress, ring accesses on the ring, so that ring accesses overlap traffic.
A drain, reset, wait or mark waits for both sides to finish the commands
before it.

Expected beats are loaded at the start and queued by connection and stream
handle. Every egress beat must equal the head of its queue. Beats of
different connections and streams may arrive in any order. A core reset
drops the expected beats of the ending phase that have not arrived, since
jobs in flight are lost by the reset. A beat that arrives with no expectation,
a mismatch, an unknown status or data on a ring response, or a drain that
times out is an error. The bench has a watchdog.

``+watchdog=N`` sets the watchdog to *N* core cycles in place of 400,000.

A failure names its command, and also its case when a case command comes
before that command in the file. The bench logs each case as the ingress
reaches it. A drain fails when no egress beat arrives for 10,000 cycles while
beats are outstanding, and the ingress fails when ``s_axis_tready`` stays low
for 10,000 cycles with decode enabled and the egress ready, so a hang ends
the run with the name of its case. ``+cases=FOLDER`` reads the command file
from ``FOLDER/NAME/cmd.hex`` in place of ``tests/cases``, and
``tests/gen_cases.py --case NAME --out FOLDER`` writes a named case alone,
after the usual setup, so that each case can be played by itself.

Every reset is logged with the expected beats outstanding when it is
asserted. A first-cycle access is logged when it is offered or sent, and
again with the result of its check: for a beat, the cycle it is accepted and
the count of compared and wrong egress beats of its stream, and for a ring
command, the status and data of its response.

Ring reset train
~~~~~~~~~~~~~~~~

With bit 17 of the ring reset command set, the ring side sends back-to-back
write frames for a later node and pulls ``ring_rst_n`` low inside them. The
release falls on word [23:22] of frame [31:24], counted from 0, so word 0
is the header and the words of that frame before it arrive in the reset.
Frames of the train carry hop count [21:18], which must not be zero, address
[55:40] and data [87:56], with the frame's number added to the low half.
The train goes on for [39:32] frames from the frame of the release. With bit
16 set the release must fall on a frame boundary, the train ends there and
the next ring command is sent in the first ring cycle after the reset.

Every word of the train is judged 12 ring cycles after it was sent:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Word at the output
   * - all four words sent after the release
     - must leave, with the hop count of the header one lower
   * - ends before the reset, word due before the reset
     - must leave unchanged
   * - ends before the reset, word due in its first 4 ring cycles
     - may leave, and must then be unchanged
   * - ends before the reset, word due later
     - must not leave, since it was inside the node
   * - has a word sent in the reset, such as the frame cut by the release
     - no word of the frame may leave

The train ends once every word has been judged, and the log gives the
frames that had to pass, those that had to be lost, and the words of lost
frames that left the node.

Throughput
~~~~~~~~~~

Throughput is the count of ``m_axis_tkeep`` bytes in non-record beats
between the window's marks, divided by its core cycles. The ingress is
offered a beat in every cycle of a window and the egress is always ready.
Each window prints its own figure, and a window without a byte or a cycle,
or one that names no figure, fails the run. The bench holds no rate on these
windows: the sign-off goals judge the figures. At its end command a run
prints ``FIGURE decode_bytes_per_cycle``, the lowest of its windows that
count towards it. The run named ``workload`` fails if it measured no such
window, and it also prints ``FIGURE lanes`` with the lane count that
``STATUS`` reports.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - [7:0]
     - Figure
     - Run
     - Window
   * - 0
     - ``workload_bytes_per_cycle`` (decode)
     - ``workload``
     - generated request and response headers on two HPACK and two QPACK
       connections (0 to 3), whose values repeat, so that after warm-up most
       fields are indexed
   * - 2
     - ``spec_workload_bytes_per_cycle`` (decode)
     - ``workload``
     - the workload of Specification, Throughput: RFC 7541, Appendix C.4.1
       to C.4.3 repeated on an HPACK connection of 2048 bytes and C.6.1 to
       C.6.3 on one of 256 bytes, beside two QPACK connections whose sections
       on four streams each hold three static references and three dynamic
       references (``www.example.com``, a user-agent and a cookie, inserted on
       the encoder stream); connections 4 to 7
   * - 3
     - ``coded_workload_bytes_per_cycle`` (decode)
     - ``workload``
     - request and response blocks on two HPACK and two QPACK connections
       with four streams each, in which the paths, cookies, entity tags and
       request ids are new Huffman-coded literals beside static and dynamic
       indexed fields; connections 9 to 12
   * - 4
     - ``coded_shared_bank_bytes_per_cycle`` (decode)
     - ``workload``
     - the same on connections 0, 8, 16 and 24, whose descriptors share a
       macro
   * - 5
     - ``shared_bank_bytes_per_cycle``
     - ``shared_bank``
     - the window of figure 0 on connections 0, 8, 16 and 24
   * - 1
     - ``huffman_bytes_per_cycle``
     - ``huffman``
     - Huffman-coded literal names and values of symbols whose codes are at
       most 8 bits, ten fields to a job, on two HPACK and two QPACK
       connections with four streams each
   * - 6
     - ``huffman_fifth_connection_bytes_per_cycle``
     - ``huffman``
     - the same literals on connections 0 to 3, with a short job on a fifth
       connection before every third long one, so that each lane takes a
       share
   * - 7
     - ``huffman_pairs_bytes_per_cycle``
     - ``edges``
     - Huffman text in pairs of 6-bit and 7-bit codes
   * - 8
     - ``sustained_bytes_per_cycle`` (decode)
     - ``workload``
     - the timed window of request, response and section blocks on HPACK
       connections 1 and 2 and QPACK connections 5 and 6, seed 1
   * - 9
     - ``sustained_shared_bank_bytes_per_cycle`` (decode)
     - ``workload``
     - the same on connections 0, 8, 16 and 24, seed 3, with the sections
       carrying two of the requests' user agents and tokens of lower-case
       letters and digits only
   * - 10
     - ``huffman_long_bytes_per_cycle``
     - ``huffman``
     - the timed window of long jobs of Huffman-coded literal field lines
       on HPACK connections 3 and 4 and QPACK connections 10 and 11

The windows marked decode count towards ``decode_bytes_per_cycle``, so the
``workload`` run prints the lowest of figures 0, 2, 3, 4, 8 and 9. The
windows of figures 1 to 4 are about 10,000 core cycles long. On the RTL
of commit 5492315, halving or doubling them moved each figure by less than
1%.

Figure 10 is the Huffman-only run of Specification, Throughput, in a timed
window of 3,000 cycles of warm-up and 40,000 cycles (see Timed windows).
Each job holds six literal field lines with literal names, and every name
of 4 to 12 symbols and every value of 40 to 200 symbols is a Huffman string
drawn uniformly from the 74 symbols whose codes are at most 8 bits, which
the generator asserts on each string. Names are not held to lower case,
because neither the model nor the bench reads the characters of a name.
Each job goes to one of the four connections at random. HPACK jobs are
literals without indexing and take stream handles 1, 3, 5 and 7 in turn on
each connection. QPACK jobs are field sections with the prefix 00 00 and
take stream handles 0x10 to 0x13 at random. The QPACK connections have a
capacity of 2048 bytes, a blocked-streams limit of 0 and no encoder-stream
instruction. Connection 3 carries QPACK in the windows of figures 1 and 6,
so it is initialized again as HPACK before the warm-up. Seed 110 draws 679
jobs (327 HPACK and 352 QPACK) of 27 to 60 beats, 40.4 on average, which
decode to 760 bytes on average and 516,208 bytes in all. By the lane cycles
of Specification, Throughput, the engine alone allows 3.69 to 3.91 bytes a
cycle a lane on these strings. On the RTL of commit 3241cb0 the window read
6.782 bytes a cycle and figure 1 read 9.295 (bench ``huffman`` built as in
sign-off). The window stays below the engine's rate because its jobs are
longer than the input queue (Microarchitecture, Throughput).

Timed windows
~~~~~~~~~~~~~

A timed window measures sustained decode with the ingress full from the
start of its warm-up to its end. The ingress takes command 0x0E in file
order, as it takes a beat, so nothing between warm-up and window stops the
traffic. The warm-up starts in the cycle in which the ingress reaches the
command, and the window counts the ``m_axis_tkeep`` bytes of non-record
beats that transfer in the window's cycles. The run fails if the ingress
has no beat to offer in any cycle of the warm-up or the window, or if it
drains before the window ends. One timed window can be open at a time.

The generator draws the jobs of a timed window until they decode to 4 x
``LANES`` bytes for each cycle of warm-up and window, so the traffic keeps
the ingress full at up to 12 decoded bytes a cycle with three lanes. No
design can decode faster, because a lane moves at most 4 bytes a cycle to
its output (Specification, Throughput). The generator takes ``LANES`` from
the RTL package.

The ``workload`` run has two timed windows, each of 4,000 cycles of
warm-up and 40,000 cycles of window, on traffic that ``sustained`` in
``tests/gen_cases.py`` draws from a seed. The connections are opened and
the QPACK entries inserted before the warm-up. The jobs then follow in the
repeating order request, response and four sections, the sections
alternating between the two QPACK connections, each of which takes stream
handles 0, 4, 8 and 12 in turn. Every Huffman string holds only symbols
whose codes are at most 8 bits (RFC 7541, Appendix B), which the generator
asserts on each string. Tokens in paths, cookies and identifiers are drawn
from the letters of both cases, the digits, the hyphen and the underscore.
Seed 1 on connections 1, 2, 5 and 6 draws 1,734 jobs that decode to 528,452
bytes, and seed 3 on connections 0, 8, 16 and 24 draws 1,662 jobs that
decode to 528,076 bytes.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Connection
     - Mean job
     - Field lines
   * - HPACK requests, table of 2048 bytes
     - 149 bytes, decoded to 391
     - - ``:method GET`` and ``:scheme https``, static indexed
       - ``:path``, literal without indexing, Huffman value of 11 to 41
         symbols
       - ``:authority`` (one of four hosts), ``user-agent`` (one of three
         values of 70 to 77 bytes) and ``accept``, each a literal with
         incremental indexing at its first use and a dynamic indexed field
         after that
       - ``accept-encoding``, static indexed
       - ``cookie``, literal without indexing, Huffman value of 40 to 160
         symbols
       - ``x-request-id``, literal without indexing, Huffman name and a
         Huffman value of 32 symbols
   * - HPACK responses, table of 2048 bytes
     - 164 bytes, decoded to 285
     - - ``:status 200``, static indexed
       - ``content-type`` and ``cache-control``, indexed as ``:authority``
         is in requests
       - ``date`` (29 symbols), ``content-length`` (3 to 6 digits),
         ``set-cookie`` (60 to 150 symbols) and ``location`` (45 to 53
         symbols), each a static name with a Huffman value
   * - two QPACK, capacity 2048, blocked-streams limit 0
     - 86 bytes, decoded to 288
     - - six entries inserted on the encoder stream before the warm-up:
         three hosts, two user agents of 54 bytes and a cookie of 60 bytes
       - a Required Insert Count and Base of 6
       - ``:method`` and ``:scheme``, static indexed
       - ``:path``, static name and a Huffman value of 11 to 51 symbols
       - host, user agent and cookie, dynamic indexed
       - ``content-type``, static name and a Huffman value
       - ``x-trace``, Huffman name and a Huffman value of 20 to 60 symbols

The means are those of seed 1. ``python3 tests/gen_cases.py --draw
1,2,5,6:3 --out FOLDER`` writes a draw alone, after the usual setup, and
``make decode-draws`` plays seeds 1 to 4 on each of the two connection
sets, one run each, with the bench built as in sign-off. It prints each
draw's ``decode_bytes_per_cycle`` and the lowest, and it fails unless every
draw passes and prints its figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Connections 1, 2, 5, 6
     - Connections 0, 8, 16, 24
   * - seed 1
     - 8.689
     - 8.698
   * - seed 2
     - 8.706
     - 8.705
   * - seed 3
     - 8.688
     - 8.694
   * - seed 4
     - 8.700
     - 8.697

The table gives ``make decode-draws`` on the RTL of commit 3241cb0, whose
``workload`` run read 8.689 for figure 8 and 8.796 for figure 9. The
sections of figure 9, with the requests' user agents and tokens of
lower-case letters and digits only, decode to 308 bytes on average against
288 in the draws.

Engine windows
~~~~~~~~~~~~~~

An engine window holds one HPACK job of Huffman-coded literals, which runs
in one lane, and checks its cycles against a count of engine cycles. The
generator follows the lane cycles of Huffman strings in Specification,
Throughput, and counts for each string one cycle for each code longer than
8 bits, one for each group of up to four successive codes of at most 8 bits,
and one more. It puts the count in the mark end command. The window fails
the run when its cycles exceed the engine cycles by more than 5% plus 40
cycles.
The 40 cycles cover the way from the ingress port through the dispatcher
into the lane and from the packer through the egress port, and the drain. An engine window prints no figure, and the run
prints the count of its engine windows and the largest ratio of cycles to
engine cycles at its end.

The lanes below the measured one are kept busy by jobs of three lookups of a
dynamic entry with a value of 120 bytes on other connections, sent before
the window starts, so that the dispatcher gives the window's job to the
measured lane. The ``edges`` run has 17 engine windows in each lane:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Windows
     - Job
   * - 1
     - 24 literals whose names (6 to 16 symbols) and values (40 to 80
       symbols) are drawn at random from the 74 symbols whose codes are at
       most 8 bits, names in lower case
   * - 16
     - one for each pair of code lengths from 5 to 8 bits: 8 literals whose
       name and value each hold 6 groups of a symbol of the first length, a
       symbol of the second and a symbol with a 10-bit code, 13 engine
       cycles a string

The window of random codes holds the engine to four symbols a cycle. The
10-bit code ends each pair, so every pair of the window's lengths starts at
the head of the engine's window. A string of pairs alone would lose only one
cycle when the engine took such a pair in two cycles, because the later
pairs would start one symbol on. The windows of pairs cost the same with an
engine of two symbols a cycle, and they check only that every pair of
lengths is taken in one entry.

.. list-table::
   :header-rows: 1

   * - Windows
     - Cycles
     - Engine cycles
     - Limit
   * - random codes, lanes 0, 1 and 2
     - 496, 491, 493
     - 487, 479, 480
     - 551, 542, 544
   * - pairs (48)
     - 211 to 219
     - 208
     - 258

The table gives ``bench +test=edges +period_ns=1`` on the RTL of commit
3241cb0. The 51 windows took 3 to 13 cycles more than their engine cycles,
at most 5.3% over them, and every window stayed at least 39 cycles under its
limit. With the same run on a copy of that RTL whose engine stops after the
second symbol of an entry, the windows of random codes took 868, 860 and 865
cycles and failed the run, and the windows of pairs passed.

Short strings are not used, because the parser then sets the pace
(Specification, Throughput). With a command file outside the twelve runs, on
the RTL of commit 3241cb0, 48 literals with names and values of 4 symbols
took 352 cycles against 192 engine cycles, of 8 symbols 353 against 288 and
of 16 symbols 499 against 480.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic
   * - ``workload``
     - the throughput windows of figures 0, 2, 3 and 4, each after a warm-up
       of its own, and the timed windows of figures 8 and 9; prints their
       figures, ``FIGURE decode_bytes_per_cycle``
       and ``FIGURE lanes``
   * - ``huffman``
     - Huffman-coded literals only, in the windows of figures 6 and 1 and
       the timed window of figure 10
   * - ``shared_bank``
     - the workload of figure 0 on connections 0, 8, 16 and 24, whose
       descriptors share a macro
   * - ``core_reset``
     - core reset in mid-traffic, a beat offered in the first cycle after it,
       reset while the egress is held back
   * - ``ring_reset``
     - ring reset in mid-traffic, a ring access in the first ring cycle after
       it, decoding carries on; resets of 6 ring cycles inside trains of
       write frames for a node two or three hops on, released after the
       header of a frame and after its third word, and on a frame boundary
       with an access in the first ring cycle after it
   * - ``ecc``
     - single and double errors injected into the data banks and the blocked
       store
   * - ``blocked``
     - parked and replayed sections, header and trailer sections of one
       stream, store overflow, resubmit and resume, blocked-streams limit,
       and the named cases of replayed literal names, resubmit order and a
       resubmit record behind a running section
   * - ``close``
     - close by a double error with parked sections, purge, reopen over the
       ring, initialize and cancel commands, and the named cases of errors
       after asked lookups and of a close beside a parked section
   * - ``static_load``
     - static load, a write refused while decode is enabled; HPACK entries 2
       and 3 loaded again with decode disabled as entries of 255 + 255 bytes
       (32 rows) and 255 + 241 bytes (31 rows), looked up by the block
       ``83 82`` and beside a standard entry, and asked behind a failing
       reference in each lane, then the standard entries again; HPACK entry
       4 loaded as an entry of every byte value (see Static-table cases)
   * - ``malformed``
     - malformed representations, bad indices, Huffman errors, an encoder
       chunk cut inside an instruction, size updates, Required Insert Count
       wrap at a capacity of 1536, a negative Base (Sign 1 with Delta Base
       equal to the Required Insert Count, ``04 83 11`` after three inserts,
       and a Required Insert Count of 1), which is error 0x06, and the named
       case of a negative Base past a count of 256
   * - ``order``
     - back-to-back jobs of one connection on different lanes with the banks
       busy, encoder insert followed at once by a section that reads it,
       empty strings and never-indexed fields, egress back-pressure, and the
       sweeps of table jobs around a job's close (see Ordering cases)
   * - ``edges``
     - indices past the static and dynamic tables, jobs cut inside a value
       or a Huffman string, literal names longer than 24 bytes with empty
       values, entries larger than the table, commands to closed
       connections, a full blocked store, errors while the egress is held,
       a job after a failed never-indexed field in each lane, two parked
       sections of one stream replayed while the first decodes, a window of
       Huffman text in 6-bit and 7-bit code pairs (figure 7), and relative and
       post-base indices of 256 and more after 300 inserts on a table of 2048
       bytes (``2d ff ac 01 1f f0 01 1f f1 01`` for entries 255 and 256, Base
       600 with relative index 300 for entry 299, name references), with
       indices at the Required Insert Count and of evicted entries, one of
       them 256 below a live one, that must fail with 0x02; the engine
       windows of each lane; and, in each lane, HPACK blocks, encoder chunks
       and field sections in beats of 1 to 16 bytes drawn at random, then
       literals with a Huffman value of 200 symbols after a first beat of
       each length from 1 to 15 bytes and 16-byte beats after it, with the
       value's offset in the job congruent to that length modulo 4, so that
       the lane's input ring is full at every write offset within a slot

Static-table cases
~~~~~~~~~~~~~~~~~~

The long entries of ``static_load`` lie in rows 160 to 222, which the
standard HPACK image leaves free. After the blocks ``83 82`` and ``82 84 83``
have read them, 24 trials follow, eight in each lane. In each trial the block
``e3 82 83`` of conn 4 fails at index 99 with 0x02. The table manager
answers that reference only after the lane has asked for both long entries,
so the lane must take in and drop their 63 rows before it retires. Conns 2
and 3 keep the other two lanes busy with blocks of ten references to a
dynamic entry with a value of 120 bytes, and each has a block of one
reference queued behind it. The block ``83 82`` of conn 5 therefore queues in
the lane of the failing block and starts as soon as that lane retires. The
first block of the *k*-th trial in a lane waits *k* idle cycles, which moves
the drain against the core clock. The cycle of each drain in which 32 rows
are still due falls twice on each cycle modulo 4 in every lane (seen on the
RTL of commit d01761b with a probe outside the bench).

After the standard entries 2 and 3 are restored, HPACK entry 4 (the first
slot of descriptor row 1) is loaded in rows 224 to 239 as a name of 100 bytes
and a value of 156 bytes that hold the byte values 0x00 to 0xFF in order.
The block ``84 04 01 78 85`` reads it whole, then as the name of a literal,
and then entry 5. Bit 7 is thus set in the entry's value length and in byte 2
of its last eight rows. The standard entry 4 is then restored and read.

Ordering cases
~~~~~~~~~~~~~~

The ``order`` run ends with seven sweeps (``overlap_*``) aimed at the job
overlap of Microarchitecture, Dispatcher to lane, and at Specification,
Ordering rules 1, 3, 5, 6, 7 and 8. A trial sends two table-modifying jobs
of one connection, conn 1 (HPACK) or conn 4 (QPACK), each with a table of
256 bytes, and ends with a drain. The first job ends on one of three
operations and the second begins with one of three. A sweep holds the shape
of the first job and rotates that of the second.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Shape
     - First job
     - Second job
   * - 0
     - two inserts of 78 bytes, which evict once the table is full
     - HPACK: the newest and the oldest entry by index; QPACK: Duplicate of
       the newest entry. Then an insert of 48 bytes
   * - 1
     - HPACK: an insert of 183 bytes, which evicts all but one entry at
       most; QPACK: an insert whose name is taken from the oldest entry and
       which evicts exactly that entry
     - an insert whose name is taken from the oldest entry and which evicts
       exactly that entry (QPACK: a Duplicate of the oldest entry when the
       table is full enough for it to evict its source), then the newest
       entry in an HPACK block
   * - 2
     - a size update that evicts the oldest entry and one back to 256 bytes
       (in HPACK, a block of size updates only)
     - the same two size updates, then the newest entry (QPACK: Duplicate
       of the newest), then an insert of 48 bytes

Each QPACK pair is followed by a section that reads every live entry, with
its Required Insert Count at the insert count after the pair.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Job whose arrival is swept
   * - ``overlap_one_lane_1``, ``_4``
     - the second job of the pair, in the lane of the first
   * - ``overlap_behind_other_1``, ``_4``
     - a block of conn 5 (a lookup and an insert) behind the first job,
       while conns 2 and 3 hold lanes 1 and 2 with blocks of three
       references to an entry of 120 bytes and one more queued behind
       each; the second job follows at once and waits for the first
   * - ``overlap_across_lanes_1``, ``_4``
     - the second job, while conns 2 and 3 hold lanes 1 and 2 with short
       static blocks only and the block of conn 5 is queued behind the
       first job
   * - ``overlap_section_4``
     - the reading section behind the second chunk

A sweep takes 15 gaps a cycle apart for each shape of the first job, 315
trials in all. The first gap of each was set with a probe outside the
bench on the RTL of commit c4e846c, which logged the lanes' takes, opens,
closes, lookups, insert operations and done pulses and the ingress
handshake. On that RTL the swept job reaches the ingress from about 3 cycles
before the first job's last lookup, insert word, commit or size update to 1
cycle after its done pulse, in every sweep but the QPACK sweeps of shape 1,
whose first job varies in length from trial to trial (there from 22 cycles
before). The second job then opens 4 to 11 cycles after the first job's
close in one lane, and 8 to 12 cycles after it in lane 1. Behind a first job
of size updates, and in 14 of the 15 QPACK trials of shape 1, the lanes of
the holders are still busy when the first job ends, so the second job
queues behind the block of conn 5 in lane 0 instead of opening in lane 1.
The block of conn 5 opens 2 to 11 cycles after the close. A timing change
of the RTL can move the close out of a sweep, which then still checks every
beat but no longer straddles the close.

The sweeps were seen to fail. A copy of the command file whose expectations
for the first trial of each sweep were computed as if the later job had
overtaken the first (the second HPACK block against the table before the
first, and the reading section against the table before the second chunk,
which parks it) fails in all seven, in ``overlap_one_lane_1`` with
``FAIL cmd 2743 ... egress conn 1 stream 00000003: tdata exp
75726f6c6966632d32303073326f2d78 got 6e6b6865622d3130306f3130306f2d78``.
With the dispatcher's decision on a section no longer waiting for a
table-modifying job of its connection in a lane (one condition removed in
``hdec_dispatch``), ``overlap_section_4`` hangs with ``FAIL cmd 15875 in
case overlap_section_4 no egress beat for 10000 cycles, 8 expected beats
outstanding``, while the ``order`` run of commit c4e846c passes.

Two named cases follow the sweeps and end the run. Each ends with a drain
and initializes the connections it has failed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Traffic and check
   * - ``error_then_own_job``
     - conn 6 (HPACK) sends ``c6`` (index 70 of an empty table, 0x02) and
       then ``82``, and conn 9 (QPACK) a section with static index 120
       (0x02) and then a section of the same stream, the later job 0 to 3
       cycles after the failing one. Each later job waits behind the failed
       one in its lane and is answered with 0x09
   * - ``error_behind_commit``
     - nine trials. Conn 6 (HPACK, 2048 bytes) is filled with 50 to 58
       entries of 35 bytes, and a block inserts an entry of 597 bytes, which
       evicts 9 to 17 of them, and fails on the size update behind it (0x0B)
       before the commit is answered. Conns 2 and 3 hold lanes 0 and 1 with
       five references to the entry of 120 bytes (conn 2 adds a static
       reference) and one more block queued behind each, so a block of
       conn 7 queues behind the failing block in lane 2 and must decode
       normally

Six single-line breaks of the table manager, the lanes and the dispatcher
had passed the ``order`` run before and after the sweeps. Each was applied
to a scratch copy of the RTL of commit 0114a6f and run with the bench of
this commit. Three now fail, one is proved to change no output of the table
manager, and two change nothing that the bench can see, for the reasons
below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Break
     - Outcome
   * - open taken while the lane's slot is active (``open_request``
       without ``!active[lane]``)
     - ``FAIL cmd 18666 in case error_behind_commit no egress beat for
       10000 cycles, 2 expected beats outstanding``. At 55 entries the
       closes of lanes 0 and 1 take the cycles after the failed block's
       pointer store, the close of lane 2 waits three cycles, and the open
       of conn 7 is granted first and loses its slot to that close. The
       other eight trials do not reach this timing
   * - close taken while the table unit serves the lane (``close_write``
       without the idle condition)
     - no failure. A close can only wait for the unit while it stores the
       lane's pointer row or reads its newest descriptor, because a lane
       finishes a job only after its last table answer. A close in those
       cycles reports the same insert count and changes no table state, so
       the break moves the close and the done one or two cycles earlier and
       nothing else
   * - lookups not held during a table operation (``lookup_request``
       without ``!lookup_hold[lane]``)
     - proved equivalent. The table unit owns the descriptor port in every
       held state but the open's slot load, and in that cycle the slot is
       not yet active, so the hold never changes a grant. ``make
       hold-proof`` proves this on the table manager with free memory data
       (PDR, about a second); the same check fails on the copy without
       ``!active[lane]`` in the open
   * - insert word ahead of queued lookups (word ``ins_ready`` without
       ``queue_count[lane] == 0``)
     - no failure. A lane asks a dynamic lookup only once every insert
       parsed before it is answered, the emitter takes the words of a
       lookup before the fields behind it, and a copy sends word *k* only
       after source word *k* has returned, so no insert word waits at the
       port while a lookup of its lane is queued
   * - job finished before its insert answers (``finish_ok`` without
       ``!ins_pending``)
     - ``FAIL cmd 17136 in case error_behind_commit no egress beat for
       10000 cycles, 1 expected beats outstanding``. The commit answer
       reaches the block of conn 7, whose insert count then never clears
   * - job queued behind one of its own connection offered before that
       job's done pulse (``job_valid`` without ``~chained[l]``)
     - ``FAIL cmd 16836 in case error_then_own_job egress conn 6 stream
       00000003``: the later block is taken before the close is known and
       decodes where 0x09 is expected

``make order-probe`` runs the twelve bench runs with a probe bound into the
table manager, outside the bench. It fails a run when a close waits for the
table unit in any other state than the pointer store or the newest
descriptor, or when an insert word is at the port while a lookup of its
lane is queued. On the RTL of this commit every run passes, with 11 closes
that wait for a pointer store (9 in ``order``, 1 each in ``malformed`` and
``edges``), none for a newest descriptor, and no insert word behind a
queued lookup. The probe fails on a copy whose finish does not wait for
insert answers (a close waits in the eviction state, ``order``) and on a
copy whose dynamic lookups skip the wait for earlier inserts (insert words
behind queued lookups in ``workload`` and ``shared_bank``). The second
break is therefore equivalent only at the ports and not cycle for cycle,
and the fourth rests on the lanes' order, which the probe checks on the
bench's traffic and does not prove.

The sweeps add about 55,000 core cycles to the run. In two passes of
``signoff run --only design,bench -j 2`` its simulation took 1.6 s and
2.2 s, against 0.19 s before them, and the twelve runs took 9.0 s and
10.7 s, against 6.3 s.
The two named cases add 6,040 core cycles (70,455 against 64,415 ns of
simulated time). The ``order`` run then took 2.5 s of simulation against
1.7 s, and the twelve runs 10.9 s against 9.6 s (``rtl_simulation_s``, one
pass each, on a shared machine whose load moves these figures by several
seconds).

Named cases
~~~~~~~~~~~

The named cases end the ``close``, ``blocked`` and ``malformed`` runs,
controls first, because the first hang ends a run. Each case configures and
initializes its own connections, checks every beat against the model, and
ends with a drain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Traffic and check
   * - ``close_hpack_lookups``
     - conn 6 (HPACK, 2048 bytes) inserts ``first`` and ``second`` with
       values of 40 bytes, then the block ``e3 be bf`` (index 99, then 62
       and 63) fails with 0x02. 300 cycles later ``CLOSES`` reads 1, the
       initialize command answers with its empty beat and a block of conn 7
       decodes. ``CONN_STATUS`` of conn 6 then reads open and a block
       decodes on it
   * - ``close_qpack_lookups``
     - the same on a QPACK conn 6 whose encoder stream inserts both entries,
       with the section ``03 00 ff 39 81 80`` (static index 120, then two
       dynamic references)
   * - ``close_huffman_lookups``
     - the HPACK case with a literal whose value has 8 bits of padding
       (0x03) ahead of ``be bf``
   * - ``close_size_update_lookups``
     - the HPACK case with a size update to 4096 (0x0B) ahead of ``be bf``
   * - ``close_reopen_lookups``
     - the HPACK case with a write to ``CONN_STATUS`` in place of the
       initialize command
   * - ``close_one_lookup``, ``close_static_lookups``,
       ``close_short_entries``
     - controls: ``e3 be``, ``e3 82 84``, and ``e3 be bf`` with entries of
       10 bytes
   * - ``close_keeps_other_parked``
     - conns 0 and 1 (QPACK, limit 5). ``02 00 80`` parks on conn 0, stream
       7, and 300 cycles later ``00 00 ff 39`` closes conn 1 with 0x02. After
       one insert on conn 0 the parked section decodes, ``CLOSES`` reads 1,
       and ``CONN_STATUS`` reads conn 0 open and conn 1 closed
   * - ``close_purge_behind_section``
     - conn 6 (QPACK, limit 4, capacity 2048, no entry). A section of 150
       static references decodes on stream 0xA, ``02 00 80`` parks behind
       it on the same stream, and 0, 20, 40 or 60 cycles later ``00 00 d1
       ff 39`` on stream 0xB fails with 0x02 in another lane. Stream 0xA
       gets the whole of the long section, then the purge record 0x0A of
       the parked one, and ``CLOSES`` reads 1
   * - ``parked_name_17_length_1``, ``parked_name_16_length_2``,
       ``parked_name_15_length_3``, ``parked_name_24_length_1``
     - conn 6 (QPACK, limit 2, empty table). A section with Required Insert
       Count 1 and one literal field line whose name has *n* bytes and whose
       value length takes *k* bytes (``parked_name_n_length_k``) parks. 200
       cycles later the chunk ``3f e1 0f 41 6b 01 76`` answers with its
       empty beat and releases the section, which decodes, and then a block
       of conn 7 decodes
   * - ``parked_name_25_length_1``, ``parked_name_16_length_1``,
       ``unparked_name_17_length_1``
     - controls: a longer name, a shorter name and value length, and the
       first section decoded without parking, after the chunk
   * - ``resubmit_full_store_order``
     - conn 9 (QPACK, limit 16, empty table). ``02 00 80`` parks on stream
       0xA and on streams 0x100 to 0x10E, taking every record. The same
       section on stream 0xA is answered with two resubmit records, the
       parked one's and its own. 1,000 cycles later one insert releases the
       other 15, stream 0xA gets no field line, and ``RESUBMITS`` reads 2
   * - ``resubmit_two_parked_order``
     - conn 9 (limit 16). ``02 00 80`` parks on stream 0xA, a section with
       Required Insert Count 0 parks behind it, and 14 more take the other
       records. The first section again on stream 0xA is answered with three
       resubmit records, after which one insert releases the other 14 and
       ``RESUBMITS`` reads 3. A dispatcher whose take-out stops after one
       section hangs here
   * - ``resubmit_state_order``
     - conn 9 (limit 20). A section with Required Insert Count 2 parks on
       stream 0xA and 15 sections with 1 on other streams, and one more on
       stream 0x200 is answered with a resubmit record. After one insert a
       section on stream 0xA is answered with two resubmit records and
       ``RESUBMITS`` reads 3. After the resume command and a second insert
       only the newly sent section of stream 0xA decodes
   * - ``resubmit_behind_running``
     - conn 9 (limit 16) inserts an entry with a value of 120 bytes. A
       section of 60 references to it decodes on stream 0xA, and while it
       runs a section with Required Insert Count 2 parks on stream 0xA and
       15 more on other streams, taking every record. The same section on
       stream 0xA is then answered with two resubmit records, which must
       leave after the last beat of the running section. One insert releases
       the other 15 and ``RESUBMITS`` reads 2
   * - ``negative_base_past_256``
     - conns 4 to 7 (QPACK, 2048 bytes, limit 2). Conns 4 and 5 insert 300
       entries, the last ten named ``n290`` to ``n299``. On conn 4 the
       section ``2d ff ac 01 1f 9c 02`` (Required Insert Count 300, Sign 1,
       Delta Base 299, post-base index 299) decodes ``n299``, and
       ``2d ff ad 01 1f 9c 02`` (Delta Base 300, so Base -1, with the
       post-base index naming entry 298) fails with 0x06, after which a
       section gets 0x09. On conn 5 the same pair with Required Insert
       Count 301 parks, and the insert of ``n300`` releases it, so the first
       decodes ``n300`` and the second fails with 0x06. Conn 6, with three
       inserts, decodes ``04 82 10`` and fails ``04 83 11``, and conn 7
       decodes ``00 00 d9`` and fails ``00 80 d9``. ``CLOSES`` reads 4 and
       ``CONN_STATUS`` reads all four closed

Insert counts
-------------

Two command files in ``tests/cases/long`` lie outside the twelve runs,
because the first takes about 1.2 million core cycles (29 s of simulation).
``make insert-count`` builds the bench with Verilator on two threads, plays
both with ``+watchdog=3000000`` and ends on ``LONG PASS`` or ``LONG FAIL``.
It is not part of CI.

``long/insert_count`` drives conn 4 (QPACK, 160 bytes, MaxEntries 5) past
131,072 inserts and conn 5 (128 bytes, MaxEntries 4) past 65,536, both
with entries of 32 to 39 bytes, so that every insert evicts once the table
is full. At each count
*P* of 256, 65,280, 65,536, 130,816 (0x1ff00, where the high count bits
stop) and 131,072, three sections with Required Insert Counts *P* - 1, *P*
and *P* + 1 park at a count of *P* - 2 and are released one insert at a
time, and three more with the same counts decode at once. Conn 5 takes the
counts of 256 and 65,536 only. At a count of 65,537 both connections then
decode a post-base reference with Sign 1 at each of these prefixes:

.. list-table::
   :header-rows: 1

   * - Required Insert Count
     - Delta Base
     - Base
     - Post-base index
     - Outcome
   * - 65535
     - 65534
     - 0
     - 65534
     - entry 65534
   * - 65536
     - 65535
     - 0
     - 65535
     - entry 65535
   * - 65536
     - 65534
     - 1
     - 65534
     - entry 65535
   * - 65537
     - 65535
     - 1
     - 65535
     - entry 65536
   * - 65535
     - 65535
     - -1
     - 65534
     - error 0x06 (conn 5 only), then 0x09 for its next section

On the RTL of commit c4e846c the file passes. With bit 16 of the section's
Required Insert Count in the dispatcher set only above 65,536 (a copy of the
RTL with that one comparison changed), the second row gets error 0x06,
``FAIL cmd 17486 in case sign_base_at_65536 egress conn 4 stream 00000050:
tkeep exp 003f got 0001 (got bytes ...06)``, and the later sections of the
connection get 0x09.

The Specification states for counts past 0x1ff00 only that the stop does
not change the negative-Base check. The file expects the model's outcome,
which follows RFC 9204 at every count, and reaches 131,073, one count past
the point where the stopped count first differs from the true one by 256.

``long/release_lead`` parks a section one insert ahead of conn 4's count
and releases it with a single chunk of *n* inserts, for *n* of 190, 191,
192, 193, 255 and 256, so that the chunk carries the count *n* - 1 past the
section's Required Insert Count. The Interface (QPACK blocked sections and
resubmit) sets no limit on a chunk's inserts, so each section must decode
after its chunk. Each chunk runs three times, alone and behind long HPACK
jobs on one and two other connections, so that it also takes lanes 1 and 2.
The same steps run in the ``blocked`` run of the bench, ahead of its closing
cases. On the RTL of commit c4e846c, whose insert
count report carries only the count's low byte, the section of *n* = 193
(Required Insert Count 575, count 767 after the chunk) never leaves, and
the ``blocked`` run ends with ``FAIL cmd 921 in case release_lead_193 no
egress beat for 10000 cycles, 1 expected beats outstanding``.

Gate-level and layout checks
----------------------------

The sign-off command simulates the bench on both netlists and proves them
against each other and against the RTL. The checks below cover what it does
not measure. Each runs in CI on the placed database and netlist and in
``make signoff`` on the routed ones, and each has a test that builds damaged
copies of its input and expects it to fail on every one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - ``scan_shift.py``
     - traces every chain from ``scan_in`` to ``scan_out`` in the netlist,
       then shifts a marker and a pseudo-random pattern through all 16
       chains in Verilator with ``scan_en`` and ``test_mode`` high, and
       compares each output with the chain's length and inversion parity
   * - ``reset_x.py``
     - four-state simulation in Icarus from all flops unknown through three
       reset sequences (see Reset check); ``s_axis_tready``,
       ``m_axis_tvalid`` and ``ring_out_valid`` must be known and low in and
       after each reset, and a single reset must leave no flop unknown that
       the joint reset leaves known
   * - ``lookup_latency.py``
     - indexed lookup latency at every bank through the top bench, on the
       block RTL or a flat netlist, with the bank farthest from the lanes
       on the placed or routed database; see Lookup latency below
   * - ``check_vt.py``
     - SLVT share of the standard cells, at most 28%
   * - ``check_utilization.py``
     - cell and macro area over the core, against a limit given to it
   * - ``check_m7.py``
     - no wire, via, patch, supply shape or pin on a reserved M7 track, the
       tracks taken from the track grid and the core origin
   * - ``flow/clock_gate_check.tcl``
     - every clock gate's clock pin on a net with one driver; the flow stops
       on it after the gate split, after the tree and before the final
       report, and its test disconnects one gate's clock pin

Reset check
~~~~~~~~~~~

``reset_x.py`` compiles the netlist once and runs each sequence in its own
simulation. An output is sampled on every falling edge of its clock from
four edges after its domain's reset input first falls.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Sequence
     - Stimulus
     - Outputs judged
   * - ``joint``
     - both resets low for 16 ring cycles, released together, then 256 core
       cycles
     - all three, in and after reset
   * - ``core_alone``
     - ring reset for 16 ring cycles with the core clock held still, 16 ring
       cycles running, then ``core_rst_n`` low for 64 core cycles and 256
       core cycles after it
     - ``ring_out_valid`` from the ring reset on, the core outputs from the
       core reset on
   * - ``ring_alone``
     - the joint sequence, then ``ring_rst_n`` low for 16 ring cycles and
       256 core cycles after it
     - all three, throughout

The core clock is held still in ``core_alone`` so that no core flop can
take its value from the ring reset, and the ring is judged while the core is
still unknown. ``ring_alone`` cannot start from an unknown ring, because the
core's request synchronizer has no reset and would carry an unknown request
into the configuration registers. The data path registers have no reset, so
the joint sequence leaves many flops unknown. That count is only reported.
The flops left unknown after each single reset must be a subset of those
left unknown after the joint reset. Ring flops are exempt in ``core_alone``,
because the ring is reset beside an unknown core and its registers that
capture core data have no reset. They are listed instead. With the views of
``tb/asap7_seq_cells.v`` (``--cells own``) these are the two bits of
``u_ring.response_status``, which keep unknown data until the next ring
access.

The test of the check includes two faults that the joint sequence does not
see: the core reset synchronizer fed from ``ring_rst_n``, which fails
``core_alone``, and a register request raised by ``ring_rst_n`` while the
core runs, which fails ``ring_alone``.

The scan bench uses simulation views of the scan flops and clock gates in
``tb/asap7_seq_cells.v``, because the kit's sequential views let data pass
through several flops on one edge under Verilator. The reset check runs in
Icarus with the kit's views and takes the same views with ``--cells own``.
The scan check covers shifting only, not capture, and has no delays.

Lookup latency
--------------

The lookup latency is measured on the whole block in ``tb/hdec_tb.sv``. A
generated run stores eight dynamic-table entries of nine words each on one
HPACK connection, so that each entry starts in a different data bank, and
then looks each entry up with an indexed field in a job of its own. The probe
``tests/lookup_probe.sv`` is bound into the testbench and reads three
registers of the block: the lane's count of lookups in flight
(``dyn_asked``), which steps up at the edge of the lookup request, the return
valid of every bank (``bk_ret_valid``) and the crossbar's return valid of
every lane (``ret_valid``). The latency is the count of core cycles from the
request to the lane return. A lookup counts for a bank only when that bank
returned its first word, and a lookup answered first by another bank fails
the check. On a netlist the probe reads the flops that carry the registers'
names, at their outputs.

The distance of a bank is measured on a placed or routed database by
``scripts/bank_distance.py`` under OpenROAD. For a lane and a bank it is the
Manhattan distance from the mean centre of the lane's request port registers
(``u_xbar.port_bank``, ``port_entry`` and ``port_valid``) to the mean centre
of the macro's ``addr_in``, ``ce_in``, ``we_in`` and ``wd_in`` pins, plus
the distance from the mean centre of its ``rd_out`` pins to the mean centre
of the lane's return registers (``u_xbar.ret_valid``, ``ret_fatal`` and
``ret_data``). The reach of a bank is the largest of these over the lanes,
and the farthest bank is the one with the largest reach. Routing detours and
the logic inside the crossbar and the bank are not counted, so the same
figure can be taken from the placed and the routed database.

Every bank must return within 10 core cycles. The check fails when a bank is
over the limit, when a bank has no lookup of its own, when the bench fails,
or when the database, the netlist or the simulation cannot be read. A
netlist is simulated only against the database whose bank macro names it
holds. ``tests/test_lookup_latency.py`` feeds the check a missing database, a
file that is no database, a copy of the database without the macro of bank
5, a netlist without bank macros and a limit of 6 cycles, and expects it to
fail on each. The tests that need a database take it from ``LAYOUT_DB``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - ``lookup_latency_cycles``
     - largest latency over the banks
   * - ``farthest_bank``
     - bank with the largest reach
   * - ``farthest_bank_reach_um``
     - reach of that bank in um
   * - ``farthest_bank_latency_cycles``
     - latency measured at that bank

Hand-off views
--------------

``make views`` writes the views of the routed block into ``views/`` in the
build folder, and ``make check-views`` reads them back with the tools that a
chip integrator uses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``hdec.gds``
     - the final layout
   * - ``hdec.lef``
     - abstract of class BLOCK, the signal pins on M4 and M5 and the VDD and
       VSS straps on M9 as supply pins
   * - ``hdec_slow.lib``, ``hdec_fast.lib``
     - timing models at SS and FF in the libraries ``hdec_slow`` and
       ``hdec_fast``, each written in a session with only its corner loaded
       and from the functional SDC without ``set_driving_cell``
   * - ``hdec.v``, ``hdec.spef``
     - the final netlist and the flow's extracted parasitics
   * - ``hdec_func.sdc``, ``hdec_shift.sdc``
     - the constraints of each mode as OpenSTA writes them, with the port
       budgets resolved on the routed clock tree at both corners

The SDC views stand alone. They need neither the sign-off command's SDC
procedures that the source constraints call nor ``HDEC_TEST_FREE``, so the
functional view holds
``scan_en`` and ``test_mode`` at 0, and the shift view holds ``test_mode`` at
1 and the SE pin of every scan flop at 1, leaving ``scan_en`` free so that
the clock gates pass their clocks.

The flow's own abstract, ``write_abstract_lef -bloat_occupied_layers``, puts
one rectangle over the block on every layer that carries wiring, M7 included,
and it would also copy the routing obstructions that keep the block's router
off the reserved tracks. Either closes every reserved track. The views target
therefore removes those obstructions, covers the layers itself and writes the
LEF with ``-bloat_factor 0``, which keeps the shapes as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Obstruction in the LEF
   * - M1 to M6, implants
     - the whole block
   * - M7
     - the whole block except a channel of 0.096 um along each reserved
       track, a minimum wire with one spacing on each side
   * - M8, M9
     - the shapes of the supply straps

The check fails when a view is missing or empty and when a tool reports an
error. A warning fails it only while a view of the block is read, not while
the kit's libraries are read.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - View
     - Read by
     - Further conditions that fail the check
   * - LEF
     - OpenROAD, after the kit's technology LEF
     - no BLOCK macro ``hdec`` of the die's size, a layer from M1 to M7
       without obstruction, an M7 obstruction or pin that overlaps the wire
       footprint of a reserved track or comes within one M7 spacing of it
   * - both Liberty views
     - OpenROAD, in one session with the corners ``slow`` and ``fast``
     - other library names, pins other than the LEF's, a clock-to-output
       or clock-tree delay that is not lower at fast than at slow
   * - netlist, SPEF, SDC of each mode
     - OpenSTA, one session for each corner and mode with the kit's Liberty
       of that corner
     - no setup or hold slack, ports other than the LEF's signal pins
   * - GDS
     - KLayout
     - a top cell other than ``hdec`` alone, an extent other than the LEF's

The reserved tracks are taken from the M7 track grid of the routed database,
as ``check_m7.py`` takes them. Slack is reported and does not fail the check,
since sign-off judges timing. The views of run 19 read back as follows, with
225 drivers without parasitics, as many as the 224 clock-tree dummy loads and
the ``test_mode`` input.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - slow
     - func
     - 10.72
     - 33.57
   * - slow
     - shift
     - 416.89
     - 48.11
   * - fast
     - func
     - 272.80
     - 12.06
   * - fast
     - shift
     - 624.67
     - 13.39

``tests/test_check_views.py`` runs the check on the built views, which must
pass, then on a copy whose LEF has one M7 obstruction on a reserved track and
one 0.02 um from another's wire footprint, and on a copy without the SPEF,
which must both fail. It takes the views from ``HDEC_VIEWS`` (by default
``build/hdec/views``) and fails when they are not there.

The check does not compare the GDS with the LEF beyond the top cell and its
extent, nor the LEF's pin shapes with the layout. It does not compare the
Liberty models with flat timing of the netlist. OpenROAD's abstract carries
no antenna data, and the timing models list VDD and VSS as plain inputs.
The SPEF is the flow's single extraction, read at both corners. On run 19 the
functional setup slack at SS and hold slack at FF equal sign-off's (+10.7 and
+12.1 ps). In the shift mode sign-off reads +12.1 ps of hold at FF where this
check reads 13.39 ps, and that difference has not been traced (on run 12 it
was -33.0 ps against 0.03 ps).

Coverage
--------

``scripts/coverage.py`` builds the bench with Verilator line coverage, runs
every run, and counts the RTL's procedural lines and every decision arm (if
and else, both arms of each ``?:``, each case item). CI fails below 90% of
either. With the twelve runs the figures are 96.9% of lines and 96.7% of
branches. The code left unreached is the constant functions of the Hsiao
codes, default arms of complete case statements, the lanes' buffer overrun
flag, event-counter saturation and handshake waits that the bench's traffic
never holds.

Mutant survivors
----------------

The sign-off mutant draw must catch 26 of 30 mutants over all modules and 14
of 20 in control logic. On the RTL of commit 3241cb0, with its bench
(``signoff run --only lock,design,bench,mutants`` on a clean clone), it
catches 29 of 30 and 18 of 20, and the survivors are the clock-gate term and
the two control mutants below.
The draw depends only on the RTL, so a new bench case changes what is
caught, not what is drawn.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Effect
   * - ``hdec_dispatch``, the hold of a purged section's resubmit record
       stuck at 0
     - caught by ``resubmit_behind_running`` in ``blocked``: the record
       leaves among the beats of the section of its stream that still
       decodes
   * - ``hdec_huffman``, one bit of ``next_at``, the condition that takes a
       further short code, inverted in the chain of lane 0
     - caught by the ``ecc`` run: the egress bytes of a section differ from
       the reference model's
   * - ``hdec_lane_bytes``, byte 1 of the next slot written at a reach of
       17 in lane 0
     - caught by the beat cuts in ``edges``: a 16-byte beat that fills the
       input ring with the write position at byte 1 of a slot also
       overwrites the byte after it, the oldest byte of the Huffman value
       still to be fed
   * - ``hdec_lane_lookup``, bit 5 of the rows added to ``rows_owed``
       inverted in lane 2
     - caught by the static-table trials in ``static_load``: the lane's count
       of rows due gains an extra 32 (modulo 128) in every cycle but that of
       an answer of 32 rows, so with 32 rows still due it reads zero in one
       cycle of four. Lane 2 retires in such a cycle of its drain, and the
       block of conn 5 queued behind it takes the remaining rows of the
       dropped entries as its own. Without a job queued in the lane the
       stopped job goes on dropping the rows, and the mutant only delays a
       retirement by up to 3 cycles, within the engine windows' allowance
   * - ``hdec_sram_256x128``, bit 23 of the HPACK static table's write data
       stuck at 0
     - caught by the static entry of every byte value in ``static_load``:
       the value length of entry 4 reads 28 in place of 156. The standard
       images hold ASCII text and no value of 128 bytes or more, so no other
       image sets the bit
   * - ``hdec_clock_gate``, the reset term of packer byte gate 9 in lane 2
       stuck low
     - not caught: the registers behind the gate have no reset and are
       written before any beat keeps their byte, so only ``m_axis_tdata``
       bytes outside ``m_axis_tkeep`` can differ, and Interface defines no
       value for them
   * - ``hdec_rf_32x46``, the pointer file's read enable held high
     - not caught: the read data is used only in the cycle after a read (the
       state query, the insert unit's fetch and the open), when the enable
       was high anyway
   * - ``hdec_lane_pack``, the start comparison of ``lane_cur`` at position
       14 stuck high in lane 2 (control)
     - not caught: position 14 takes a byte only when the start is 11 to
       14, since the start is never above 16, and the comparison holds for
       all of them. ``make mutant-proof`` proves that position 14 never
       takes a spilled byte, which is the only case the mutant changes
   * - ``hdec_dispatch``, bit 0 of ``lane_job`` stuck high in ``chained``
       (control)
     - not caught: a lane record never has its queued bit set without its
       running bit. ``make mutant-proof`` proves that ``chained`` equals
       the term with bit 0 held at 1 in every lane

The last four change no output that Interface defines, so no test at the
ports can catch them. The beat cuts and the engine windows reach lanes 1
and 2 only because the dispatcher gives a job to the lowest idle lane, so a
change of that choice needs new holding jobs.

``make mutant-proof`` runs two SymbiYosys proofs (PDR), outside CI, on the
module of each control mutant alone, with every input free after a reset in
the first cycle, so they hold in every lane and for any traffic at the
ports. ``tests/lane_pack_start.sv`` asserts that ``lane_spill`` stays low at
position 14 of the packer, whose clock gates are simulated by the cell views
of ``tb/asap7_seq_cells.v``. ``tests/dispatch_chained.sv`` asserts that
``chained`` equals the term with bit 0 of ``lane_job`` held at 1, with the
dispatcher's undefined values left free. Each check is also run where it
must fail, and the target fails unless it does: at position 2, where a
spilled byte lands, and with bit 1 held, the checks find counterexamples at
steps 9 and 5. Scratch copies of the RTL with the spill's fill left
unreduced and with a done that keeps the queued bit in place of the running
bit also fail them. The four runs take about 16 s. On commit 82a66c6 the
draw caught 29 of 30 and 18 of 20 again, with the same three survivors.

Correction write-back (release 1.2)
-----------------------------------

Release 1.2's bench is the frozen ``tb/hdec_tb.sv`` with ``eco/tb.patch``
applied, in the ECO's copy (``make eco-src``, after ``eco/rtl.patch``). The
frozen bench is unchanged, so release 1.1 keeps its bench. The patch adds two
things and changes nothing else:

- The run ``ecc`` plays a second command file after its own,
  ``tests/cases/eco/writeback/cmd.hex``: the end command of the first file
  becomes a drain, the second file is loaded behind it, and its expected
  beats' phases are moved by the first file's core resets. ``+chain=NAME``
  names another file and ``+chain=none`` plays ``ecc`` alone. The bench
  keeps its twelve runs.
- Command 0x0D, ring check: a ring read whose value must lie in a range,
  ``low + kept <= value <= high + kept``, where ``kept`` is the sum of
  values kept by earlier checks. Each check prints the value it read, so the
  log shows how far each scenario reached.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - [255:248]
     - Command
     - Fields
   * - 0x0D
     - ring check
     - [15:0] address, [47:16] low bound, [79:48] mask, [81:80] expected
       status, [85:82] hop count, [117:86] high bound, [133:118] kept
       values added to both bounds (bit *k*: kept value *k*), [137:134] kept
       value that stores the value read, [138] store it

The model (``Slice(writeback=True)``) adds ``DROPPED_WRITEBACKS`` at
0x0016 and the write-back. It does not simulate cycles, so the generator
states what the traffic lets each bank do (``Slice.banks``): ``idle`` (every
correction loads an empty slot and drains before the word is read again, so
it is repaired), ``alone`` (the first correction of a word loads, and a later
read finds the row in the slot or the word repaired), ``busy`` (a
correction loads or is dropped, unknown which) and ``held`` (the own upset
bench holds the slot). ``Slice.settle`` stands for idle cycles after such
traffic. Where the model cannot know a count, it keeps a range, and the
generator checks it with ring checks. Without the option every existing
command file is generated byte for byte as before.

The write-back sequences, in ``tests/gen_cases.py`` (``writeback``), start
from a core reset and read ``CORRECTED_DATA`` and ``DROPPED_WRITEBACKS``
over the ring after each step, clearing them after each read:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Traffic and check
   * - register
     - ``DROPPED_WRITEBACKS`` reads 0 after reset and clears on a write;
       0x0017 answers status 2
   * - E1
     - one lookup of an entry with a single error, data bit and check bit,
       in an idle block, counts one correction; a second and a third lookup
       count none, and nothing is dropped. Then one-word entries in each of
       the eight banks, a data bit and then a check bit in each, read by one
       lane eight at a time with idle cycles between: sixteen corrections,
       and none when read again
   * - E5
     - an injection armed while a lookup's correction loads the slot and
       drains: ``INJECT`` still reads armed, the drained word reads back
       clean, and the next insert takes the error
   * - E4
     - two lanes read one faulty word of bank 5 (conn 5, entries of 8 words
       whose name words all lie in bank 5) with a third lane reading the
       bank; six trials move the first lane's read by its clean lookups in
       front. Nothing is dropped; ``CORRECTED_DATA`` is at least one more
       than the trials (some trial read the word twice before the drain);
       a later read of each word counts none
   * - E3
     - one correction followed by the other lanes' reads of the bank: one
       correction, no drop, repaired. Then nine trials of two faulty words
       of bank 5 read close together by two lanes, the third lane busy:
       every word is read once, so ``CORRECTED_DATA`` is 18, and
       ``DROPPED_WRITEBACKS`` must be at least 1 (kept). After idle cycles a
       second read of each corrects exactly the kept number of words, none
       dropped, and a third read counts none. Last, 72 trials of one
       correction each, on conns 13 to 15 (entries of 9 words, so that the
       faulty words lie in every bank), while conn 2's HPACK insert of about
       375 words writes every bank in turn: a write to another row in the
       correction's cycle does not stop the load, so all 72 are repaired
       and none is dropped
   * - end
     - memory counters and the usual end of a run

The invariant of the E3 pairs (a second read corrects exactly the dropped
words) holds for any timing of the banks, and the lower bounds make the
checks fail when the traffic no longer reaches the case. On the RTL of
the ECO the log reads 7 corrections for the six E4 trials (one trial found
the row held), 1 dropped write-back of 18 in the E3 pairs, with one second
correction loaded as the slot drained, and in the writes trials 17
corrections met a write to their bank in their own cycle, at least one in
every bank (seen with a probe outside the bench). Each step checks only
what Interface states for the ports: one faulty row of a bank between two
idle periods is repaired and nothing is dropped, and several add from 0 to
one less than their corrections. The lower bounds above are reachability
checks of this RTL's timing, not rules of the interface: if a change of
timing makes one fail, the traffic needs tuning again. With the rest of
``ecc`` the run takes about 1.5 s, and the twelve runs 5.7 s of simulation.

Own upset bench
~~~~~~~~~~~~~~~

Checks that need the inside of the design are in
``tests/writeback_upset_tb.sv``, outside sign-off, run by ``make
eco-upset`` (``eco/bench.mk``): Verilator builds the bench with the ECO's
RTL, the macro models of ``tb/models`` and the cell views of
``tb/asap7_seq_cells.v``. It wraps the patched port bench, which plays
the upset command file of one data bank and checks every beat and counter,
and it acts on that bank's write-back slot at the loads that the command file
names. Word *w* of conn *c* is stored in bank (*w* + *c*) mod 8, so the faulty
word 0 of each of conn *c*'s eleven faulty 8-word entries lies in bank *c*,
and a flip of row bit 7 (conn bit 1) makes a row of conn *c* xor 2, which
holds a live word at every such row. ``make eco-upset`` runs the bench for
banks 3, 0 and 7, the middle, nearest and farthest banks, and passes only if
every run passes:

.. list-table::
   :header-rows: 1

   * - Bank
     - Command file
     - Faulty conn
     - Live conn at the flipped rows
   * - 3
     - ``tests/cases/eco/writeback_upset``
     - 3
     - 1
   * - 0
     - ``tests/cases/eco/writeback_upset_bank0``
     - 0
     - 2
   * - 7
     - ``tests/cases/eco/writeback_upset_bank7``
     - 7
     - 5

``+upset_bank`` names the bank, and every load is checked to land in it, so
a command file played against another bank fails at load 1. The bench
snapshots all eight macros before an action and compares them after the
drain. A slot is held by forcing its drain low, as under a grant in every
cycle; a write is forced onto the bank's port as the crossbar would present
it, in a cycle the crossbar leaves free; an upset of the valid bit is a
deposit.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Load
     - Action and check
   * - 1
     - slot held, then its row bit 7 flipped: the drain writes nothing in
       any bank, one dropped write-back is counted, the word keeps its
       single error
   * - 2, 4, 8, 10, 13
     - ordinary write-backs: exactly the slot's codeword is written to its
       row, and the word read before differs from it in one bit
   * - 3
     - slot held, one data bit of its codeword flipped: the codeword is
       written as it stands to the slot's row only, a single error against
       the corrected word; the port bench then reads it corrected
   * - 5
     - a write of the same row and data forced in the correction's cycle:
       the slot stays empty, nothing is counted
   * - 6
     - slot held, then a write of its row forced: the slot empties at that
       write and no drain follows, nothing is counted
   * - 7
     - slot held: the next correction of another row is dropped and
       counted; the slot is released in the cycle of the correction after
       it, which loads as the slot drains
   * - 9
     - row bit 7 of the row tag flipped in the correction's cycle: the slot
       takes the upset row with the parity of the port register's row, the
       drain writes nothing and counts once
   * - 11
     - the valid bit of the slot that load 10 emptied set by a deposit: the
       emptied slot's parity is wrong, the drain writes nothing and counts
       once
   * - 12
     - slot held, row bit 7 flipped, then a write of that upset row forced
       (with the word it holds): the supersede empties the slot, writes
       nothing back and counts once
   * - 14
     - slot held through a core reset: the slot empties, nothing is
       written, the word keeps its error

Each run passes 68 checks over the 14 loads, and ``make eco-upset`` ends
on ``UPSET PASS`` or ``UPSET FAIL``. ``make eco-upset
UPSET_ARGS=+aim=wrong`` puts the flips into the next bank's empty slot and
fails in every bank (the named bank's drain writes the word back, and the
port bench sees no dropped write-back). Note that such a run stops at
correction 5, because the forced write then lands in the next bank and the
port bench times out on the changed word, so it does not show that the
checks of loads 6 to 14 can fail. Load 12 forces a write of the word that
the row already holds, so it cannot tell whether the forced write took
place. Banks 1, 2, 4, 5 and 6 have no upset run; the generator
(``tests/gen_cases.py``) takes any bank. ``make eco-upset-run UPSET_RTL=FOLDER`` takes another RTL
folder: a copy whose drain skips the row parity fails (conn 1's word is
overwritten and the port bench sees its beat change), and so does the
first version of the ECO's patch, whose slot took its parity from the row
tag's row, kept it when emptied and counted no supersede (loads 9, 11 and
12 fail). ``+release_in_reset`` releases the held slot of load 14 in the
first cycle of the synchronized reset instead of after two reset edges; the
bank then drains in that cycle and writes the word back, as Specification,
Correction write-back allows.

The port bench cannot reach a write of the row being corrected in the
correction's cycle or a supersede, because a copy writes a word only after
its source word has returned. Both are covered only by the upset bench,
and so are the row parity, the stale-slot parity and the core reset, which
no port traffic upsets. Of twenty mutants of the new logic made by hand (on
the first version of the patch), the port bench catches fourteen and the
upset bench catches the other six: the drain term of a free slot, the row
parity, the supersede, the parity count, the slot's reset and the count of
bank 3. Those six would survive any draw of the sign-off mutants, which run
the port bench only. At the ports, dropped write-backs are reached only in
bank 5, so a mutant of another bank's dropped count is caught by the upset
bench alone, and only in banks 0, 3 and 7.

With the write-back sequences the sign-off draw on the ECO's RTL (commit
c1b3289 with this bench) catches 27 of 30 over all modules and 18 of 20 in
control logic, and the draws of ``--seed 2`` and ``--seed 3`` catch 28 and
27 of 30 and 17 and 18 of 20. Every mutant of the new logic in the three
draws (the slot parity's enable, the row parity, the decoder's check-bit
detection and the row compare of a write in the correction's cycle) is
caught by ``ecc``, and the survivors are those of release 1.1 and one in the
connection settings' write decode.
