Model Results
=============

Two Murphi models check the ordering and replay rules of the block and the
correction write-back of its data banks. ``model/murphi/run.sh``
generates the verifiers with Rumur, compiles them with
``cc -O2 -mcx16 -pthread`` and runs every configuration with 4 threads and a
limit of 300 s. It then runs each variant that breaks one rule and requires
a counterexample from it, so every check is shown to fail on a bad design.
Build products and logs are written to ``build/model_check/``.

The figures below are from a whole run of ``make model`` on commit c351ce6,
in which every configuration and each of the 20 variants passed in about 14
minutes (load average 3 to 6 on 15 cores when sampled). A run on commit
cb42a06, before variant 12, passed in about 16 minutes under a load of 9 to
15 and explored the same state counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and size
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages_collide``
     - messages: 2 connections, 2 streams, 2 lanes, 2 store slots, 2 field
       sections, 2 inserts a connection, one initialize, one cancel, one
       uncorrectable word
     - 10,502,916
     - 31,669,023
     - 50 s
     - no error
   * - ``messages_store``
     - messages: as above with 4 field sections, 1 insert a connection, one
       cancel, no initialize and no uncorrectable word
     - 24,466,257
     - 72,615,471
     - 139 s
     - no error
   * - ``table_pipeline``
     - pipeline: 2 lanes, 2 connections sharing a descriptor macro, 2 banks,
       a ring of 3 words, 2 descriptor slots, capacity 5, entries of 1 or 2
       words, 3 inserts on connection 0 and 1 on connection 1
     - 13,719,380
     - 53,512,256
     - 255 s
     - no error
   * - ``table_pipeline_writeback``
     - pipeline with the write-back slots: as above with 2 upsets of a word
       or a slot's row parity, connection 1 from word 1, each lane on its own
       connection and no size updates
     - 2,012,142
     - 6,656,056
     - 35 s
     - no error
   * - ``table_pipeline_rowupset``
     - as ``table_pipeline_writeback``, with an upset slot row that names
       another row of its bank
     - 2,079,367
     - 6,872,321
     - 35 s
     - no error

The pipeline model is that of commit 5c5f5ec and explores the state counts of
the runs before. ``table_pipeline`` took 255 s, 45 s under the limit, and
260 s in the run on cb42a06. An earlier run under a load of 14 to 16 stopped
it at the limit. The messages model changed with the stream take-out
(below). The collide size never fills the store, so it explores the states
that it explored before the take-out. The store size explores fewer states
than the model before it. The run of commit c4e846c below was made on this
machine just before the change, under a load of about 13.

.. list-table::
   :header-rows: 1

   * - Run of ``messages_store``
     - States
     - Rules fired
     - Time
   * - commit c4e846c, before the take-out
     - 26,714,525
     - 81,278,413
     - 145 s
   * - commit c351ce6
     - 24,466,257
     - 72,615,471
     - 139 s

The sizes are the smallest at which two lanes meet on one bank, a table job
meets a section of its connection, and the store overflows while sections of
one stream are parked.

Messages model
--------------

``model/murphi/messages.m`` models the host, the ingress queue (2 jobs), the
dispatcher with the blocked store, the lanes with their request ports, the
table manager's per-connection state and one abstract bank. Every ingress job
is one message. A table job (HPACK header block or encoder-stream chunk)
reads the newest entry, when there is one, and inserts one entry. A field
section reads the entry below its Required Insert Count. Commands are the
initialize, cancel and resume commands of the interface. The bank grants the
heads of the lanes' request ports in any order, which includes every round
robin outcome. Each word holds the generation of the table that wrote it, so
a word left over from before an initialization is recognized as stale.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - One table job holds a connection, never together with a section of
       that connection.
   * - data
     - Every lookup returns the word written by the current table, so no
       read passes an insert write still waiting at a bank.
   * - order
     - Field sections of one connection and stream leave in arrival order,
       error, purge and resubmit records included, so every answer belongs
       to the oldest open section of its stream. Table jobs of one connection
       leave in arrival order.
   * - records
     - The host takes every resubmit record for the section that the
       dispatcher returned. The host never resends a section while a later
       section of its stream is open, so arrival order and section number
       agree (variant 12 breaks it).
   * - unexpected messages
     - A return word with no lookup waiting, a second word in a lane return
       register, an insert write that the table manager did not count, and a
       section or initialize that meets table work are errors.
   * - deadlock
     - Every state from which nothing can move must have every job answered
       (Rumur ``--deadlock-detection stuck``, with an idle rule in the
       answered state).
   * - take-out and hold
     - Three cover properties must each hold in some state at the store
       size. A section at the ingress head is returned in the resubmit
       state, and another is returned because it does not fit, each with
       sections of its stream parked and none in a lane. A returned section
       waits behind a section of its stream in a lane. At the collide size
       the store never fills, and the covers are written to hold in every
       state. At the store size they held in 1,228, 30,022 and 4,408
       states. A copy of the store size of commit c351ce6, made outside
       ``run.sh``, whose host sends only sections with Required Insert
       Count 0 parks nothing, and Rumur reported all three as not hit.

The dispatcher returns a section that does not fit in the store, and every
section of a connection in the resubmit state, by the rule of Interface,
QPACK blocked sections and resubmit. It first takes the parked sections of
that connection and stream out of the store, in arrival order, with a
resubmit record each. A returned section waits at the ingress head while a
section of its stream is queued or running in a lane, and the released
sections of its connection are replayed first (D4).

A record carries only the connection and stream, as at the egress port. The
host takes each one for the oldest open section of that connection and
stream, and the model checks that this is the section that the dispatcher
returned. The host follows Integration, Resubmit. Its resubmit state starts
with the first record, and it holds new field sections of the connection
until it resumes. It resumes when every section of the connection sent after
the first returned one has been answered or is on a cancelled stream, and
either it has sent encoder-stream data for the connection after it sent the
first returned section or that section's stream is cancelled. It then
resends the returned sections in arrival order.

Encoder-stream data counts for the resume when the host sent it after the
first returned section itself, also before that section's record came back.
Integration, Resubmit states this reading. A host that
counts only data sent after the record deadlocks (variant 11), because the
insert that a taken-out section needs can still be in ingress behind the
section that took it out.

Pipeline model
--------------

``model/murphi/table_pipeline.m`` fires one rule per core cycle and moves every
register of the lookup path at once: stage 1 (translation and descriptor
arbitration), stage 2 (descriptor read and word addresses, one word a cycle),
the lane's request port register, the bank port register, the data read, the
return register and the lane return register. It holds the descriptors, the
ring words of both connections, the pointer rows and the table state in the
table manager's flops. Lane 0 issues lookups of the newest and second-newest
entries, literal inserts of 1 or 2 words, copies of either entry, size
updates and open and close. Lane 1 looks up and inserts on its own connection
to load the banks, and takes connections over after a close. A reference
table per connection, updated in issue order, gives the words that each
lookup must return.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - data
     - Every returned word equals the reference word. That includes the
       source words of a copy whose source entry is evicted by that copy.
       The case is reached: a 2-word entry is copied into a table that then
       holds only the copy, whose second word overwrites the source's first
       word.
   * - descriptors
     - A lookup and an eviction read the descriptor of the entry that they
       mean.
   * - order and returns
     - Each lane's words return in issue order, at most one a cycle into its
       return register.
   * - ownership
     - One lane owns a connection's state at a time.
   * - deadlock
     - A state whose every successor is itself is an error (Rumur
       ``--deadlock-detection stuttering``).

Correction write-back
~~~~~~~~~~~~~~~~~~~~~

Every bank word carries an error flag beside its data value. An upset rule
fires between cycles and sets the flag of a written word that has none, at
most ``UPSETS`` times in a run, and a read of a flagged word is a correction
at edge 6. The read register keeps the row of the read only for such a word.
Each bank holds one write-back slot with the row, the corrected value and a
parity flag. The slot loads, drops, drains and is superseded by the rules
of Specification, Correction write-back, decided on the bank's registers at
the start of the cycle. The write that stops a load is therefore the one in
the bank port register while the read's word is decoded, and the drain takes
a cycle in which the bank port register is empty, as in the bank RTL. A drain
writes the slot's value and clears the word's flag.

With ``ROW_UPSETS`` at 1, an upset of a full slot makes its row fail parity,
and the slot's drain then writes nothing and is counted. With ``ROW_UPSETS``
at 2, the upset also changes the stored row to another row of the same bank,
which is what a single flipped row bit does.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - no older word
     - A drain's value equals the macro's current value at its row, so no
       drain writes an older word over a newer one.
   * - error flag
     - A word's flag is cleared only by a granted write or a drain of that
       word.
   * - dropped count
     - Every correction has exactly the outcome of the port rule of
       Interface, Registers. It is neither loaded nor counted when a write to
       its row is granted in its cycle or the slot holds its row. It is
       loaded when the slot is empty or drains in that cycle, and counted in
       every other case. The dropped pulse is set for those corrections and
       for a drain or supersede of a slot whose row fails parity, and for
       nothing else.
   * - data, order, deadlock
     - As above, with the slots and upsets in place.

The write-back configurations start connection 1 at word 1, so its words
share bank 0 with words 0 and 2 of connection 0 and a correction can meet an
insert write of the other lane on its bank. The upsets let a correction meet
the lane's own literal insert over the row that its lookup has just read,
both in the correction's cycle (when lane 1 holds the lookup word back a
cycle at the bank) and in the next cycle (supersede). They also let a copy
evict its faulty source, a second read of a faulty word find its row in the
slot, a correction of another row find the slot full, and a slot drain in an
idle cycle. Each lane opens only its own connection, and lane 0 makes no size
updates, because these parts are checked by ``table_pipeline`` and the upsets
multiply the states.

Decisions
---------

These rules were not given by the plan, or were given only in part, and the
models fix them. The specification states each one.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Decision
   * - D1
     - A job whose ordering predecessor is queued or running in a lane joins
       that lane behind it. A section whose predecessor is parked is parked.
   * - D2
     - The dispatcher decides whether a section is blocked only when no table
       job of its connection is queued or running, from the insert count in
       the pointer file. Every encoder-stream chunk that arrived before the
       section has then been applied.
   * - D3
     - A parked section is released while its Required Insert Count is at
       most the insert count and no earlier section of its stream is parked.
       Release is a condition on the state, not an event of an insert, so a
       section parked only behind its predecessor leaves right after it.
   * - D4
     - Released sections of a connection are replayed before the dispatcher
       takes the next ingress job of that connection.
   * - D5
     - A purge starts only when no job of the connection is queued or running
       in a lane, so the records of earlier sections leave first.
   * - D6
     - The dispatcher answers a job of a closed connection with error 0x09
       only when no job of that connection is in a lane and its purge has
       ended. Until then the job waits at the ingress head.
   * - D7
     - A table job closes only when every one of its insert writes has been
       granted a bank (R1). The bank performs a granted write before any
       later grant to that bank.
   * - D8
     - The initialize command waits at the ingress head until the lanes hold
       no job of the connection and its parked sections have been dropped.
       The cancel command drops the parked sections of its stream at once and
       does not wait for sections of that stream in lanes.
   * - D9
     - The host's resubmit state starts with the first resubmit record of a
       connection, also when the host has cancelled that section's stream.
       The host sends the resume command when every section of the
       connection sent after that first one has come back or is on a
       cancelled stream, and either it has sent encoder-stream data after it
       sent the first one or the first one's stream is cancelled. It then
       resends the returned sections in arrival order and holds new sections
       of the connection until it has resumed.
   * - D10
     - A lane's lookups, insert words, commits and size updates pass stage 1
       and stage 2 in the lane's issue order, through one path. An insert
       word never enters the request port ahead of the words of an earlier
       lookup.
   * - D11
     - A commit or size update evicts by reading the oldest descriptor, one
       per cycle through the descriptor arbitration, and writes the new
       descriptor only after the last eviction. The lane's next operation
       waits in stage 1 meanwhile. The commit updates the state in flops when
       it leaves stage 1, so the next lookup translates with it.
   * - D12
     - A copy sends new word *k* only after source word *k* has reached the
       lane, so every source word is read before the new entry can overwrite
       it.
   * - D13
     - A lane's request port register holds one request until its bank grants
       it. Returns stay in order and one a cycle because every bank returns
       at the same fixed latency after its grant.
   * - D14
     - A section that the dispatcher returns, in the resubmit state or
       because it does not fit, first takes every parked section of its
       connection and stream out of the store, with a resubmit record each,
       in arrival order. Its record and theirs wait while a section of the
       stream is queued or running in a lane.

Specification, Ordering rule 12 and Interface, QPACK blocked sections and
resubmit state both the take-out and the wait of D14.

Counterexamples
---------------

One counterexample was found in the first version of the rules (found 1).
The others come from the variants in ``run.sh``, each of which removes one
rule and must fail. Every one but variants 10 to 12 is a test case in the
named bench run of Verification. Variant 10 has none, because no bench case
parks two sections of one stream ahead of a take-out. Variants 11 and 12
break the host's procedure, not the block.

.. list-table::
   :header-rows: 1
   :widths: 16 58 14 12

   * - Case
     - Failing sequence
     - Rule
     - Bench run
   * - found 1
     - Two sections of connection 1 fill the store. A section of connection
       0 is returned, which starts the resubmit state, and the host cancels
       its stream. The host ignored that record, so a later section on
       another stream became its first returned section. No encoder data
       followed that one, so the host never resumed (deadlock).
     - D9
     - ``blocked``
   * - variant 3
     - Section A (stream 1, RIC 1) and a section of another connection fill
       the store. The insert arrives and releases A, but a later section B of
       stream 1 reaches the dispatcher before A is replayed, parks behind it
       and is returned because the store is full. No encoder data follows B,
       so a host that waits for more encoder data waits forever.
     - D4
     - ``blocked``
   * - variant 1
     - An encoder insert closes while its write waits at a bank. A section
       that reads it starts on the other lane and is granted first, so it
       reads a stale word.
     - D7, R1
     - ``order``
   * - variant 2
     - Without the resubmit state, a header section is returned because the
       store is full and its trailers, which were not blocked, are decoded
       before the host resends the header section.
     - resubmit state
     - ``blocked``
   * - variant 4
     - Two sections of one stream go to different lanes, and the second
       leaves first. Before the order check covered every answer, the run on
       commit c4e846c stopped at a second table job of a connection that
       starts on another lane while the first still runs, so both hold the
       connection's state.
     - D1
     - ``order``
   * - variant 5
     - An initialize purges a parked section while an earlier section of the
       same stream is still queued in a lane, so the 0x0A record leaves
       before that section.
     - D5
     - ``close``
   * - variant 6
     - An uncorrectable word closes the connection while a section of the
       stream is parked. A later section of that stream is answered with
       0x09 before the parked one is purged with 0x0A.
     - D6
     - ``close``
   * - variant 7
     - As found 1, with the host rule of the first version.
     - D9
     - ``blocked``
   * - variant 8
     - Section A of stream 1 (Required Insert Count 1) parks, and section B
       of stream 1 parks behind it and fills the store. Section C of stream
       1 does not fit. Without the take-out its record leaves while A and B
       are parked, and the host takes it for A.
     - D14
     - ``blocked``
   * - variant 9
     - Section A of stream 1, not blocked, goes to a lane. Sections B
       (Required Insert Count 1) and C of stream 1 park and fill the store,
       and section D of stream 1 does not fit. The take-out's first record
       leaves while A is still in the lane, and the host takes it for A.
     - D14
     - ``blocked``
   * - variant 10
     - As variant 8, with a take-out that stops after the first section. B
       stays parked, and the host takes C's record for B.
     - D14
     - none
   * - variant 11
     - Section A (Required Insert Count 1) and a later section of its stream
       park and fill the store. Section C of the stream does not fit and
       takes both out, while the insert that A needs is in ingress behind C.
       The host counts only encoder data sent after A's record, has no
       insert left to send and never resumes (deadlock).
     - D9
     - none
   * - variant 12
     - A take-out returns two sections of a stream ahead of a third one's
       record. After the resume the host resends the newest first, and then
       an older section of the stream behind it.
     - D9
     - none
   * - pipeline 1
     - A lookup of the oldest entry of a full ring is followed by a literal
       insert. The insert word passes the lookup's words in stage 2 and
       overwrites the oldest entry before it is read.
     - D10
     - ``order``
   * - pipeline 2
     - A port that holds two requests lets the second one, on a free bank,
       be granted with the first one a cycle later on a contended bank. Two
       words reach one lane return register in one cycle.
     - D13, second review case 5
     - ``shared_bank``
   * - pipeline 3
     - A commit that writes its descriptor before it evicts overwrites the
       slot of the oldest entry (absolute index modulo the slot count) and
       then reads the new descriptor as the oldest one's size.
     - D11
     - ``malformed``

The write-back configuration with row upsets found one fault in the design
before its fix, and each write-back variant gives its counterexample in the
run above.

.. list-table::
   :header-rows: 1
   :widths: 16 58 14 12

   * - Case
     - Failing sequence
     - Rule
     - Bench run
   * - found 2
     - A lookup of connection 0 reads a faulty word in bank 0 and its
       correction loads the empty slot. An upset flips the slot's row to
       that of word 1 of connection 1, and lane 1's insert write to that row
       is granted in the next cycle. The write supersedes the slot, which
       empties with nothing written and nothing counted, so the correction
       is neither repaired nor counted in ``DROPPED_WRITEBACKS``. Fixed: a
       supersede of a slot whose row fails parity is counted (variant 8
       removes the count).
     - Correction write-back, supersede
     - ``eco-upset``, load 12
   * - variant 4
     - A lookup of a 2-word entry is followed by a literal insert whose
       first word evicts it and lands on the row of the lookup's faulty first
       word. The drain ignores the supersede, so the slot keeps the old word
       and writes it over the insert's word in the next idle cycle.
     - supersede
     - ``eco-upset``, load 6
   * - variant 5
     - Lane 1's insert write takes bank 0 ahead of lane 0's lookup word, so
       lane 0's literal insert over the same row follows the read by one
       cycle. The load ignores the write in the correction's cycle and loads
       the old word.
     - write in the correction's cycle
     - ``eco-upset``, load 5
   * - variant 6
     - With the slot's flops on the macro's gated clock, the correction of a
       read followed by an idle bank cycle is not loaded and not counted.
     - slot clock
     - ``ecc``, step E1
   * - variant 7
     - A drain whose row fails parity writes anyway and is not counted.
     - row parity
     - ``eco-upset``, loads 1 and 9

The variant runs of the same run on commit c351ce6 end as follows. State
counts vary from run to run because the search is spread over 4 threads, and
every variant stopped within 41 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States to the error
     - Rules fired
     - Error
   * - ``messages_variant1``
     - store
     - 22,623
     - 39,437
     - lookup returned a stale word
   * - ``messages_variant2``
     - store
     - 484,084
     - 1,008,501
     - sections of one stream left out of order
   * - ``messages_variant3``
     - store
     - 4,946,653
     - 12,220,347
     - deadlock
   * - ``messages_variant4``
     - collide
     - 7,684
     - 10,567
     - sections of one stream left out of order
   * - ``messages_variant5``
     - collide
     - 18,669
     - 31,024
     - sections of one stream left out of order
   * - ``messages_variant6``
     - collide
     - 615,946
     - 1,320,406
     - sections of one stream left out of order
   * - ``messages_variant7``
     - store
     - 7,043,361
     - 17,125,864
     - deadlock
   * - ``messages_variant8``
     - store
     - 1,012
     - 1,465
     - resubmit record taken for another section of its stream
   * - ``messages_variant9``
     - store
     - 30,203
     - 51,826
     - resubmit record taken for another section of its stream
   * - ``messages_variant10``
     - store
     - 2,323
     - 3,781
     - resubmit record taken for another section of its stream
   * - ``messages_variant11``
     - store
     - 3,290,213
     - 8,230,169
     - deadlock
   * - ``messages_variant12``
     - store
     - 783,602
     - 1,570,179
     - host resent a section behind a later one of its stream
   * - ``table_pipeline_variant1``
     - pipeline
     - 2,716,874
     - 9,384,005
     - lookup returned a stale or wrong word
   * - ``table_pipeline_variant2``
     - pipeline
     - 432,635
     - 1,369,713
     - two words into one lane return register in one cycle
   * - ``table_pipeline_variant3``
     - pipeline
     - 67,389
     - 205,663
     - eviction read the descriptor of another entry
   * - ``table_pipeline_variant4``
     - write-back
     - 207,320
     - 537,796
     - write-back wrote over a newer word
   * - ``table_pipeline_variant5``
     - write-back
     - 1,053,839
     - 3,242,602
     - correction loaded over a granted write to its row
   * - ``table_pipeline_variant6``
     - write-back
     - 1,454
     - 2,438
     - correction not loaded into a free slot
   * - ``table_pipeline_variant7``
     - write-back
     - 12,996
     - 27,086
     - dropped write-back count against the port rule
   * - ``table_pipeline_variant8``
     - row upsets
     - 757
     - 1,449
     - dropped write-back count against the port rule

Pipeline variants 4 to 7 break one write-back rule each on the write-back
configuration: the drain ignores a supersede, the load ignores a write to its
row in the correction's cycle, the slot's flops run on the memory's gated
clock, and the drain ignores a failed parity. Pipeline variant 8 leaves a
supersede of a slot whose row fails parity uncounted, on the row-upset
configuration.

What the models leave out
-------------------------

The messages model has no bytes, beats or egress interleaving. A job's
answer leaves at once when it ends, and order is checked per connection and
stream. The take-out and its records are one step, taken once no section of
the stream is in a lane. The RTL consumes the section first and then holds
each record at egress, and its dispatcher takes no other job meanwhile. In
the resubmit state the model also returns a section while a table job of its
connection is in a lane, where the RTL waits for the table job. The model
leaves out the blocked-streams limit (error 0x07), the reopen by a
``CONN_STATUS`` write (the same transition as the initialize command without
its place in the ingress order), the static tables, descriptors and
eviction, the Required Insert Count wrap, and every error but an
uncorrectable data word. With 2 field sections in ``messages_collide`` and 1
insert a connection in ``messages_store``, no single run has both a store
overflow and an initialize or uncorrectable word.

The pipeline model has two lanes, so no third lane can hold an insert write at
a bank while the next owner of the connection reads. R1 is therefore checked
only by the messages model, where grants come in any order. The pipeline
model counts words, not bytes, so name and value alignment, the byte
shifter and HPACK's 32-byte entry overhead are scaled to one word per entry.
It leaves out lookups out of range, QPACK absolute indices (translation is
the same subtraction), descriptor parity errors, the static tables, the pointer
sweep after reset, and the derivation of the write pointer from the newest
descriptor at open (the model keeps it in the pointer row). Lane 1 does no
copies, size updates or second lookups, to keep the run under five minutes.

The write-back part leaves out double errors (an upset never hits a word that
already has an error), upsets of the slot's codeword, error injection (the
upsets stand for it), the core reset that empties a full slot, scan shift,
the memory's clock gate (except in variant 6) and the ``DROPPED_WRITEBACKS``
register itself, whose increments are checked as a pulse each cycle. The
upsets of one run are bounded by ``UPSETS``. A state in which only an upset
can move is not reported as a deadlock, but the same pipeline state with the
upsets spent is, because an upset never moves the pipeline. In this size a
copy's new word never meets a full slot on its source's row, because only
lane 1 can keep the bank busy from the correction to the copy's write and it
has too few requests in flight, so the copy always finds the slot drained.
Its supersede is reached through the literal insert instead. The gated-clock
variant models the slot's flops on the memory's gate alone, without the
bank's other registers.
