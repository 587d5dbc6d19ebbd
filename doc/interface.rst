Interface
=========

Snakefly-HDEC takes HPACK header blocks, QPACK field sections and QPACK
encoder-stream data for 32 connections on a 128-bit AXI4-Stream, and
returns the decoded field lines on a second 128-bit AXI4-Stream. A 16-bit
register ring on its own clock carries configuration, the static-table load
and the error counters. This document gives what is seen at the ports and
registers, in enough detail to verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     -
     - ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, synchronized inside
   * - ``s_axis_tdata[127:0]``
     - in
     - core
     - ingress bytes, byte *k* in bits [8k+7:8k], byte 0 first
   * - ``s_axis_tkeep[15:0]``
     - in
     - core
     - byte enables, a contiguous run from byte 0
   * - ``s_axis_tlast``
     - in
     - core
     - last beat of a job
   * - ``s_axis_tuser[38:0]``
     - in
     - core
     - connection, stream handle and kind (below)
   * - ``s_axis_tvalid``
     - in
     - core
     -
   * - ``s_axis_tready``
     - out
     - core
     - driven from a register
   * - ``m_axis_tdata[127:0]``
     - out
     - core
     - decoded bytes, byte *k* in bits [8k+7:8k]
   * - ``m_axis_tkeep[15:0]``
     - out
     - core
     - byte enables, a contiguous run from byte 0, zero for an empty beat
   * - ``m_axis_tlast``
     - out
     - core
     - last beat of the output of one job
   * - ``m_axis_tuser[73:0]``
     - out
     - core
     - field marks, connection and stream handle (below)
   * - ``m_axis_tvalid``
     - out
     - core
     -
   * - ``m_axis_tready``
     - in
     - core
     - registered at the boundary
   * - ``ring_in_data[15:0]``
     - in
     - ring
     - ring word from the previous node
   * - ``ring_in_valid``
     - in
     - ring
     -
   * - ``ring_out_data[15:0]``
     - out
     - ring
     - ring word to the next node
   * - ``ring_out_valid``
     - out
     - ring
     -
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     -
     - held high during scan test
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs, stitched after synthesis
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs, tied low in the RTL and rewired by scan insertion

All ports except the clocks, resets and scan ports are timed against their
own clock. The reset inputs are asynchronous and pass through
``hdec_reset_sync`` in their own domain.

Ingress
-------

Every beat of a job carries the same ``s_axis_tuser``. It is sampled on the
first beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [4:0]
     - connection
   * - [36:5]
     - stream handle, returned unchanged in the egress TUSER
   * - [38:37]
     - kind: 0 HPACK header block, 1 QPACK field section, 2 QPACK
       encoder-stream chunk, 3 command

A job is the run of beats up to and including ``s_axis_tlast``. Every beat
carries at least one byte, and every beat but the last carries 16. The kinds
of a connection's jobs match its protocol (``CONN_CONFIG`` bit 0), and a
command goes to a connection of either protocol. Each header block or field
section arrives whole, as one job. The host cuts the QPACK encoder stream
into chunks only at instruction boundaries, and a chunk that ends inside an
instruction is an encoder-stream error.

A command is a job of one beat with the opcode in byte 0.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Effect
   * - 0x01
     - initialize connection
     - empties the connection's table, sets its insert count to 0, drops its
       parked sections with one record each (code 0x0A), clears a close and
       ends the resubmit state
   * - 0x02
     - cancel stream
     - drops the parked sections of the connection and stream handle, with no
       record
   * - 0x03
     - resume
     - ends the resubmit state of the connection (below)

A command answers with one empty beat (``m_axis_tkeep`` zero,
``m_axis_tlast`` high) under its connection and stream handle. An unknown
opcode answers with error record 0x01 and changes nothing.

``s_axis_tready`` is low while the core is in reset, until the pointer sweep
after a core reset has finished, and while decode is disabled
(``CONTROL.decode_enable`` low).

Egress
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - ``name_end``: byte *k* is the last byte of a name
   * - [31:16]
     - ``value_end``: byte *k* is the last byte of a value
   * - [36:32]
     - connection
   * - [68:37]
     - stream handle
   * - [69]
     - ``never_indexed``: the beat holds one never-indexed field line
   * - [70]
     - ``empty_name``: the beat holds one field line whose name is empty
   * - [71]
     - ``empty_value``: the beat holds one field line whose value is empty,
       or ends with a long literal name whose value is empty (rule 2)
   * - [72]
     - ``error``: error record, code in byte 0
   * - [73]
     - ``resubmit``: resubmit record, no bytes

The output of one job is a run of beats ending with ``m_axis_tlast``, and
every beat carries that job's connection and stream handle. Beats of
different jobs can interleave. Jobs of one connection that modify its table
(HPACK header blocks, encoder-stream chunks), and field sections of one
connection and stream handle, leave in arrival order. Field sections of
different streams have no fixed order among themselves.

The decoded field lines of a job form one byte string: each name followed by
its value. Beats are cut from it by these rules, which do not depend on
timing:

1. A beat is filled with up to 16 consecutive bytes.
2. A field line whose name or value is empty, or that is never-indexed,
   takes beats of its own: the field starts a new beat, and the next field
   starts a new beat after it. Each of its beats carries the flags that
   apply to it (``never_indexed``, ``empty_name``, ``empty_value``). A field
   line with both strings empty is one beat with ``m_axis_tkeep`` zero.
   A literal name of more than 24 bytes, counted as sent, is passed on
   before its value length is read. When the value of such a name is
   empty, ``empty_value`` is set only on the beat that holds the last byte
   of the name, that beat ends there, and the field starts a new beat only
   if it is never-indexed. In every case a value is empty exactly when the
   beat holding the last byte of its name carries ``empty_value`` and ends
   with that byte.
3. The last beat of a job carries ``m_axis_tlast``. A job with no field
   lines (an encoder-stream chunk, a header block of size updates only, a
   command) ends with one empty beat.
4. A job that fails ends with an error record in place of its last beat:
   the bytes decoded before the error leave first, as above, and the error
   record follows with ``m_axis_tlast``. A field line cut by the error
   keeps the bytes decoded of it (for a Huffman string, every symbol whose
   code arrived whole) and never carries ``empty_value``, so it is packed
   as in rule 1 unless it is never-indexed or its name is empty, in which
   case it takes beats of its own, one beat with ``m_axis_tkeep`` zero when
   none of its bytes was decoded. A never-indexed field line whose name
   index or name length fails leaves no beat.

An error record is one beat with ``error`` set, ``m_axis_tkeep`` 0x0001,
the error code in byte 0 and ``m_axis_tlast`` high. A resubmit record is one
beat with ``resubmit`` set, ``m_axis_tkeep`` zero and ``m_axis_tlast``
high.

``m_axis_tvalid`` is low while the core is in reset, and the egress
register is cleared by the reset even while ``m_axis_tready`` is low.

Error codes
-----------

Every error but 0x09, 0x0A and the 0x01 of an unknown command closes the
connection.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x01
     - malformed representation, prefix integer too long, or unknown command
   * - 0x02
     - HPACK index 0, an index outside the static or dynamic table, or one
       at or above the Required Insert Count
   * - 0x03
     - Huffman string with EOS, or with padding longer than 7 bits or not all
       ones
   * - 0x04
     - uncorrectable word in a dynamic-table data bank
   * - 0x05
     - uncorrectable word in the blocked-section store
   * - 0x06
     - invalid Required Insert Count or Base, which includes a Sign bit of 1
       with Delta Base at or above the Required Insert Count (RFC 9204,
       Section 4.5.1.2)
   * - 0x07
     - more blocked streams than the connection's limit
   * - 0x08
     - encoder-stream error: chunk ends inside an instruction, capacity above
       the configured maximum, or entry larger than the capacity
   * - 0x09
     - connection closed: the job was consumed and not decoded
   * - 0x0A
     - parked section dropped by a close or an initialization
   * - 0x0B
     - HPACK dynamic table size update above the configured maximum, or
       after the first field line of a block

Connection close
----------------

An error closes its connection, and the failing job ends with its error
record. The close takes effect when that job has ended in its lane, or at
once for an error that the dispatcher finds before a section reaches a lane
(0x01 in a section's prefix, 0x05, the 0x06 of an invalid Required Insert
Count, and 0x07). From then on, every job of the connection that has not
started decoding is consumed and answered with error record 0x09, earlier
sections queued in a lane behind their stream included. A job that started decoding before the close, such
as a section in another lane, finishes normally. The connection's parked
sections are dropped, each answered with error record 0x0A. A single-bit
error in any protected word is corrected in line and counted, and does not
close the connection.

On a closed connection, every command but initialize is answered 0x09. The
connection reopens by a write to ``CONN_STATUS`` or by the initialize
command. Both wait until the purge of parked sections has ended and no job
of the connection is left in a lane, empty the table and end the resubmit
state. A write to ``CONN_STATUS`` is answered at once. The connection
reopens, and ``CONN_STATUS[0]`` clears, when the wait has ended.

QPACK blocked sections and resubmit
-----------------------------------

A field section whose Required Insert Count is above the connection's insert
count is parked in the blocked store, and is decoded once the count reaches
it. Parked sections of one connection are replayed in arrival order among
those that the same insert released, and released sections are replayed
before the connection's next ingress job. A section of a connection and
stream that has sections parked is parked behind them, blocked or not. One
whose predecessor on that stream is still decoding is queued behind it in
the same lane. Streams are told apart by the whole stream handle.

Ingress is never held because the blocked store is full. A section that
must be parked and does not fit, because the store has no free record or
too few free chunks, is consumed and answered with a resubmit record, and
the connection enters the resubmit state. In that state every later field
section of the connection is consumed without its prefix being read and is
answered with a resubmit record, while encoder-stream chunks are still
decoded and still release parked sections. The resume or the initialize
command ends the state.

When a section that cannot be parked, or a section in the resubmit state,
belongs to a stream that has sections parked, every section of that
connection and stream that is still parked is taken out of the store and
answered with a resubmit record, in arrival order, and the new section's
resubmit record follows them. A section taken out is not decoded, and its
stream no longer counts towards the connection's blocked-streams limit. A
section of a stream with no parked section is answered with a resubmit
record at once, or, when an earlier section of its stream is still decoding
in a lane, as soon as that section has left. Sections of one stream therefore leave in arrival order,
resubmit records included, and a resubmit record belongs to the oldest
section of its connection and stream that has not been answered yet. The
host's procedure is given in Integration, Resubmit.

A new blocked stream beyond the connection's blocked-streams limit closes the
connection with error 0x07, even when the store is full. A section in the
resubmit state never causes this error, because its prefix is not read.

Register ring
-------------

A frame is four consecutive ring words with ``ring_in_valid`` high: header,
address, data [31:16], data [15:0]. Frames may follow each other without
idle words.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [15:14]
     - type: 0 write request, 1 read request, 2 response, 3 reserved
   * - [13:10]
     - hop count
   * - [9:8]
     - status of a response: 0 done, 1 core in reset, 2 refused, 3 busy
   * - [7:0]
     - tag, returned unchanged

Every ring word leaves the node exactly 12 ring cycles after it arrived.
A request whose hop count is not zero leaves with its hop count decreased by
one. A request whose hop count is zero is carried out and leaves as a
response: type 2, hop count 0, the status set, the address unchanged, and
the data words replaced by the read data for a read done with status 0, and
otherwise left as they arrived.
Responses and reserved frames pass unchanged.

The node carries out one access at a time. A request that arrives while the
previous one is still in progress is not carried out and answers busy. An
access takes at most 8 ring cycles from the arrival of the frame's last
word, so frames addressed to one node that start 8 ring cycles apart are
never busy. While the core is in reset, every request to the node answers
status 1 and changes nothing, and the ring keeps forwarding.

A request to an address that is not in the map, a write to an RO register,
a read of a WO register, or a static-table write while decode is enabled
answers status 2 and changes nothing.

Registers
---------

Registers are 32 bits wide, at 16-bit word addresses. The access is RO
(read-only), RW, WO (write-only) or, for a counter, WC (read-only, cleared
by any write, not by a read). Counters are 16 bits and saturate.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48444543
   * - 0x0001
     - ``CONTROL``
     - RW
     - [0] ``decode_enable``
   * - 0x0002
     - ``STATUS``
     - RO
     - [0] pointer sweep done, [1] decode enabled, [2] purge in progress,
       [6:4] lane count
   * - 0x0003
     - ``INJECT``
     - RW
     - [0] arm, [1] target (0 data banks, 1 blocked store), [2] double,
       [8:3] first bit, [14:9] second bit. The next write to the target
       memory after arming stores its codeword with the first bit inverted,
       and with the second one too when double is set. A write in flight
       when the arm lands may take it or not. For the data banks this is
       the next granted insert write (copies included), never a correction
       write-back. Arm clears itself when it has acted. The bits lie within
       the target's codeword (0 to 38 for the data banks, 0 to 63 for the
       blocked store) and differ for a double error; other settings are not
       supported.
   * - 0x0010
     - ``CORRECTED_DATA``
     - WC
     - single-bit errors corrected in the data banks. The name reference of
       a literal field line or of an insert reads only the words that hold
       the name.
   * - 0x0011
     - ``FATAL_DATA``
     - WC
     - uncorrectable words read from the data banks
   * - 0x0012
     - ``CORRECTED_BLOCKED``
     - WC
     - single-bit errors corrected in the blocked store
   * - 0x0013
     - ``FATAL_BLOCKED``
     - WC
     - uncorrectable words read from the blocked store
   * - 0x0014
     - ``CLOSES``
     - WC
     - connections closed by an error
   * - 0x0015
     - ``RESUBMITS``
     - WC
     - resubmit records sent
   * - 0x0016
     - ``DROPPED_WRITEBACKS``
     - WC
     - write-backs dropped in the data banks: corrections that found the
       slot holding another row, and slots emptied with a row that failed
       parity (release 1.2; release 1.1 answers status 2)
   * - 0x0100 + *c*
     - ``CONN_CONFIG``
     - RW
     - [0] protocol (0 HPACK, 1 QPACK), [12:1] table capacity in bytes, at
       most 2048, [17:13] blocked-streams limit
   * - 0x0200 + *c*
     - ``CONN_STATUS``
     - RW
     - [0] closed, [1] purge in progress. Any write reopens a closed
       connection.
   * - 0x1000 + 4 *r* + *w*
     - ``HPACK_STATIC``
     - WO
     - word *w* (0 is bits [31:0]) of row *r* of the HPACK static image
   * - 0x2000 + 4 *r* + *w*
     - ``QPACK_STATIC``
     - WO
     - word *w* of row *r* of the QPACK static image

A static row is written to its memory when its word 3 is written. Words 0
to 2 are held until then.

From release 1.2 each data bank writes a corrected word back to its macro
(Specification, Correction write-back). ``CORRECTED_DATA`` still counts
every corrected read. ``DROPPED_WRITEBACKS`` counts exactly two events: a
correction that finds its bank's slot holding another row, when the slot
does not drain in that cycle and no write to the corrected row is granted
in it, and a drain or supersede of a slot whose row fails its parity.
Nothing else is counted. The outcomes below assume no upset in a slot
itself.

Whether a bank has a cycle with no grant between two reads depends on the
crossbar's arbitration, so the ports show the following outcomes, and
between them the order is free:

- A faulty word that is read while no other faulty row of its bank is read
  is repaired before the block is next idle (no job in a lane for two
  cycles), unless a core reset comes first or a write to its row replaces
  it. A later read of the word counts no correction, and
  ``DROPPED_WRITEBACKS`` does not change.
- Faulty words of two or more rows of one bank, read between two idle
  periods, add from 0 up to one less than their corrected reads in that bank
  to ``DROPPED_WRITEBACKS``, because the first correction of the period finds
  the slot empty. A word whose every correction was dropped is still faulty,
  every other one is repaired, and only the faulty ones add to
  ``CORRECTED_DATA`` when each word is read once more.
- A word whose write-back was superseded holds the newer, clean word.

``CONN_CONFIG`` resets to 0x00001000 (HPACK, 2048 bytes, no blocked
streams). A job samples its connection's configuration when it starts, so a
write during a job takes effect from the connection's next job. The
capacity is the decoder's setting: the HPACK SETTINGS_HEADER_TABLE_SIZE or
the QPACK SETTINGS_QPACK_MAX_TABLE_CAPACITY. After a change of protocol or
capacity the host initializes the connection.

Static-table image
------------------

Each static table is loaded at boot into its own 256 x 128-bit memory.
Rows 0 to 31 hold descriptors, four to a row: entry *i* is in row *i*/4,
bits [32(i mod 4)+31 : 32(i mod 4)].

.. list-table::
   :header-rows: 1

   * - Descriptor bits
     - Field
   * - [7:0]
     - first row of the entry's bytes
   * - [15:8]
     - name length
   * - [23:16]
     - value length
   * - [24]
     - valid
   * - [31:25]
     - zero

An entry's name bytes and then its value bytes are stored contiguously from
byte 0 of its first row, in rows 32 to 255, and byte *k* of a row is in bits
[8k+7:8k]. HPACK index *i* (1 to 61) and QPACK index *i* (0 to 98) use entry
*i*. QPACK entries 99 to 127 are loaded with the valid bit clear, because an
index past the standard table is an error (RFC 9204, Section 3.1). A
reference to an entry whose valid bit is clear is error 0x02.

Resets
------

A core reset alone clears all decoder state, the configuration registers and
the counters, holds ``s_axis_tready`` and ``m_axis_tvalid`` low, and makes
the ring node answer every request with status 1 while the ring keeps
forwarding. The memories keep their contents. After the reset ends, the
table manager clears the 32 pointer rows (one a cycle), and
``s_axis_tready`` stays low until that sweep is done and ``decode_enable``
has been set over the ring. The static tables survive a core reset and need
no reload.

A ring reset alone clears the ring node and holds ``ring_out_valid`` low for
its duration. Words inside the node and words that arrive during the reset
are lost, and so are the later words of a frame whose header the reset
removed. Frames that arrive whole after the reset pass. Decoding continues,
and the configuration is kept.

Neither side accepts a transfer while in reset.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - two lanes on one data bank in one cycle
     - round robin among lanes, one grant per bank per cycle; the loser
       waits, and each lane's words return in the order it asked
   * - an insert and a lookup on one connection
     - never at once: a connection runs either one table-modifying job or
       field sections
   * - the last insert writes of a job and the next job's reads
     - the next job of that connection starts only when every write of the
       previous one has reached its bank
   * - a ring write to a connection's settings during a job
     - takes effect from the connection's next job
   * - a close or initialization during a job of the connection
     - a close ends the job that caused it, and a section of the connection
       that started decoding in another lane finishes normally (Connection
       close); an initialization command waits, in arrival order, until
       earlier jobs have ended
   * - a reopen over the ring during a job of the connection
     - only a closed connection reopens, and only once no job of it is
       left in a lane
   * - a static-table write and decode
     - the write is refused (status 2) while decode is enabled
   * - two lanes on the static tables
     - round robin among the lanes that ask a table, one new lookup a cycle
       for each table, and each lane answered in the order of its lookups
   * - a counter clear and a counted event in one cycle
     - the event is counted or not, and the order is free
   * - a counter read while counted events are in flight
     - the count before or after them
   * - a correction write-back and an insert write (copies included) to
       the same bank and row (release 1.2)
     - the granted write wins: a write in the correction's cycle stops the
       load, and a write while the slot is full empties it, so the older
       word is never written over the newer one, and nothing is counted
   * - a copy that reads a faulty source word and then evicts that source,
       its new word landing on the same row (release 1.2)
     - either the slot drains first and the copy then writes the row, or
       the copy's write supersedes the slot; the new word stays in both
       cases, and nothing is counted
   * - an eviction of an entry whose word waits in the slot (release 1.2)
     - an eviction writes no word, so the slot drains the corrected word into
       the freed row, where no live entry reads it; a later insert there
       writes after it or supersedes it
   * - a second correction in one bank while the slot is full (release 1.2)
     - of the row in the slot: neither loaded nor counted; of another row:
       dropped and counted, unless the slot drains in that cycle, when the
       second correction loads
   * - two lanes reading one faulty word before the slot drains (release 1.2)
     - both reads are corrected and counted in ``CORRECTED_DATA``; if the
       slot is empty, the first loads it and the second is neither loaded
       nor counted; with the slot holding another row, each read is handled
       as a second correction
   * - a core reset with a full slot (release 1.2)
     - the slot empties at the reset's first clock edge without a count; it
       writes its word back only if it drains in the reset's first cycle,
       and otherwise the word keeps its single error
   * - a write-back and an armed data-bank injection (release 1.2)
     - the drain takes no injection, and the next granted insert write does
