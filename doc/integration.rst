Integration
===========

These notes are for the host logic that feeds a slice, for the chip's
bring-up software and for placing the hard block in the chip. Ports, fields
and registers are those of Interface.

Framing
-------

The host sends each HPACK header block and each QPACK field section whole,
as one job, with its connection, stream handle and kind in ``s_axis_tuser``.
A field section includes its prefix (Required Insert Count and Base). Jobs
of different connections
can follow each other in any order, but the jobs of one connection must be
sent in the order in which its protocol defines them: HPACK header blocks in
the order of their frames, and QPACK encoder-stream data in stream order.

The QPACK encoder stream is cut into chunks only at instruction boundaries
(RFC 9204, Section 4.3). The host finds them from the first byte of each
instruction, its prefix integers (RFC 7541, Section 5.1) and the string
lengths, which it skips without decoding the strings. A chunk can hold any
number of whole instructions. The host also counts
the inserts in each chunk (Insert with Name Reference, Insert with Literal
Name and Duplicate), which it needs for Insert Count Increment.

Connection start and end
------------------------

Before the first job of a new connection on a connection number, the host
writes ``CONN_CONFIG`` for that number and sends the initialize command
(kind 3, opcode 0x01). At the end of the connection it sends the initialize
command again. That drops the connection's parked sections with one record
0x0A each and empties the table, so a later connection on the same number
never sees the old entries. The command's empty beat arrives after every
record of the earlier jobs, and the number can be reused once it has
arrived. A change of protocol or capacity in ``CONN_CONFIG`` is followed by
an initialize command, because the capacity sets the modulus of the
Required Insert Count.

A connection closed by an error answers its jobs with 0x09 (Interface,
Connection close) until it is reopened, by the initialize command or by a
write to ``CONN_STATUS``. The initialize command is the usual way, because
it takes effect in order with the connection's jobs.

Decoder-stream instructions
---------------------------

The slice does not write the QPACK decoder stream (RFC 9204, Section 4.4).
The host writes it from the egress output:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Instruction
     - When the host sends it
   * - Section Acknowledgment
     - when the output of a field section whose encoded Required Insert Count
       is not zero has ended with ``m_axis_tlast`` and no error record. A
       section answered with a resubmit record is not acknowledged until its
       resubmission has been decoded.
   * - Stream Cancellation
     - when the host abandons a stream, together with the cancel command to
       the slice. It can be left out for a connection whose capacity is 0.
   * - Insert Count Increment
     - when the empty beat that ends an encoder-stream chunk has arrived
       without an error, by the number of inserts of the chunks answered so
       far that no Section Acknowledgment has covered yet

The empty beat of a chunk means that all its inserts are in the table, so
the increment is never ahead of the table. The host can send one increment
for several chunks.

Cancelled streams
-----------------

When a stream is reset or abandoned, the host sends the cancel command
(opcode 0x02) with that connection and stream handle and sends no more
sections of the stream. Parked sections of the stream are dropped without a
record. Sections of the stream that are already decoding still send their
output, which the host discards. If the host holds returned sections of the
stream (below), it drops them.

Resubmit
--------

A section that the blocked store cannot hold comes back as a resubmit
record, and the connection enters the resubmit state: every later field
section of it comes back the same way, while encoder-stream chunks are
still decoded. The sections of its stream that were still parked come back
ahead of it, each with a resubmit record of its own (Interface, QPACK
blocked sections and resubmit). The host handles it as follows.

1. A resubmit record carries only the connection and stream handle. The
   host matches it to the oldest section of that connection and stream that
   has no answer yet, because the sections of one stream are answered in
   arrival order.
2. The first resubmit record of a connection starts the host's resubmit
   state. That holds also when the host has cancelled that section's
   stream.
3. From then on, the host holds every new field section of the connection
   in its own queue and keeps sending encoder-stream chunks and the jobs of
   other connections.
4. The host sends the resume command (opcode 0x03) when every section of the
   connection that it sent after the first returned one has been answered or
   belongs to a cancelled stream, and either it has sent encoder-stream data
   for the connection after it sent the first returned section, or that
   section's stream is cancelled. The data counts from the host's own send
   of that section, not from the arrival of its record, because the inserts
   that the section needs can follow it in the ingress.
5. After the resume command, the host resends the returned sections in their
   original order, then the sections it held.

Encoder-stream data that arrived before the first returned section has
already been applied when the slice returned it, so only later data can
release it. The QPACK encoder sends the inserts that a section needs, so the
data of step 4 always comes, and the sections still parked in the slice are
answered as that data releases them. A resent section can be returned
again, and the same steps then repeat.

Lanes and throughput
--------------------

HPACK allows one header block per connection to be decoded at a time, so
*H* HPACK connections keep at most *H* lanes busy on HPACK traffic. The
slice's rate of 2 bytes a cycle for each lane is reached when the traffic
has at least as many connections, or QPACK streams with sections ready, as
there are lanes.

Register ring
-------------

The slices of a ring are chained on their ring ports. ``ring_out_data`` and
``ring_out_valid`` of one slice drive ``ring_in_data`` and ``ring_in_valid``
of the next, all on ``ring_clk``. A node passes every word on 12 ring cycles
after it arrives, so the eight slices of a ring add 96 ring cycles (384 ns)
to the trip of a frame, besides the chip's own stages. A request that enters
the ring with hop count *h* passes *h* slices and is carried out by the next
one, and its response then passes the remaining nodes unchanged.

While the core of a slice is in reset, its node keeps forwarding and answers
status 1 to its own requests. While its ring reset is held, the node
forwards nothing (Resets).

Boot
----

After both resets end, the host takes these steps.

1. It polls ``STATUS`` until bit 0 (pointer sweep done) is set.
2. It writes the HPACK and QPACK static images, four words a row
   (``HPACK_STATIC``, ``QPACK_STATIC``). A row is written when its word 3
   arrives.
3. It writes ``CONN_CONFIG`` for every connection in use.
4. It sets ``CONTROL.decode_enable``.
5. It sends the initialize command for each connection before its first
   job.

Static-table writes are refused (status 2) while decode is enabled. The
static tables survive a core reset, so they are loaded only after power-up.

Ring frame spacing
------------------

A frame is four ring words, and a node passes every word on 12 ring cycles
after it arrives. A node carries out one access at a time and answers busy
to a request that arrives while the previous one is still in progress.
Requests to one node therefore start at least 8 ring cycles apart, and
frames to different nodes can follow each other back to back. A static row
takes four write frames, so loading both images (512 rows) into one slice
takes at least 512 x 4 x 8 = 16,384 ring cycles, 66 us at 250 MHz. The eight
slices of a ring can be loaded in parallel by interleaving their frames.

Resets
------

Each reset input is asynchronous and enters a synchronizer in its own
domain, which asserts the domain's reset two edges of its clock after the
input falls and releases it two edges after the input rises (Specification,
Clocks and resets). Each clock must therefore run while its reset is held.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Ports
     - Core reset alone
     - Ring reset alone
   * - ``s_axis_tready``
     - low, and after the reset still low until the pointer sweep is done
       and ``CONTROL.decode_enable`` has been set again
     - unchanged
   * - ``m_axis_tvalid``
     - low. The egress register is cleared even while ``m_axis_tready`` is
       low, so a beat waiting on the port is withdrawn without a transfer.
     - unchanged
   * - ``ring_out_data``, ``ring_out_valid``
     - frames forwarded as usual, and every request to this node answered
       with status 1
     - ``ring_out_valid`` low for the whole reset. Words inside the node and
       words that arrive meanwhile are lost, whichever slice they are for.
   * - ``ring_in_data``, ``ring_in_valid``
     - forwarded
     - ignored

The reset check of Verification starts from every flop unknown and requires
``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` to be known and
low from the fourth edge of their clock after their reset input falls. It
runs the core reset alone for 64 core cycles, the ring reset alone for 16
ring cycles and both together for 16 ring cycles. Shorter reset pulses are
not simulated (Verification, Reset check).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Host action
   * - power-up
     - hold both resets, release them, then boot as above
   * - core reset alone
     - every job in flight is lost and every dynamic table is empty after
       it, so the host ends the HTTP connections pinned to the slice as a
       decompression failure. It waits for ``STATUS`` bit 0, writes
       ``CONN_CONFIG`` again (the reset clears it), sets
       ``CONTROL.decode_enable`` and initializes each new connection. Ring
       requests to the slice answer status 1 until the core reset ends.
   * - ring reset alone
     - a ring access in progress gets no response, and the host repeats it.
       This includes accesses to other slices whose frames pass the node
       during the reset. Decoding and configuration are not affected.

Outline and pins
----------------

The block is a rectangle of 371.63 x 249.48 um (92,714 um²), with its origin
at the lower left. The core, which holds the rows, is 367.308 x 245.16 um at
(2.16, 2.16) and leaves a margin of 2.16 um on every side (Specification,
Floorplan). Signals route on M1 to M7, and M8 and M9 carry only power. The
chip can route across the block only on the reserved M7 tracks.

The 479 signal pins stand on the west, east and south edges, and the north
edge has none. Every pin is 0.024 um wide, reaches 0.084 um into the die
from its edge, and the pins stand at a pitch of 0.096 um. Within an edge they
follow the order of their names, bit 0 of a bus first, from south to north on
the west and east edges and from west to east on the south edge. The
positions below are those of the floorplan on the frozen outline, in um from
the die origin.

.. list-table::
   :header-rows: 1
   :widths: 16 8 46 20 10

   * - Edge
     - Layer
     - Ports
     - Span (um)
     - Pins
   * - west, x = 0
     - M4
     - ingress stream, ``s_axis_tready`` included
     - y 115.680 to 133.464
     - 186
   * - east, x = 371.63
     - M4
     - egress stream, ``m_axis_tready`` included
     - y 114.144 to 135.288
     - 221
   * - south, y = 0
     - M5
     - clocks, resets, register ring, scan and test
     - x 181.152 to 187.992
     - 72
   * - north
     -
     - none
     -
     - 0

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Port
     - Edge
     - Span (um)
     - Pins
   * - ``s_axis_tdata[127:0]``
     - west
     - y 115.680 to 127.896
     - 128
   * - ``s_axis_tkeep[15:0]``
     - west
     - y 127.968 to 129.432
     - 16
   * - ``s_axis_tlast``
     - west
     - y 129.504 to 129.528
     - 1
   * - ``s_axis_tready``
     - west
     - y 129.600 to 129.624
     - 1
   * - ``s_axis_tuser[38:0]``
     - west
     - y 129.696 to 133.368
     - 39
   * - ``s_axis_tvalid``
     - west
     - y 133.440 to 133.464
     - 1
   * - ``m_axis_tdata[127:0]``
     - east
     - y 114.144 to 126.360
     - 128
   * - ``m_axis_tkeep[15:0]``
     - east
     - y 126.432 to 127.896
     - 16
   * - ``m_axis_tlast``
     - east
     - y 127.968 to 127.992
     - 1
   * - ``m_axis_tready``
     - east
     - y 128.064 to 128.088
     - 1
   * - ``m_axis_tuser[73:0]``
     - east
     - y 128.160 to 135.192
     - 74
   * - ``m_axis_tvalid``
     - east
     - y 135.264 to 135.288
     - 1
   * - ``core_clk``
     - south
     - x 181.152 to 181.176
     - 1
   * - ``core_rst_n``
     - south
     - x 181.248 to 181.272
     - 1
   * - ``ring_clk``
     - south
     - x 181.344 to 181.368
     - 1
   * - ``ring_in_data[15:0]``
     - south
     - x 181.440 to 182.904
     - 16
   * - ``ring_in_valid``
     - south
     - x 182.976 to 183.000
     - 1
   * - ``ring_out_data[15:0]``
     - south
     - x 183.072 to 184.536
     - 16
   * - ``ring_out_valid``
     - south
     - x 184.608 to 184.632
     - 1
   * - ``ring_rst_n``
     - south
     - x 184.704 to 184.728
     - 1
   * - ``scan_en``
     - south
     - x 184.800 to 184.824
     - 1
   * - ``scan_in[15:0]``
     - south
     - x 184.896 to 186.360
     - 16
   * - ``scan_out[15:0]``
     - south
     - x 186.432 to 187.896
     - 16
   * - ``test_mode``
     - south
     - x 187.968 to 187.992
     - 1

Clocks
------

``core_clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) are asynchronous to each
other and both enter on the south edge. In the shift mode both run at
100 MHz. The block's figure for each clock is its mean arrival at the
registers, as the constraints measure it: the clock arrival of every register
of the clock, midway between its early and late value, averaged over the
registers at each corner, with the clock gates and the memories left out.
Every port budget counts from this mean (Port budgets), so the chip clocks
the registers on the far side of a port path as if they were inside the
block at that arrival, or charges the difference to its own part of the
path. Sign-off holds every ``core_clk`` register on a port path within 50 ps
of the mean at every corner (Specification, Clock tree).

The table gives the routed clock tree of release 1.1 (run 19), as sign-off
measured it.

.. list-table:: Clock arrival at the registers, run 19
   :header-rows: 1
   :widths: 14 22 16 16 16

   * - Clock
     - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - mean arrival
     - 385.2
     - 293.5
     - 241.9
   * - ``core_clk``
     - worst port register from the mean
     - 23.0
     - 28.8
     - 30.7
   * - ``ring_clk``
     - mean arrival
     - 268.8
     - 211.3
     - 179.8
   * - ``ring_clk``
     - worst port register from the mean
     - 29.5
     - 25.6
     - 24.5

The worst ``core_clk`` port register is ``u_egress.skid_valid`` at every
corner. The clock gates and the memories are left out of the mean.

Port budgets
------------

A budget is the time outside the block, counted from the mean clock arrival
of the port's clock. An input budget is the longest time from the launching
edge to the pin, and an output budget the longest time from the pin to the
capturing register. A minimum of 0 means that the block meets hold with no
delay outside it. Both clocks carry 30 ps of setup and 8 ps of hold
uncertainty in both modes. Every port is taken as driven by
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Ports
     - Clock
     - Direction
     - Budget (ps)
     - Mode
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - ``core_clk``
     - input
     - 0 to 450
     - functional
   * - ``s_axis_tready``
     - ``core_clk``
     - output
     - 0 to 500
     - functional
   * - ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - ``core_clk``
     - output
     - 0 to 500
     - functional
   * - ``m_axis_tready``
     - ``core_clk``
     - input
     - 0 to 450
     - functional
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - input
     - 0 to 2,000
     - functional
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - output
     - 0 to 2,000
     - functional
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - input, output
     - 0 to 2,000
     - shift, untimed in functional
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - input, output
     - 0 to 2,000
     - shift, untimed in functional
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - input
     - asynchronous
     - both
   * - ``scan_en``
     - none
     - input
     - constant 0 in functional, and in shift at most 10,000 to every clock
       gate
     - both
   * - ``test_mode``
     -
     - input
     - constant, 0 in functional and 1 in shift
     - both

The two ready ports run against their streams and take the budget of their
direction. ``s_axis_tready`` leaves on the west edge with the output budget
of the ingress side, and ``m_axis_tready`` enters on the east edge with the
input budget of the egress side. Both are registered at the boundary
(Interface, Ports), so each ready path in the chip starts or ends at a block
register. Inside the block, only the path from a reset pin to the first
stage of its synchronizer is timed, to at most 1,000 ps without clock latency
and with no hold check. In the shift mode the scan flops' enables are held
at 1, and the path from ``scan_en`` to the test enable of every clock gate is
bounded in the same way to one shift period, so the clocks pass the gates and
the flops behind them are timed. Neither mode times a change of ``scan_en``
at the scan flops or of ``test_mode``, so the chip's test constraints must
cover the change of ``scan_en`` between shift and capture.

Supply pins and bumps
---------------------

The block takes its supplies only through its M9 straps, which are its VDD
and VSS pins. They run north and south over the core at a pitch of 21.6 um
for each rail (Specification, Power).

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 44 20

   * - Rail
     - Layer
     - Width (um)
     - Strap centres, x (um)
     - Straps
   * - VDD
     - M9
     - 1.6
     - 10.76 + 21.6 *k*, *k* = 0 to 16
     - 17
   * - VSS
     - M9
     - 1.6
     - 7.56 + 21.6 *k*, *k* = 0 to 16
     - 17

The chip feeds the straps from flip-chip bumps of 16 um above the block, in
the checkerboard of Specification, Power. Rows stand 21.6 um apart with VSS
on the outer rows, and the columns of each rail stand on every second strap
of that rail, alternating with those of the other rail.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 28 16

   * - Rail
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
     - Feed points
   * - VDD
     - 45
     - 10.76 + 43.2 *i*, *i* = 0 to 8
     - 38.34 + 43.2 *j*, *j* = 0 to 4
     - 135
   * - VSS
     - 48
     - 8 columns (Specification, Power)
     - 16.74 + 43.2 *j*, *j* = 0 to 5
     - 144

The sign-off configuration models each bump as three feed points on the M9
strap under it, at the bump's centre and 6 um north and south of it. Its
feed points are generated from the bump plan and the die by
``scripts/power_sources.py``, whose ``--check`` option fails when they no
longer match. The drop figures below hold for bumps at these places, and a
chip bump plan that differs needs the analysis repeated with its own feed
points.

Static IR drop
--------------

The static drop inside the block is limited to 3% of the supply on each
rail, 21 mV at 0.70 V, measured from the feed points down to the cells and
macros at the typical corner. The analysis holds each feed point at the
supply, so the drop in the bumps and in the chip's grid above M9 comes on top
of it. This limit is the block's share of the chip's drop budget, and the
chip keeps the rest for its own grid. The power that the analysis takes and
the first-order budget by layer are given in Specification, Power. Every drop
figure of the block is an estimate (Estimates).

Reserved M7 tracks
------------------

Every third M7 track, counted from the first track at or east of the core
origin, belongs to the chip across the whole height of the die. The block
puts no wire, via or supply shape on these tracks and keeps a routing
obstruction of one wire width on each. The abstract LEF covers M7 except for
a channel along each reserved track that holds one minimum-width wire with
one spacing on either side, so a chip wire on these tracks must be of the
minimum width and centred on the track (Verification, Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - M7 track pitch
     - 0.064 um, first track at x = 0.016 um
   * - reserved track pitch
     - 0.192 um
   * - first reserved track
     - x = 2.192 um
   * - last reserved track
     - x = 371.600 um
   * - reserved tracks
     - 1,925
   * - extent of each
     - y = 0 to 249.48 um

The block's own M7 straps stand midway between the two own tracks of a
period (Specification, Power), so they leave every reserved track free.

Scan
----

Every flop of the block is a scan flop on one of 16 chains, which shift at
100 MHz in the shift mode. Chains 0 to 14 hold the ``core_clk`` flops and
chain 15 the ``ring_clk`` flops, so no chain crosses a clock domain.
``scan_en`` is the shift enable of every flop and the test enable of every
clock gate, and the shift mode's constraints hold the flops' shift enables
at 1 while the gates pass their clocks. ``test_mode`` is read by no logic in the block and is kept for
the chip's test controller. During capture the synchronized resets take the
values loaded into their synchronizers (Specification, Test).

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 13
     - ``scan_in[n]``, ``scan_out[n]``
     - ``core_clk``
     - 1,174 each
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``core_clk``
     - 1,167
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 315

The 16 chains hold all 17,918 flops of the netlist (the placed netlist of
commit d01761b; release 1.1 had 15,096). The longest chain takes 1,174
shift cycles, 11.74 us at 100 MHz. A chain can invert between its input
and output, and the hand-off netlist gives its parity. The scan ports are
timed only in the shift mode (Port budgets).

Estimates
---------

The memories have an abstract layout view and a typical timing view only,
so these figures are estimates:

- every static IR drop figure, because the analysis adds a fixed power for
  each macro and feeds it through the supply pins of its abstract view
- the workload power of the block, which takes the memories at those fixed
  powers
- the setup and hold slack of every path that starts or ends at a memory,
  which is timed at every corner from the typical view with a derate of 10%
  instead of 5%

The outline, the pin places, the reserved tracks, the port budgets and the
register clock arrival do not rest on the memory models.
