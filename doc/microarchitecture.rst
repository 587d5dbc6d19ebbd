Microarchitecture
=================

The block is one flat level, ``hdec``. Every unit below is one module in one
file under ``rtl/``. All units but the ring node run on ``core_clk`` and take
``clk`` and ``rst`` (active high, synchronous, from ``hdec_reset_sync``).
Module ports are plain ``logic`` vectors. Per-lane ports are flattened with
lane *l* in bits [W*(l+1)-1 : W*l]. ``hdec_pkg`` holds the sizes.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``LANES``
     - 3 (3 to 6)
   * - ``BANKS``
     - 8
   * - ``CONNS``
     - 32
   * - lane tag width
     - 3 bits

Unit map
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Contains
   * - ``hdec``
     - top: reset synchronizers, clock gates, units, scan ports
   * - ``hdec_ingress``
     - ingress skid register, block framing, an input queue of 24 beats a
       lane
   * - ``hdec_dispatch``
     - job assignment, connection and stream order, QPACK prefix decode,
       parking and replay, commands, records for closed connections
   * - ``hdec_blocked``
     - parked-section store, two ``hdec_sram_256x64``, (64,57) code
   * - ``hdec_lane``
     - representation parser, prefix integers, lookups, inserts, output
       packing; one ``hdec_huffman``
   * - ``hdec_huffman``
     - Huffman decoder, up to four symbols a cycle
   * - ``hdec_table_mgr``
     - per-connection state, index translation, descriptors
       (eight ``hdec_sram_256x34``), pointers (``hdec_rf_32x46``), insert
       addressing, eviction, pointer sweep
   * - ``hdec_xbar``
     - per-lane request ports, per-bank arbitration, bank ports, return
       routing, lane return registers
   * - ``hdec_bank``
     - one ``hdec_sram_2048x39``, (39,32) encode, decode, error injection,
       and from release 1.2 the correction write-back slot
   * - ``hdec_static``
     - two ``hdec_sram_256x128``, a lookup pipeline a table, static load
   * - ``hdec_egress``
     - merge of lane output and dispatcher records, egress skid register
   * - ``hdec_ring``
     - ring node on ``ring_clk``, request and acknowledge crossing
   * - ``hdec_regs``
     - registers, counters, error injection control, static load
   * - ``hdec_hsiao_39_32_enc``, ``_dec``, ``hdec_hsiao_64_57_enc``, ``_dec``
     - SEC-DED codes
   * - ``hdec_sram_2048x39``, ``hdec_sram_256x34``, ``hdec_rf_32x46``,
       ``hdec_sram_256x64``, ``hdec_sram_256x128``
     - macro wrappers
   * - ``hdec_clock_gate``
     - ``ICGx1_ASAP7_75t_R``; enable ORed with the domain's reset, SE from
       ``scan_en``
   * - ``hdec_sync``, ``hdec_reset_sync``
     - two-flop synchronizer, reset synchronizer

Jobs
----

A job is one ingress job (header block, field section, encoder-stream chunk)
or one replayed section. The dispatcher gives each job to one lane through
that lane's input FIFO. A job whose ordering predecessor is still queued or
running in a lane goes to the same lane, behind it. The predecessor of an
HPACK block or an encoder-stream chunk is the previous table-modifying job of
the connection; the predecessor of a field section is the previous section of
the same connection and stream. A lane holds at most two jobs, one running
and one queued. A job with no predecessor in a lane goes to an idle lane,
the lowest first, or else to the lane with room whose input queue holds the
fewest beats, the lowest of those on a tie. That search starts at a level of
all ones and takes equal levels. With an ``INPUT_DEPTH`` of 7, 15 or 31 a
full queue reaches the largest level that ``QUEUE_W`` bits hold, and a
strict compare would then match no lane and pick lane 0 without room.

The ingress keeps an input queue of 24 beats (``INPUT_DEPTH``) for each
lane, and the lane reads its beats from the head of that queue. The beats of
a routed job enter the queue at one a cycle while the lane still runs the
job before, and the dispatcher takes the next job once the last beat is
queued. A replayed section goes through the same queue.

Dispatcher to lane (per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``job_valid`` / ``job_ready``
     - 1
     - job descriptor handshake, one per job, in job order
   * - ``job_conn``
     - 5
     -
   * - ``job_stream``
     - 32
     -
   * - ``job_kind``
     - 2
     - 0 HPACK block, 1 QPACK field section, 2 encoder-stream chunk
   * - ``job_ric``
     - 17
     - Required Insert Count of a field section modulo 65536 in bits
       [15:0], with bit 16 set for a count of 65536 or more
   * - ``job_ric_zero``
     - 1
     - Required Insert Count is 0
   * - ``in_valid`` / ``in_ready``
     - 1
     - byte beats of the jobs, in order
   * - ``in_data``
     - 128
     - byte *k* in bits [8k+7:8k]
   * - ``in_count``
     - 5
     - bytes in the beat, 1 to 16, from byte 0
   * - ``in_last``
     - 1
     - last beat of the job

A field section's beats start with its encoded Required Insert Count, which
the lane skips; the lane decodes the sign and Delta Base itself and resolves
each dynamic reference from them and its index without forming ``Base``.
The parser registers whether the Sign bit is set with a Delta Base at or
above ``job_ric``, and in the next cycle, before the first field line,
ends such a section with error 0x06 (RFC 9204, Section 4.5.1.2). A count of
65536 or more is above every Delta Base, because a prefix integer above
65535 is refused with 0x01.
Replayed sections come through the same port, in beats of up to
seven bytes.

The lane writes the beats into a byte buffer of 48 bytes, each beat directly
after the one before it, so the bytes in view of the parser do not depend on
how a job is cut into beats. The buffer takes a beat while 32 bytes are
free, and also while 16 are free once the parser has taken every byte it
holds. A literal name of up to 24 bytes stays in the buffer until its value
length has been read, and the name with a value length of up to five bytes
then always fits.

``conn_closed[31:0]`` from the dispatcher: a lane that starts a job of a
closed connection consumes its beats and sends error record 0x09.

Lane to dispatcher: ``done`` (one cycle when a job has fully left the lane's
output and its table work has ended) with ``done_error`` (the job closed its
connection) and ``done_code[7:0]``.
A job that stops at an error asks for no more lookups and discards the
answers and words of those already asked, and its ``done`` waits until
every one of them has returned and every insert word it has sent has been
taken.

A lane takes its next job once the job before it has handed its last
operation to the output packer and its table work has ended. The earlier
job then retires beside the new one: its close goes to the table manager
ahead of the new job's open, and its ``done`` follows its close and its
last beat. Each beat in the packer's output register keeps the connection
and stream of its own job. A job queued behind one of its own connection is
offered to the lane only from the ``done`` of that job, so jobs of
different connections are the only ones that overlap.

Table manager (per lane)
~~~~~~~~~~~~~~~~~~~~~~~~

Open and close bracket every job that touches the dynamic table. The table
manager loads the connection's state from the pointer file into the lane's
slot at open, and each commit or size update of a table-modifying job
writes it back as it ends.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``open_valid`` / ``open_ready``
     - 1
     - ``open_ready`` rises in the cycle the pointer row is loaded
   * - ``open_conn``
     - 5
     -
   * - ``open_write``
     - 1
     - the job modifies the table (HPACK block, encoder-stream chunk)
   * - ``open_qpack``
     - 1
     - QPACK rules for size limits
   * - ``close_valid`` / ``close_ready``
     - 1
     - ``close_ready`` once every insert write of the lane has been granted
       a bank, in the same cycle for a field section and in the next, with
       the insert count report, for a table-modifying job
   * - ``lk_valid`` / ``lk_ready``
     - 1
     - lookup request
   * - ``lk_absolute``
     - 1
     - 0: ``lk_index`` counts back from the newest entry (HPACK dynamic index
       minus 62, encoder-stream relative index); 1: ``lk_index`` is an
       absolute index modulo 256 (QPACK field lines)
   * - ``lk_index``
     - 8
     - values of 64 and more are out of range in relative form
   * - ``lk_name_only``
     - 1
     - return only the name's words
   * - ``lk_rsp_valid``
     - 1
     - one per lookup, in order, at a fixed latency
   * - ``lk_rsp_error``
     - 1
     - index not in the table, or descriptor parity error
   * - ``lk_rsp_name_len``, ``lk_rsp_value_len``
     - 11 each
     -
   * - ``ins_valid`` / ``ins_ready``
     - 1
     - insert channel
   * - ``ins_op``
     - 2
     - 0 entry word, 1 commit entry, 2 size update
   * - ``ins_data``
     - 32
     - entry word: byte *k* of the entry in word *k*/4, bits
       [8(k mod 4)+7 : 8(k mod 4)]
   * - ``ins_name_len``, ``ins_value_len``
     - 11 each
     - with a commit
   * - ``ins_size``
     - 12
     - with a size update: the new maximum size
   * - ``ins_rsp_valid``
     - 1
     - one per commit or size update, in order
   * - ``ins_rsp_error``
     - 1
     - QPACK entry larger than the capacity, or a new size above the
       configured capacity

Words of an entry are sent before its commit, in order, and are written from
the connection's write pointer as they arrive. The commit writes the
descriptor, moves the insert count and evicts the oldest entries until the
table fits. An HPACK entry larger than the maximum size empties the table and
is not added, with no error. The table manager writes no more than 512 words
of one entry.

Opens, commits and size updates share one table unit. Its round robin picks
a lane a cycle ahead of the grant, and the connection's pointer row is read
in the cycle of the grant. An open loads the row into the lane's slot in
the next cycle and is answered then. For a table-modifying job of a
non-empty table the unit goes on for three cycles to find the write pointer
from the newest descriptor, while the lane's lookups are already served and
its insert words and table operations wait. A commit or size update takes a
check cycle after the row fetch, one cycle for each evicted entry, a
descriptor write (commits only) and a pointer row store. The oldest
descriptors are read one ahead of their use, from the row fetch on, so the
size of each evicted entry is in a register when its cycle comes. The lane
is answered once the last eviction is decided, and its insert words and
lookups wait until the descriptor is written. A close changes no table
state and does not use the table unit.

``ret_hold`` (lane to table manager, one a lane): while it is high, the table
manager issues no new read request for that lane. The lane raises it while
its return buffer has 8 or fewer free words, which covers the words already
in the pipeline. ``st_hold`` does the same for the static port (Static
tables). Insert words of a held lane are still accepted, as long as they
overwrite none of the lane's unread words. A copy sends its word *k*
only after source word *k* has returned, so this holds for every copy.

Lookup data returns on the crossbar's lane return port as 32-bit words, in
lookup order: the name's words (``lk_name_only``) or the whole entry's
words, ceil(bytes/4) of them. The name starts at a word boundary and the
value follows it directly.

Other table-manager ports: ``cfg_capacity`` (12 bits a connection) and
``cfg_qpack`` from the registers; ``init_valid`` / ``init_ready`` with
``init_conn`` from the dispatcher (empty the table, insert count 0);
``ic_valid``, ``ic_conn``, ``ic_count[7:0]`` and ``ic_many`` (the job made
64 inserts or more) to the dispatcher after every close of a
table-modifying job; a state query from the dispatcher,
``q_valid`` / ``q_ready``, ``q_conn``, answered by ``q_rsp_valid``,
``q_rsp_count[16:0]`` (insert count, whose bits [16:8] stop at 0x1ff) and
``q_rsp_count_mod[6:0]`` (insert count modulo twice MaxEntries);
``sweep_done`` after the pointer sweep that follows a reset.

Table manager to crossbar (per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rq_valid`` / ``rq_ready``
     - 1
     - word request into the lane's request port register
   * - ``rq_write``
     - 1
     -
   * - ``rq_bank``
     - 3
     - (word + connection) mod 8
   * - ``rq_row``
     - 11
     - {connection, word[8:3]}
   * - ``rq_data``
     - 32
     - write data
   * - ``rq_idle``
     - 1
     - from the crossbar: the lane's port register is empty

The crossbar arbitrates each bank among the lane port registers, round robin,
one grant a bank a cycle. A lane's port register holds its request until it
is granted, so a lane's requests reach the banks in order and its read data
returns in order, at most one word a cycle.

Crossbar and banks
~~~~~~~~~~~~~~~~~~

Crossbar to bank *b*: ``bk_valid``, ``bk_write``, ``bk_row[10:0]``,
``bk_data[31:0]``, ``bk_lane[2:0]`` from the bank port register. Bank to
crossbar, exactly two cycles later from the bank's return register:
``bk_ret_valid``, ``bk_ret_lane[2:0]``, ``bk_ret_data[31:0]``,
``bk_ret_fatal``. Crossbar to lane *l*, one cycle later from the lane return
register: ``ret_valid``, ``ret_data[31:0]``, ``ret_fatal``.

Bank side ports: ``inj_arm``, ``inj_double``, ``inj_bit_a[5:0]``,
``inj_bit_b[5:0]`` and ``inj_done`` (one bank acts on an armed injection:
the first write from any bank after arming, lowest bank first in a tie);
``corrected`` and ``fatal`` pulses to the counters. From release 1.2 the bank
also drives ``mem_enable`` (``bk_valid`` or a full slot) to its memory's clock
gate and a ``writeback_dropped`` pulse to the counters.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - 0
     - lane lookup request register (``lk_valid``)
     - lane
   * - 1
     - index translation, descriptor-macro arbitration, descriptor macro
       read
     - table manager
   * - 2
     - table manager's request register (first word address)
     - table manager
   * - 3
     - lane request port register, bank arbitration
     - crossbar
   * - 4
     - bank port register
     - crossbar
   * - 5
     - data read into the macro's output
     - bank
   * - 6
     - (39,32) decode, return register
     - bank
   * - 7
     - lane return register
     - crossbar

The first word of an uncontended lookup reaches the lane return register 7
cycles after the lane's request register, and every later word follows one a
cycle.

Static tables (per lane)
~~~~~~~~~~~~~~~~~~~~~~~~

``st_valid`` / ``st_ready``, ``st_table`` (0 HPACK, 1 QPACK),
``st_index[6:0]``, ``st_name_only``. Answer: ``st_rsp_valid``,
``st_rsp_error``, ``st_rsp_name_len[7:0]``, ``st_rsp_value_len[7:0]``, then
the entry's bytes as ``st_data_valid``, ``st_data[127:0]``,
``st_data_count[4:0]``, ``st_data_last``, 16 bytes a cycle. ``st_row_sent``
marks a row read for the lane that reaches ``st_data_valid`` in the next
cycle. Answers to a lane come in the order of its lookups. Static load from
the registers: ``ld_valid``, ``ld_table``, ``ld_row[7:0]``,
``ld_data[127:0]``.

Each table has its own pipeline on its own macro. A request register takes
one lookup a cycle, round robin among the lanes that ask that table. The
macro reads the descriptor row, and the cycle after the read the descriptor
is answered and its entry is queued, two entries at most. The queued entries
have their rows read in lookup order, one a cycle. A descriptor is read
while the queued entries and a descriptor read in the cycle before number
fewer than two, and a row otherwise, so entries of one row take two reads a
lookup. The rows of the two tables take turns at one shared answer
register. A static load takes its table's port for the cycle.

A lane asks a static lookup at most every other cycle and keeps up to three
in flight, one for each place in its answer queue. ``st_hold`` is a register
of the lane. It rises when the rows in the lane's row buffer of three, the
rows marked by ``st_row_sent`` and ``st_data_valid``, and one more for an
unheld cycle would fill the buffer. A held lane gets no row, and its queued
entry waits at the head of its table.

Lane to egress (per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~

``out_valid`` / ``out_ready``, ``out_data[127:0]``, ``out_keep[15:0]``,
``out_name_end[15:0]``, ``out_value_end[15:0]``, ``out_conn[4:0]``,
``out_stream[31:0]``, ``out_flags[4:0]`` ({resubmit, error, empty_value,
empty_name, never_indexed}), ``out_last``. The beats already follow the
egress rules of the interface. The dispatcher has one more port of the same
form for its records. The egress unit takes one beat a cycle, round robin.

Registers to units
~~~~~~~~~~~~~~~~~~

``cfg_decode_enable``, ``cfg_qpack[31:0]``, ``cfg_capacity[383:0]`` (12 bits
a connection), ``cfg_blocked_limit[159:0]`` (5 bits a connection), the
injection fields with a target select, the counter increments (with the eight
``writeback_dropped`` pulses from release 1.2), ``reopen_valid``
with ``reopen_conn``, and from the units ``conn_closed[31:0]``,
``purge_busy`` and ``sweep_done`` for ``STATUS`` and ``CONN_STATUS``.

Throughput
----------

Each lane moves at most 4 bytes a cycle to its output. Raw literal bytes
and table copies move at that rate, and the emitter takes one entry of the
Huffman engine, up to four symbols of one string, a cycle. The engine holds
the current string in a window of 96 bits, which takes a 4-byte feed word
whenever it holds 64 bits or fewer. It finds the length of the first code,
of any length, by comparing the head of the window with the limits of each
code length of RFC 7541, Appendix B. It also finds the length of a code of
at most 8 bits at each bit position from 0 to 24, where a symbol of the
cycle can start, and chains these from the end of the first code to take up
to three more. A code longer than 8 bits is taken alone. An entry of
shorter codes ends before such a code, at the end of the string, at its
fourth symbol or where the window's bits run out. The engine's output queue
holds two entries. The parser runs ahead of the engine, so prefix integers
and string headers cost long strings no cycles. A lane keeps up to two
dynamic and three static lookups in flight. Specification, Throughput gives
the lane cycles of each kind of field content.

A lane reads its input at the rate at which it decodes it: up to 4 bytes a
cycle of raw literals, and about 4 x 6.46 / 8 = 3.2 bytes a cycle of
Huffman text of short codes. The mean length of the 74 codes of at most 8
bits, drawn uniformly, is 6.46 bits (10 codes of 5 bits, 26 of 6, 32 of 7
and 6 of 8). The ingress writes one beat a cycle, so it waits only while
the job it routes does not fit the free part of its lane's queue. A lane reads the beats of a queued job only once it starts
that job, so a job behind a running one must fit the queue whole, and the
ingress otherwise waits until the running job ends. Let jobs of *L* beats go
round robin to the lanes, and let *D* be the beats that a running lane
holds, its queue of ``INPUT_DEPTH`` and the two slots of its byte buffer.
The ingress leaves each lane with *D* beats and returns to it after routing
a job to each of the other ``LANES`` - 1 lanes. In that time the lane must
not run dry, and the ingress must have routed the rest of its job. Every
lane therefore stays busy when both of these hold:

- ``INPUT_DEPTH`` >= *L*, for a job routed behind a running one
- *D* >= *L* x (``LANES`` - 1) / ``LANES``

With ``INPUT_DEPTH`` of 24, jobs of up to 24 beats fit behind a running
job. *D* is 26, so the second condition holds for jobs of up to 39 beats
when all lanes decode at the same rate. The jobs of the specification's
workload (RFC 7541 C.4 and C.6 blocks, and QPACK sections of three static
and three dynamic references) are at most 5 beats, and request and response
blocks with Huffman-coded paths, cookies and request ids are 5 to 8 beats.
The sustained-decode traffic (Verification, Throughput, figures 8 and 9)
has sections of 4 to 8 beats, requests of 6 to 19 and responses of 8 to 13
in the draw of seed 1. Huffman-only blocks of ten literal field lines of
short codes (figure 1) are 24 to 29 beats, and the long Huffman-only jobs of
figure 10 are 27 to 60 beats, 40.4 on average. A job longer than the queue holds the ingress until
its lane has started it and read part of it. The table gives figures 10
and 1 for several depths, from bench ``huffman`` on the RTL of commit
3241cb0 with only ``INPUT_DEPTH`` changed.

.. list-table::
   :header-rows: 1

   * - ``INPUT_DEPTH``
     - Long Huffman-only jobs (figure 10)
     - Huffman-only blocks (figure 1)
   * - 7
     - 4.268
     - 4.456
   * - 11
     - 4.713
     - 5.415
   * - 15
     - 5.271
     - 6.676
   * - 21
     - 6.293
     - 9.181
   * - 24
     - 6.782
     - 9.295
   * - 27
     - 7.183
     - 9.368
   * - 31
     - 7.470
     - 9.368

A beat of queue is 134 flops a lane. The flow's synthesis (``make synth``,
five threads) of the four-symbol engine of commit 3241cb0 gives 107,656
cells and 48,764.3 um² of cells and macros with ``INPUT_DEPTH`` of 15, and
112,497 cells and 49,778.6 um² with 21, so each beat adds about 270 cells
and 56 um² a lane. The outline was fixed for the frozen RTL at a starting
utilization of 50% (Specification, Floorplan). With ``INPUT_DEPTH`` of 21
the synthesized area fills 55.3% of the core of 90,049 um².

Sustained decode
~~~~~~~~~~~~~~~~

The sustained-decode windows run request, response and section blocks whose
Huffman strings hold only codes of at most 8 bits, with the ingress full
(Verification, Throughput). The ingress routes one job at a time and keeps
it until its last beat is queued. A job longer than its lane's free queue
and byte buffer holds the ingress until the lane has started it and read
part of it, and one routed behind a running job holds it until that job has
ended. A lane that ends its job in that time has nothing to take. A queue of
24 beats holds any job of either window whole. Three lanes read 8.689 bytes a cycle on the window of
figure 8 and 8.796 on that of figure 9, and 8.688 to 8.706 over the eight
draws of ``make decode-draws`` (bench ``workload``, RTL of commit 3241cb0).
