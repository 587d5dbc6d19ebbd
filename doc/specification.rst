Specification
=============

Snakefly-HDEC is one header decompressor slice of a SmartNIC that has eight
of them. Flow steering pins 32 connections to each slice. The slice decodes
HPACK header blocks (RFC 7541) and QPACK field sections and encoder streams
(RFC 9204) in three decode lanes, against per-connection dynamic tables held
in SEC-DED protected SRAM, and returns the decoded names and values on a
128-bit AXI4-Stream. It is one flat block, ``hdec``, on ASAP7 at 1.0 GHz.
What is seen at the ports and registers is given in Interface, and the
module boundaries in Microarchitecture.

Units and data flow
-------------------

A job (header block, field section, encoder-stream chunk or command) enters
the ingress port register on the west edge. The dispatcher decodes the
QPACK prefix of a field section, decides whether the section runs, parks or
is returned, and hands each job to one lane through that lane's beat register.
A lane parses the representations, decodes prefix integers and Huffman
strings, asks the table manager for dynamic entries and the static-table
unit for static ones, sends insert words for new entries, and packs the
field lines into egress beats. The table manager translates indices,
reads descriptors and issues word requests to the eight data banks through
the crossbar. The egress unit merges the beats of the lanes and the
dispatcher's records into the egress port register on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Function
     - Memories
   * - ``hdec_ingress``
     - port register, job framing, one beat register per lane
     -
   * - ``hdec_dispatch``
     - lane assignment, order per connection and stream, QPACK prefix,
       parking, replay, resubmit, commands, records of closed connections
     -
   * - ``hdec_blocked``
     - parked-section store
     - 2 x ``fakeram_256x64``, (64,57) code
   * - ``hdec_lane`` (3)
     - parser, prefix integers, lookups, inserts, output packing
     -
   * - ``hdec_huffman`` (3)
     - Huffman decoder, up to two symbols a cycle
     -
   * - ``hdec_table_mgr``
     - connection state, translation, descriptors, insert addressing,
       eviction, pointer sweep
     - 8 x ``fakeram7_256x34``, 1 x ``fakeregfile_32x46``
   * - ``hdec_xbar``
     - lane request ports, bank arbitration, return routing
     -
   * - ``hdec_bank`` (8)
     - bank port, (39,32) encode and decode, error injection
     - 1 x ``fakeram7_2048x39`` each
   * - ``hdec_static``
     - HPACK and QPACK static tables, one shared lookup port
     - 2 x ``fakeram_256x128``
   * - ``hdec_egress``
     - merge of lane beats and records, egress skid register
     -
   * - ``hdec_ring``, ``hdec_regs``
     - ring node on ``ring_clk``, registers and counters on ``core_clk``
     -

The lane count ``LANES`` in ``hdec_pkg`` is 3. Three to six are allowed, and
the count was set after the first synthesis as the one nearest to 50,000
placed cells. With four lanes synthesis gave 102,368 cells, and with three
84,140; each lane is about 13,000. Sizes in this document that depend on the
lane count are given for 3 unless they say otherwise.

Lookup pipeline
---------------

An indexed lookup must deliver its first corrected word to the lane within
10 cycles of the lane's lookup request register, to any bank, without
contention. Every bank has the same stage count, so the latency is fixed.
The path has 7 registered stages, which leaves 3 cycles in reserve for
pipeline stations that placed timing may need.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Place
   * - 0
     - lane lookup request register
     - lane, west third
   * - 1
     - index translation from the connection state in flops, descriptor
       macro arbitration, descriptor macro read
     - table manager
   * - 2
     - table manager's request register, first word address from the
       descriptor
     - descriptor column
   * - 3
     - lane request port register, bank arbitration
     - crossbar, east side of the table manager
   * - 4
     - bank port register
     - pair channel, top
   * - 5
     - data read at the macro output
     - pair channel, bottom
   * - 6
     - (39,32) decode, return register
     - pair channel, bottom
   * - 7
     - lane return register
     - crossbar, beside the lanes

After the first word, the rest of the entry follows one word a cycle, because
successive words of a connection lie in successive banks. A lane keeps two
lookups in flight, and it holds further read requests (``ret_hold``) while
its return buffer has no room for the words already in the pipeline. Insert
writes use the same request ports and banks.
Static-table lookups go to ``hdec_static`` and are not part of this path.
The latency is measured at the farthest bank on the RTL and on the routed
netlist, and the bus plan records every station, repeater spacing and layer.

The longest hop is the return from the easternmost pair channel (x about
316 um) to a lane return register in the west third (x about 40 um), with a
vertical leg of up to 120 um, about 400 um in all. A repeated M6 wire costs
about 55 ps per 100 um at the slow corner, so the wire takes about 220 ps and
leaves about 580 ps of the 800 ps logic budget for the return selection.
The request hop from the port register to the top of the farthest pair
channel is about 290 um. Neither hop needs a station on this estimate.

Memories and data layout
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Macro
     - Count
     - Size (um)
     - Contents
   * - ``fakeram7_2048x39``
     - 8
     - 20.33 x 166.6
     - entry words, (39,32) codewords
   * - ``fakeram7_256x34``
     - 8
     - 8.93 x 42.0
     - descriptors
   * - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - connection pointer rows, 1R1W
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - parked sections, (64,57) codewords
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - HPACK and QPACK static images

The only timing view of these macros is typical, so every timing and power
figure that rests on them is an estimate.

Entry words
~~~~~~~~~~~

Each connection owns a ring of 512 words of 32 bits (2 KiB). Word *w* of
connection *c* is stored in bank (*w* + *c*) mod 8 at row {*c*, *w*\[8:3\]}
(5 + 6 = 11 bits, 2048 rows). Consecutive words of one connection rotate
through all eight banks, and the rotation starts at a different bank for
each connection, so four busy connections share all banks evenly whatever
their numbers. Byte *k* of an entry is in word *k*/4 of the entry, bits
\[8(*k* mod 4)+7 : 8(*k* mod 4)\]. An entry starts on a word boundary with its
name, and the value follows the name's last byte directly.

An entry of *n* name bytes and *v* value bytes takes ceil((*n* + *v*)/4)
words, which is less than its size *n* + *v* + 32 divided by 4. A table
whose entries fit its capacity (at most 2048 bytes) therefore always fits
its 512 words, and the words of a new entry never land on an entry that
stays in the table. Whole words are always written, so no write needs a
read first.

Descriptors
~~~~~~~~~~~

Descriptor macro *c*\[2:0\] holds 64 slots for each of its four connections
at row {*c*\[4:3\], *slot*}. The slot of an entry is its absolute index mod
64, because a table of 2048 bytes holds at most 2048 / 32 = 64 entries.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - first word of the entry
   * - [19:9]
     - name length in bytes
   * - [30:20]
     - value length in bytes
   * - [32:31]
     - absolute index bits [7:6], compared on every read
   * - [33]
     - even parity over [32:0]

A lookup whose descriptor fails parity, or whose index bits do not match,
answers with ``lk_rsp_error``, and the lane closes the connection with error
0x02.

Pointer rows
~~~~~~~~~~~~

The pointer file holds one 46-bit row for each connection. The write
pointer is not stored, because it follows from the newest entry's
descriptor (first word plus its word count).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - insert count mod 256
   * - [14:8]
     - insert count mod 2 x MaxEntries
   * - [21:15]
     - entry count, 0 to 64
   * - [33:22]
     - table size in bytes
   * - [45:34]
     - in-band maximum size (HPACK size update, QPACK Set Dynamic Table
       Capacity)

QPACK encodes the Required Insert Count modulo 2 x MaxEntries (RFC 9204,
Section 4.5.1.1), with MaxEntries = floor(capacity / 32) from the
connection's configured capacity. When 2 x MaxEntries does not divide 256,
the count modulo 2 x MaxEntries cannot be derived from the 8-bit count once
the count has passed 256. At a capacity of 1536 (MaxEntries 48, FullRange
96), a count of 300 keeps 44 in the 8-bit field, and 44 mod 96 is 44 where
300 mod 96 is 12. A section with Required Insert Count 300 encodes 13 and
would be decoded as 12. The row therefore keeps the count modulo 2 x
MaxEntries (at most 128, 7 bits) beside the 8-bit count, which the lanes use
for absolute indices. A flag per connection, held in flops beside the
pointer file, records that the count has reached 256, so that the error
checks of the decoding algorithm, which need to know whether the count is
below MaxEntries, work on the full value. Both counters and the flag are
cleared by the initialize command, the reopen and the pointer sweep. A
change of capacity changes the modulus, so the host initializes the
connection after it (Interface, Registers).

While a connection has a job in a lane, the table manager holds its row in
flops in that lane's slot, loaded at open and written back at close of a
table-modifying job, so a lookup never waits for the pointer file.

Blocked store
~~~~~~~~~~~~~

The two 256 x 64 macros form 512 rows of 57 data bits, each row holding 7
bytes of a parked section and a flag for the section's last row, 3,584 bytes
in all. Rows are allocated in 64 chunks of 8 rows (56 bytes), linked
through a 64-entry link table in flops with a free list. A record table of
16 entries in flops holds, for each parked section, the connection, the
stream handle, the Required Insert Count mod 256, the first chunk and the
length. A section that finds too few free chunks or no free record is
returned with the resubmit mark.

Static tables
~~~~~~~~~~~~~

The static images are loaded over the ring at boot, in the layout of
Interface, Static-table image. They have no check bits, because every
128-bit row is used, and they are written only while decode is disabled.

ECC
---

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Memory
     - Code
     - Action
   * - data banks
     - (39,32) Hsiao
     - single error corrected in line and counted, double error closes the
       connection (0x04)
   * - blocked store
     - (64,57) Hsiao
     - single error corrected and counted, double error closes the
       connection (0x05)
   * - descriptors
     - even parity
     - error closes the connection (0x02)
   * - pointer file, static tables
     - none
     -

The codes are odd-weight-column SEC-DED codes (Hsiao): every column of the
check matrix has odd weight, so a single error gives an odd-weight syndrome
and a double error an even, non-zero one. The dynamic table is the only
copy of its data, so an error must be corrected rather than refetched
(Case Study: ECC in Processor Caches, Section 02). The decoder is placed in
its own stage after the registered read (Case Study: ECC in Processor
Caches, Section 06), edge 6 of the lookup pipeline. Error injection inverts
one or two bits of the codeword on the next write (Interface, ``INJECT``).
A word with three or more errors can be miscorrected, which SEC-DED cannot
avoid.

Ordering rules
--------------

These rules hold inside the block. The outcomes at the ports are those of
Interface, Contention. The two Murphi models check them (Model Results).

1. A connection has either one table-modifying job (HPACK header block or
   encoder-stream chunk) or any number of field sections in the lanes, never
   both.
2. A job whose ordering predecessor is queued or running in a lane joins
   that lane behind it. The predecessor of a table-modifying job is the
   previous one of its connection, and that of a field section is the
   previous section of its connection and stream. A lane holds one running
   and one queued job.
3. The dispatcher decides whether a section is blocked only when no
   table-modifying job of its connection is in a lane, from the insert
   count in the pointer file, so every encoder-stream chunk that arrived
   before the section has been applied.
4. A section is parked when its Required Insert Count is above the insert
   count, or when an earlier section of its stream is parked. A parked
   section is released while its count is at most the insert count and no
   earlier section of its stream is parked. Released sections of one
   connection are replayed in arrival order, and before the dispatcher
   takes the next ingress job of that connection.
5. A table-modifying job closes only when every one of its insert writes
   has been granted a bank. A granted write is performed before any later
   grant of the same bank.
6. A lane's lookups, insert words, commits and size updates pass the table
   manager in the lane's issue order. An insert word never enters the
   request port ahead of the words of an earlier lookup.
7. A copy (HPACK indexed-name literal with indexing, QPACK Duplicate or
   insert with name reference) sends new word *k* only after source word
   *k* has returned. Every source word is then read before the new entry can
   overwrite it, also when the source is the entry that the insert evicts.
8. A commit or size update evicts by reading the oldest descriptor, one a
   cycle, and writes the new descriptor only after the last eviction, since
   the new entry's slot can be the oldest entry's. The lane's next operation
   waits meanwhile. The connection state in flops is updated when the commit
   completes, so the next lookup translates against it.
9. A lane's request port register holds one request until its bank grants
   it. Every bank returns at the same fixed latency after its grant, so a
   lane's words return in order and at most one a cycle.
10. A close purges the parked sections of its connection, one record each,
    once no job of the connection is in a lane. Later jobs of the closed
    connection are answered with 0x09 only after that purge. The reopen and
    the initialize command wait for the purge.
11. The initialize command waits until no job of its connection is in a
    lane. The cancel command drops the parked sections of its stream at
    once, without a record, and leaves sections of the stream in lanes to
    finish.
12. While a connection is in the resubmit state, every field section of it
    is returned at once. Table-modifying jobs still run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``core_clk``
     - 1.000 ns (functional), 10 ns (shift)
     - every unit but the ring node
   * - ``ring_clk``
     - 4.000 ns (functional), 10 ns (shift), asynchronous to ``core_clk``
     - ring node

Every transfer between the ring node and the core registers is a four-phase
request and acknowledge through ``hdec_sync``, with the address and data
held stable from request to acknowledge. All flops have synchronous resets,
because the ASAP7 scan flops have no asynchronous reset. Each reset input
passes through ``hdec_reset_sync`` in its own domain, which asserts its
output two clock edges after the input falls and releases it two edges after
the input rises, so the clock must run during reset.

A core reset alone clears every decoder flop and the configuration
registers. The ingress and egress handshakes are held off from the first
cycle of the synchronized reset (Interface, Resets). The SRAMs keep their
contents. After the reset, the table manager clears the 32 pointer rows, one
a cycle, and the wrap flags, then raises ``sweep_done``. A synchronized copy
of the core reset state makes the ring node answer status 1. The ring side
drops its request when it sees that state, and the core side accepts a new
request only after it has seen the request low once after its reset, so a
request that was open when the reset came is never carried out late.

A ring reset alone clears the ring node and holds ``ring_out_valid`` low.
The core side sees the request fall and ends its half of the handshake, and
the ring side starts a transfer only when request and acknowledge are both
low. Decoding and configuration are not affected.

Every clock-gate enable, explicit or inferred, is ORed with its domain's
synchronized reset, so that a gated register still resets. Explicit
``hdec_clock_gate`` cells gate each data bank's memory for its accesses and
the wide registers of the lane units (byte slots, packer stages, queue
entries). Yosys infers gates for the remaining enabled registers. No gate
drives another, so every register is at most one gate below its clock
root.

Clock tree
----------

``core_clk`` enters on the south edge and clocks 14,882 flops, about 475
clock gates and the 21 memories. ``ring_clk`` clocks the ring node's 312
flops. The tree is built for the two root nets only, so each clock gate is a
leaf of the tree and drives its registers without buffers of its own. A gate
whose registers are spread out would otherwise get a subtree, be clocked that
much earlier than the registers that launch its enable, and lose the
difference from its enable path. The tree builder puts the gates on a tree of
their own beside the ungated registers' tree and balances the two.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - Value
     - Reason
   * - clock gate cell
     - ``ICGx4`` (LVT)
     - 24 clock pins of 0.46 fF and about 15 fF of wire make 26 fF, which
       it drives in about 50 ps with a 75 ps edge at SS
   * - registers per gate
     - at most 24, within 30 um (half-perimeter)
     - a gate with more, or with registers further apart, is split into
       copies by location, each with the same enable and test enable
   * - tree buffer
     - ``BUFx12`` (LVT) only
     - one cell keeps the delay of every level alike
   * - wire model of the tree
     - M5 resistance and capacitance
     - the tree is routed on M4 and above; the platform's default clock
       wire is three times as resistive as M5
   * - memory clock pins
     - off the tree while it is built, then each on its own ``BUFx12``
       from the nearest leaf net of its clock
     - the tree builder would clock the memories on a tree of their own,
       well ahead of the registers around them
   * - port budgets
     - the constraints are read again after the tree
     - input and output delays count from the mean register arrival
   * - gate copies' places
     - each on a spot of its own
     - the tree builder keys its sinks by location and drops the clock of
       all but one gate on a spot
   * - gate tree clustering
     - ten gates to a leaf buffer, within 50 um
     - the default, four within 333 um, gave leaf wires of 111 ps at SS
   * - port registers
     - moved in the tree where more than 35 ps from the mean arrival, after
       the tree
     - sign-off holds them within 50 ps of the mean at every corner; a gate
       late by more than 70 ps is clocked from the level above its leaf, a
       late register from an earlier copy of its gate, and an early register
       gets a buffer
   * - hold repair
     - delay cells ``HB1xp67`` to ``HB4xp67`` allowed, 15 ps margin, and a
       delay cell of its own for each endpoint that repair leaves
     - the scan paths between neighbouring gates need delay, which a delay
       cell gives with a fraction of the buffers
   * - setup and slew repair
     - 25 ps of setup margin, 20% of slew and capacitance margin
     - run 11 missed setup by 34 ps and slew on 175 pins at sign-off after
       repair without them

Test
----

Every flop becomes a scan flop. Scan insertion stitches them by location into
16 chains: 15 in the core domain and one in the ring domain, so no chain
crosses a domain. No chain ends on the first stage of a synchronizer.
``scan_en`` drives the SE pin of every clock gate, inferred ones included,
so that every flop shifts. The synthesized netlist has about 15,200 flops,
so a core chain holds about 990 flops and loads in 9.9 us at 100 MHz; the
ring chain holds 312. The reset synchronizers are scan flops like the others, so
during capture the synchronized resets are set by the loaded pattern, and
no logic reads ``test_mode``. The port is kept for the chip's test
controller.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - shift enable, SE of every clock gate
   * - ``test_mode``
     - high during scan test, unread in the block
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain 15 belongs to the ring domain, and the outputs are tied low in
       the RTL

Floorplan
---------

The core is sized from the instance area at the starting utilization of
50%:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - 8 x ``fakeram7_2048x39`` (20.33 x 166.6)
     - 27,096
   * - 8 x ``fakeram7_256x34`` (8.93 x 42.0)
     - 3,001
   * - 1 x ``fakeregfile_32x46`` (6.08 x 16.8)
     - 102
   * - 2 x ``fakeram_256x64`` (16.72 x 42.0)
     - 1,404
   * - 2 x ``fakeram_256x128`` (16.72 x 84.0)
     - 2,809
   * - macros
     - 34,412
   * - standard cells, about 50,000 (estimate)
     - 7,500
   * - instances
     - 41,912
   * - core at 50% utilization, 1.5 to 1
     - 83,824

The core is therefore about 355 x 237 um (84,135 um², 49.8% utilization),
snapped by the floorplan script to the placement grid. The outline is fixed
at RTL freeze from the synthesized area.

The data banks are 166.6 um tall. Centred vertically, they leave
(237 - 166.6) / 2 = 35.2 um above and below for the north channel (requests)
and the south channel (returns and the egress stream). They stand in a row
of four mirrored pairs. In each pair the left bank is MY and the right R0,
so that both pin edges (all pins are on the macro's west edge) face a
14 um pair channel that holds the two bank controllers. Address and control
pins are near the top of the macro and read data near the bottom, so the
bank port register sits at the top of its channel and the decoder and
return register at the bottom. A pair is 20.33 + 14 + 20.33 = 54.66 um wide,
and pairs stand back to back with a 1.08 um gap, so the row is
4 x 54.66 + 3 x 1.08 = 221.9 um wide.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - x (um)
     - Contents
   * - west third
     - 0 to 121.1
     - ingress register at the west edge, dispatcher, blocked store,
       lanes, static tables, table manager, descriptor column, pointer file
   * - bank row
     - 121.1 to 343.0
     - 8 data banks in 4 pairs, y 35.2 to 201.8
   * - egress strip
     - 343.0 to 355.0
     - egress port register, egress pins
   * - north channel
     - 121.1 to 343.0
     - y 201.8 to 237.0, request buses
   * - south channel
     - 0 to 355.0
     - y 0 to 35.2, returns, egress stream, ring node near the centre

The descriptor column stands against the bank row as two columns of four
``fakeram7_256x34`` whose pin edges face a shared channel of 14 um, with
the pointer file above the east column, so the table
manager and the crossbar request ports sit next to the bank row. The static
tables stand beside the lanes and the blocked store beside the dispatcher.
Every macro has a halo of 2 um for pin access and the straps. The
descriptors in a column stand 1.08 um apart (4 x 42.0 + 3 x 1.08 = 171.2 um),
because the lowest read-data pin of each lies next to its bottom edge and
would otherwise face the M4 obstruction of the macro below.

The north channel carries the lane request buses (about 48 bits each, 144
wires for 3 lanes) on M6 and M4, which have 550 and 733 tracks across
35.2 um, so they use under a fifth. The south channel carries the 8 return
buses (37 bits each, 296 wires) west and the merged egress stream (about
220 wires) east, under half of its M4 and M6 tracks. A pair channel has 291
M5 tracks and 145 free M7 tracks for the vertical legs.

The pins are placed by query from the bus names: ingress on the west edge
(186 pins over 237 um), egress on the east edge (221 pins), and the ring,
clocks, resets and test ports on the south edge near its centre.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - VDD and VSS followpins on every row, 0.018 um
   * - M5
     - vertical straps, 0.12 um, a VDD and VSS pair every 5.4 um over cells,
       and a pair every 1.08 um over every macro, which meet all its M4
       supply bars
   * - M6
     - horizontal straps, 0.288 um, a pair every 10.8 um
   * - M7
     - vertical straps of the minimum width, 0.032 um, one every four
       periods of three tracks (0.768 um), VDD and VSS alternating, each
       midway between the two own tracks of its period
   * - M8
     - horizontal straps, 1.6 um, every 21.6 um, each over an M6 strap of
       its net (VDD at y = 26.84 + 21.6 *k*, VSS at y = 15.66 + 21.6 *k*)
   * - M9
     - vertical straps, 1.6 um, VDD at x = 10.76 + 21.6 *k* and VSS
       3.2 um to the west, pins of the block

Coordinates are from the die origin. A strap on an own M7 track would put its
via landings within one spacing of the reserved track beside it, and the next
legal M7 width (0.16 um) would cover a reserved track, so the M7 straps keep
the minimum width, stand between the own tracks and are many. Because every
M8 strap lies over an M6 strap of its net, the M7 straps join the two through
stacked vias at each crossing instead of along their resistive length.

The chip feeds the block from flip-chip bumps of 16 um above it, at a pitch
of 43.2 um for each rail. The VDD bumps stand on the VDD M9 straps at
x = 10.76 + 43.2 *i* (i = 0 to 8) and y = 34.56 + 43.2 *j* (j = 0 to 4),
and the VSS bumps on the VSS straps at x = 29.16 + 43.2 *i* (i = 0 to 7)
and y = 12.96 + 43.2 *j* (j = 0 to 5), so the two rails form a
checkerboard centred on the die. Each bump is modelled as three feed points on the strap under
it, at its centre and 6 um to either side.

Static IR drop is limited to 3% per rail, 21 mV at 0.70 V. The analysis takes
4 mW for each ``fakeram7_2048x39`` and 1.5 mW for every other macro (51.5 mW
for the 21 macros) and the cell power from the workload run (about 30 mW,
an estimate), about 116 mA in all.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget (mV)
     - First-order estimate (mV)
   * - M8 and M9 mesh from a feed
     - 8
     - 5
   * - M5 to M8 via stacks
     - 4
     - 1.3 (4 cuts)
   * - M5 straps between M8 straps
     - 4
     - 1.8
   * - M1 and M2 followpins
     - 2
     - 0.1
   * - reserve
     - 3
     -

The chip's top level adds its own drop above M9, so this limit is the
block's share of the chip's budget.

Layers
------

Signals route on M1 to M7. M8 and M9 carry only power. One third of the M7
tracks across the whole block, every track whose index on the M7 grid from
the core origin is a multiple of 3, is reserved for the chip's buses. Those
tracks get routing obstructions and carry no block wiring, signal or
supply. Requests run east on M6 and M4 in the north channel, returns and
the egress stream on M6 and M4 in the south channel, and the vertical legs in
the pair channels on M5 and M7.

Timing budget
-------------

The budget is set at the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - 30
   * - clock skew and OCV on the clock tree (estimate)
     - 30
   * - flop clock to output (estimate)
     - 55
   * - flop setup (estimate)
     - 25
   * - scan multiplexer in front of a flop (estimate)
     - 20
   * - OCV on 800 ps of data path (5%)
     - 40
   * - left for logic and wire
     - 800

That is about 12 to 16 levels of simple gates with their wires. The Huffman
bit-position loop is the lane's critical path and closes within one cycle.
Hold closes at SS and FF with 8 ps uncertainty. SLVT is at most 28% of the
cells. Flops, clock gates and clock buffers are LVT, and synthesis maps the
logic to RVT and LVT, with SLVT only where repair needs it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Ports
     - Delay
     - Budget inside the block
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - input 450 ps
     - 450 ps from the pin to the ingress port register, which is placed at
       the west edge
   * - ``m_axis_tready``
     - input 450 ps
     - registered at the boundary: it drives only the enable of the egress
       port register and a capture flop beside it
   * - ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - output 500 ps
     - driven from the egress port register in the east strip
   * - ``s_axis_tready``
     - output 500 ps
     - driven from a register at the west edge
   * - ``ring_*``
     - 2.0 ns each way
     - on ``ring_clk``, registered at the boundary

An output path has 1000 - 500 - 30 = 470 ps from the clock edge at the pin.
The clock insertion delay to the output registers is held to 150 ps, which
leaves 470 - 150 - 55 - 25 (OCV) = 240 ps for the wire from the register to
the pin. The minimum input delay is 0, so every input path gets at least the
insertion delay plus the hold time in delay cells from the hold repair.
Because ``m_axis_tready`` reaches the merge only through its capture flop,
the egress unit keeps a skid register behind the port register. Likewise
the ingress unit keeps a skid register, because ``s_axis_tready`` falls a
cycle after the decision to stop.

Throughput
----------

Each lane sustains two decoded bytes a cycle of Huffman text, so the slice
must sustain 2 x ``LANES`` bytes a cycle. The Huffman engine decodes two
symbols in a cycle when the code at the head of its window and the code that
follows it are both at most 8 bits long, and one symbol otherwise. Both
codes belong to one string, so a string's last symbol takes a cycle of its
own. The parser hands the strings to the engine back to back. A string's
padding is consumed with its last symbol. The 74 symbols whose codes are at most 8 bits
(RFC 7541, Appendix B) are the digits, the letters, the space and
``% - . / = _ : & * , ;``.

.. list-table::
   :header-rows: 1

   * - Field content
     - Engine cycles
   * - Huffman string of *n* symbols, all codes at most 8 bits
     - ceil(*n* / 2)
   * - Huffman string with longer codes
     - one cycle for each pair of successive codes of at most 8 bits, and one
       for each other symbol
   * - raw literal of *n* bytes
     - ceil(*n* / 4)
   * - dynamic entry of *n* bytes
     - 7 cycles latency, hidden while two lookups are in flight, then
       ceil(*n* / 4)
   * - static entry of *n* bytes
     - ceil(*n* / 16) after the static lookup
   * - prefix integers, string headers
     - none, the parser runs ahead

HPACK allows one job per connection at a time, so *H* HPACK connections keep
at most *H* lanes busy on HPACK. Four HPACK connections give at most
8 bytes a cycle with four lanes, and five or six lanes raise throughput only
through QPACK field sections of different streams, which run in parallel.

The throughput workload has four connections: two HPACK, with request and
response header blocks in the style of RFC 7541, Appendix C.4 and C.6, and
two QPACK with four concurrent streams each, whose sections reference
entries inserted on their encoder streams. Its figure is the count of
``m_axis_tkeep`` bytes in non-record beats over the cycles of the measured
window, and it must be at least 2 x ``LANES``. The same workload on
connections 0, 8, 16 and 24, whose descriptors share one macro, must meet
the same figure. A Huffman-only run of literals whose codes are all at most
8 bits reports their rate over the whole block. The ingress streams a job
into its lane at the lane's pace and starts the next job only when the
current one has entered its lane, so long Huffman-only jobs keep one lane
busy at a time and that figure is the engine's own rate, which must be
2 bytes a cycle.
