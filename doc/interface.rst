=======================
Ruapehu-FFM interface
=======================

This is what the unit shows at its ports and registers, in enough detail to
verify it. The unit takes beats of embedding vectors on a 512-bit valid/ready
stream, scores every ad candidate, and returns the scores in arrival order on a
64-bit valid/ready stream. An AHB-Lite slave on the fabric clock holds its
registers. Structure and derivations are in *Ruapehu-FFM design plan*. The
sections up to Performance figures describe revision A, the base design, and
section Revision B gives what the second revision changes.

A transfer on either stream takes place at a rising ``clk`` edge at which both
valid and ready are high. Budgets below are the time that the outside takes of
the period: an input arrives that long after the clock edge, and an output must
be at the pin that long before the next edge. Every budget has a minimum of 0 ns.


Top ports
=========

.. list-table:: ``ffm_top``
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.06 GHz (0.943 ns), 100 MHz in shift.
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Core reset, active low, at least 16 ``clk`` cycles.
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock, 500 MHz (2.0 ns), asynchronous to ``clk``, 100 MHz in shift.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - 1.0 ns
     - Fabric reset, active low, released on an ``hclk`` edge, at least 4 cycles.
   * - ``in_valid``
     - in
     - 1
     - clk
     - 0.38 ns
     - A beat is offered on ``in_data``.
   * - ``in_ready``
     - out
     - 1
     - clk
     - 0.38 ns
     - The unit takes the offered beat. From a register.
   * - ``in_data``
     - in
     - 512
     - clk
     - 0.38 ns
     - Beat: fifteen vectors and a tag (section Beats).
   * - ``out_valid``
     - out
     - 1
     - clk
     - 0.47 ns
     - A result is offered on ``out_data``. From a register.
   * - ``out_ready``
     - in
     - 1
     - clk
     - 0.47 ns
     - The consumer takes the offered result.
   * - ``out_data``
     - out
     - 64
     - clk
     - 0.47 ns
     - Result (section Results). From a register.
   * - ``hsel``
     - in
     - 1
     - hclk
     - 1.0 ns
     - AHB-Lite slave select.
   * - ``haddr``
     - in
     - 12
     - hclk
     - 1.0 ns
     - Byte address within the unit's 4 KB.
   * - ``htrans``
     - in
     - 2
     - hclk
     - 1.0 ns
     - Transfer type. NONSEQ and SEQ are taken, IDLE and BUSY are not.
   * - ``hwrite``
     - in
     - 1
     - hclk
     - 1.0 ns
     - 1 for a write.
   * - ``hsize``
     - in
     - 3
     - hclk
     - 1.0 ns
     - Transfer size, 2 (32 bits) for the registers (section Registers).
   * - ``hwdata``
     - in
     - 32
     - hclk
     - 1.0 ns
     - Write data, in the data phase.
   * - ``hready``
     - in
     - 1
     - hclk
     - 1.0 ns
     - Previous transfer on the bus has completed.
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - 1.0 ns
     - Always 1: zero wait states, also during ``hresetn``.
   * - ``hresp``
     - out
     - 1
     - hclk
     - 1.0 ns
     - Always 0 (OKAY).
   * - ``hrdata``
     - out
     - 32
     - hclk
     - 1.0 ns
     - Read data, in the data phase. From a register.
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     - 4.0 ns (shift)
     - Scan enable: 1 to shift, 0 to capture, held at 0 in functional mode. Also
       opens every clock gate.
   * - ``scan_in``
     - in
     - 9
     - clk, hclk
     - 4.0 ns (shift)
     - Chains 0 to 7 on ``clk``, chain 8 on ``hclk``.
   * - ``scan_out``
     - out
     - 9
     - clk, hclk
     - 4.0 ns (shift)
     - Chain outputs, tied low in the RTL and connected by the flow.

The ingress ports are on the west edge, the result ports on the east edge, the
AHB-Lite ports and ``hclk`` on the north edge, and ``clk``, ``rst_n`` and the scan
ports on the south edge.


Beats
=====

A beat carries one feature. ``in_data[479:0]`` holds its fifteen vectors, vector
k in bits 32k+31:32k. Vector k is for partner field k if k is below the beat's
own field, and for partner field k+1 otherwise. Element e of a vector lies in bits
8e+7:8e as a signed INT8. ``in_data[511:480]`` is the tag:

=========  ==========  ==========================================================
tag bits   in_data     meaning
=========  ==========  ==========================================================
3:0        483:480     field, 0 to 15. Fields 0 to 7 are request fields, 8 to 15
                       ad (candidate) fields.
4          484         absent. Ignored by revision A. In revision B it marks a
                       request field absent (section Revision B).
7:5        487:485     reserved, ignored.
31:8       511:488     id: the request id for fields 0 to 7, the candidate id
                       for fields 8 to 15.
=========  ==========  ==========================================================

The score of a candidate is the sum over all 120 pairs i < j of the dot product
v(i,j) . v(j,i), with the request fields taken from the candidate's request and
the ad fields from the candidate.

Worked example
--------------

Request 1 is followed by its candidate 2. Every vector is zero except these:

================  ============  ==================  =====================  ===========
beat              tag           vector, partner     bits                   value
================  ============  ==================  =====================  ===========
request field 0   0x0000_0100   0, for field 1      ``in_data[31:0]``      0x0101_0101
request field 0   0x0000_0100   7, for field 8      ``in_data[255:224]``   0x0000_0003
request field 1   0x0000_0101   0, for field 0      ``in_data[31:0]``      0x0202_0202
ad field 8        0x0000_0208   0, for field 0      ``in_data[31:0]``      0x0000_0001
ad field 8        0x0000_0208   8, for field 9      ``in_data[287:256]``   0x0000_00FF
ad field 9        0x0000_0209   8, for field 8      ``in_data[287:256]``   0x0000_0005
================  ============  ==================  =====================  ===========

So v(0,1) = (1,1,1,1), v(1,0) = (2,2,2,2), v(0,8) = (3,0,0,0), v(8,0) = (1,0,0,0),
v(8,9) = (-1,0,0,0) and v(9,8) = (5,0,0,0). The request pair (0,1) gives
4 x 1 x 2 = 8, the pair (0,8) gives 3 x 1 = 3 and the pair (8,9) gives
-1 x 5 = -5, so the score is 8 + 3 - 5 = 6 and ``out_data`` is
0x0000_0002_0000_0006.


Results
=======

========  ============================================================
bits      meaning
========  ============================================================
31:0      score, INT32 two's complement (a score of -5 is 0xFFFF_FFFB)
55:32     candidate id, from the candidate's tag
63:56     zero
========  ============================================================

Every accepted candidate gives exactly one result, and results leave in the order
in which their candidate groups were accepted. The latency from a candidate's
last beat to its result is not part of the interface. Once ``out_valid`` is high,
it and ``out_data`` hold until the transfer, except in a core reset. ``out_ready``
may be low for any time, and the unit then fills and lowers ``in_ready``.


Groups
======

A well-formed stream is a sequence of groups of eight beats:

* A request group has fields 0 to 7 and a candidate group fields 8 to 15, each
  field exactly once, in any order within the group.
* All beats of a group carry the same id, and groups never interleave.
* A group's id differs from the id of the group before it, whatever the kinds of
  the two groups.
* Every candidate belongs to the latest request before it, so the first group
  after a core reset is a request group.

Idle cycles may fall anywhere. Ids need not be unique beyond the group before.

Framing
-------

Groups are framed by the tag, never by counting alone. The framer keeps the open
group (kind, id, the set of fields seen), the id of the last group that was
completed, and a request state (NONE, VALID or DROPPED). A core reset empties the
open group, forgets the last id and sets the request state to NONE. For each
accepted beat, whose kind is request for fields 0 to 7 and candidate otherwise:

1. If a group is open and the beat has another kind or another id, the open
   group ends short and is dropped (SHORT_GROUP). The beat opens a new group.
2. If a group is open with the beat's kind and id and already has the beat's
   field, the open group is dropped (REPEATED_FIELD). The beat opens a new
   group.
3. Otherwise the beat joins the open group, or opens a group if none is open.
4. A group is complete when it holds eight distinct fields. It is then dropped
   if its id equals the last completed group's id (REPEATED_ID). Otherwise a
   request group is accepted and the request state becomes VALID, and a
   candidate group is accepted if the request state is VALID. A candidate group
   is dropped with ORPHAN_CANDIDATE if the state is NONE, and with
   DROPPED_REQUEST if it is DROPPED. In every case its id becomes the last
   completed id.
5. Whenever a request group is dropped, for any reason, the request state
   becomes DROPPED. Every candidate group after it is then dropped until a
   request group is accepted.

A dropped group never reaches a slice, gives no result and takes no slot. Its
beats are counted in BEATS, and the landing-buffer space they held is given back.
Each drop adds one to DROPPED and sets its bit in ERROR, which stays set until
CLEAR. A group that is never completed stays open until the next beat or a core
reset, so a stream that stops in mid-group holds its beats until then.

Malformed streams
-----------------

In the examples R1 is a request group with id 1 (fields 0 to 7), C2 a candidate
group with id 2 (fields 8 to 15), and C2{8,9,9,10} lists the fields of the beats
sent with id 2. Results are named by candidate id.

.. list-table::
   :header-rows: 1
   :widths: 16 30 40 14

   * - case
     - stream
     - outcome
     - ERROR
   * - repeated field
     - R1, C2{8,9,9,10,11,12,13,14,15}, C3
     - C2 is dropped at the second field 9. The beats of fields 9 to 15 that
       follow form a new group, which C3's first beat ends short. Results: 3.
       DROPPED rises by 2.
     - REPEATED_FIELD, SHORT_GROUP
   * - repeated field, group sent again
     - R1, C2{8,9,10}, C2{8,...,15}
     - The first try is dropped at the second field 8, and the second try is
       complete and accepted. Results: 2.
     - REPEATED_FIELD
   * - short group
     - R1, C2{8,...,12}, C3
     - C2 ends short at C3's first beat and is dropped. Results: 3.
     - SHORT_GROUP
   * - id of the group before
     - R1, C2, C2, C3
     - The second C2 is dropped. Results: 2, 3.
     - REPEATED_ID
   * - same id, other kind
     - R1, C1, C2
     - C1 is dropped, because R1 was the last completed group. Results: 2.
     - REPEATED_ID
   * - request sent twice
     - R1, R1, C2, R3, C4
     - The second R1 is dropped. The request state becomes DROPPED, so C2 is
       dropped too, although the first R1 was accepted. C4 is scored with R3.
       Results: 4.
     - REPEATED_ID, DROPPED_REQUEST
   * - candidate before any request
     - (core reset), C2, C3, R4, C5
     - C2 and C3 are dropped. C5 is scored with R4. Results: 5.
     - ORPHAN_CANDIDATE
   * - candidates after a dropped request
     - R1, C2, R3{0,...,6}, C4, C5, R6, C7
     - R3 ends short at C4's first beat. C4 and C5 are dropped, and are never
       scored with R1. C7 is scored with R6. Results: 2, 7.
     - SHORT_GROUP, DROPPED_REQUEST
   * - lost beat in a candidate
     - R1, C2 without field 11, C3
     - C2 ends short at C3's first beat. Results: 3.
     - SHORT_GROUP
   * - lost beat in a request
     - R1 without field 3, C2, C3, R4, C5
     - R1 ends short at C2's first beat, and C2 and C3 are dropped. Results: 5.
     - SHORT_GROUP, DROPPED_REQUEST
   * - core reset in mid-group
     - R1, C2{8,9,10,11}, (``rst_n``), C2{12,13,14,15}, C3, R4, C5
     - The reset empties the unit. The four beats after it form a group that
       C3's first beat ends short. C3 is then dropped, because no request has
       been accepted since the reset. C5 is scored with R4. Results: 5.
     - SHORT_GROUP, ORPHAN_CANDIDATE
   * - core reset in a request group
     - R1{0,1,2}, (``rst_n``), R1{3,...,7}, C2, R3, C4
     - The five beats after the reset form a request group that C2 ends short,
       so C2 is dropped. C4 is scored with R3. Results: 4.
     - SHORT_GROUP, DROPPED_REQUEST

The ERROR column gives the bits set by that stream alone, after a reset or a
CLEAR. A core reset also clears ERROR, so in the two reset cases the bits shown
are those set after the reset. Results of candidates accepted before a core reset
and not yet delivered are lost.

The tag's absent and reserved bits never affect framing.


Flow control
============

``in_ready`` comes from a register. Out of reset, it is set at each ``clk`` edge
to 1 if the core's copy of CONTROL.ENABLE is 1 and the landing buffer holds 125
beats or fewer, and to 0 otherwise. The buffer's count is the one that
STATUS.BUFFER reports. The count takes in a beat at the edge after the beat's
transfer, so the count seen at an edge includes the beats taken up to two edges
before. Three beats beyond it can therefore arrive (at the edge before, at that
edge and at the next), and the buffer never holds more than 128. With ENABLE at 1,
``in_ready`` falls at the edge after the count reaches 126 or more, and rises at the
edge after it drops to 125 or fewer. The source may raise and lower ``in_valid`` at
any time, and ``in_data`` is sampled only in a transfer.

``in_ready`` follows the core's copy of ENABLE at the next ``clk`` edge, within
33 ns of the write (section Clock crossings). Writing ENABLE to 0 drops nothing
already accepted, an open group stays open, and scores and results continue.

With ``out_ready`` held high, ``in_ready`` stays high for a stream of requests with
about 28 candidates or more each, as in the sustained workload. Shorter requests
cost the slices more cycles than the bus, so a stream of them fills the landing
buffer and ``in_ready`` falls until the slices catch up. From about six
candidates a request, the slices' write and read cycles set that pace
(*Ruapehu-FFM design plan*, section Throughput). Below that, the request slots set
it. Each slice has two. A slot is freed only after its request's pairs are summed,
a later request has been written and the request's candidates have left the
slice, and its credit must then come back through the dispatcher before a new
request can be written to it. So every request waits for this turnaround of the
request two before it. A stream of requests that all have N candidates, with
``in_valid`` and ``out_ready`` held high, takes these cycles per request:

=====  ==========  ========  =====
N      bus cycles  measured  bound
=====  ==========  ========  =====
0      8           20.0      20.5
1      16          37.5      38.0
2      24          38.5      39.0
3      32          43.5      44.0
4      40          46.5      47.0
6      56          61.5      62.0
8      72          77.0      77.5
=====  ==========  ========  =====

The top bench's run ``+test=requests`` measures 200 such requests for each N, over
the last 150, and fails above the bound. From N = 6 the measured cost is the
slices' (4 x 15 + 31 N) / 4 cycles.


Registers
=========

Every register is a 32-bit word and is meant for aligned 32-bit accesses
(``hsize`` = 2). A write with another ``hsize`` is ignored, and a read with another
``hsize`` returns the whole word, at any address within the word. The outcome of a
misaligned 32-bit access is not specified. Addresses 0x020 to 0xFFC are unmapped:
they read 0 and ignore writes. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 10 7 18 7 12 38

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - 0x4646_4D01
     - Identity: "FFM" and the revision number (0x4646_4D02 in revision B).
   * - 0x004
     - CONFIG
     - 3:0
     - LANES
     - RO
     - 4
     - Lanes per slice, the ``LANES`` parameter.
   * -
     -
     - 7:4
     - SLICES
     - RO
     - 4
     - Slices.
   * -
     -
     - 15:8
     - CAND_SLOTS
     - RO
     - 14
     - Candidate slots per slice.
   * -
     -
     - 19:16
     - REQ_SLOTS
     - RO
     - 2
     - Request slots per slice.
   * - 0x008
     - CONTROL
     - 0
     - ENABLE
     - RW
     - 1
     - The ingress accepts beats.
   * -
     -
     - 1
     - CLEAR
     - RW
     - 0
     - While 1, ERROR and the three counters are held at 0.
   * - 0x00C
     - STATUS
     - 0
     - IDLE
     - RO
     - 0
     - The landing buffer is empty, every candidate slot of every slice is free
       and no result waits in the order FIFO or the output buffer. Request slots
       stay occupied by design and do not count.
   * -
     -
     - 15:8
     - BUFFER
     - RO
     - 0
     - Beats held in the landing buffer, an open group's included (0 to 128).
   * -
     -
     - 22:16
     - ORDER
     - RO
     - 0
     - Entries in the order FIFO (0 to 64).
   * - 0x010
     - ERROR
     - 0
     - REPEATED_FIELD
     - RO, sticky
     - 0
     - A group was dropped for a repeated field.
   * -
     -
     - 1
     - SHORT_GROUP
     - RO, sticky
     - 0
     - A group was dropped because it ended short.
   * -
     -
     - 2
     - REPEATED_ID
     - RO, sticky
     - 0
     - A complete group was dropped for the id of the group before it.
   * -
     -
     - 3
     - ORPHAN_CANDIDATE
     - RO, sticky
     - 0
     - A candidate group was dropped because no request had been accepted since
       the core reset.
   * -
     -
     - 4
     - DROPPED_REQUEST
     - RO, sticky
     - 0
     - A candidate group was dropped because its request group was dropped.
   * - 0x014
     - BEATS
     - 31:0
     - BEATS
     - RO
     - 0
     - Ingress beats accepted, wrapping.
   * - 0x018
     - RESULTS
     - 31:0
     - RESULTS
     - RO
     - 0
     - Results delivered on ``out_*``, wrapping.
   * - 0x01C
     - DROPPED
     - 31:0
     - DROPPED
     - RO
     - 0
     - Groups dropped, wrapping.

CONFIG is a constant, 0x0002_0E44 at four lanes. CONTROL lives in the ``hclk``
domain and the core uses its copy. STATUS, ERROR and the counters live in the core
and the slave reads its copy. The reset column gives the value read after
``hresetn``. After a core reset the core's values are 0 except STATUS.IDLE, which
is 1 on an empty unit, and reads show them after the next handshake.

AHB-Lite behaviour
------------------

The slave has zero wait states and always answers OKAY: ``hreadyout`` is 1 and
``hresp`` is 0 at all times. A transfer's address phase is taken at an ``hclk``
edge with ``hsel``, ``hready`` and ``htrans[1]`` high and ``hresetn`` high, so
bursts are served beat by beat. Write data is taken from ``hwdata`` in the data
phase, and the register changes at the edge that ends it. Read data comes from a
register and is valid in the data phase. A read in the transfer right after a
write to CONTROL returns the written value.


Clock crossings
===============

Two crossings join the clocks. CONTROL (ENABLE and CLEAR) crosses from ``hclk``
into the core, and the status bundle (STATUS, ERROR, BEATS, RESULTS and DROPPED)
crosses from the core to ``hclk``. Each is a request and acknowledge handshake
that runs all the time:

1. The receiving side raises its request.
2. The sending side sees the request through a two-flop synchronizer, loads its
   copy register from the live value (only while its acknowledge is low), and
   raises its acknowledge.
3. The receiving side sees the acknowledge through its synchronizer, captures
   the sender's copy whole and lowers its request.
4. The sending side sees the request low and lowers its acknowledge.
5. The receiving side sees the acknowledge low and raises its request again.

The copy is stable from step 2 until after the capture, so a word never tears,
and the status bundle is always a snapshot of one core cycle. Two reads of
different status registers may come from different snapshots.

Each of the four phases takes at most four edges of the receiving clock after
the signal reaches the synchronizer, plus the 0.943 ns bound on the wire: 4.7 ns
into the core and 8.9 ns into ``hclk``. A whole handshake therefore takes at most
2 x 4.7 + 2 x 8.9 = 27.3 ns, and about 16 ns typically. A change that just misses
a load waits for the rest of one handshake and the next capture:

* The core uses a CONTROL value within 27.3 + 4.7 = 32 ns of the write.
* A change in the core reaches the ``hclk`` copy within 27.3 + 8.9 = 36.2 ns, so
  a read whose address phase starts 20 ``hclk`` cycles (40 ns) or more after the
  change returns it.

A port transfer reaches BEATS, RESULTS and STATUS.BUFFER in the core within two
``clk`` cycles (1.9 ns), so a read 20 ``hclk`` cycles after the transfer also
returns it. The benches allow 20 ``hclk`` cycles for either direction.

These bounds and the minimum reset lengths hold at the rated periods. Other
periods, and stopping either clock in functional operation, are not specified.

To clear the errors and counters, write CONTROL with CLEAR at 1, wait until reads
show them at 0 (at most 20 ``hclk`` cycles after CLEAR reaches the core), and
write CLEAR back to 0. Events in the core while CLEAR is 1 there are not counted.


Resets
======

``rst_n`` resets the core: the landing buffer, framer, dispatcher, credit counts,
order FIFO, merger, the core's registers and both crossings' core halves, and the
four slices. It is asynchronous at the port and passes a two-flop synchronizer.
The registers of ``in_ready`` and ``out_valid`` take the synchronizer's output
directly. The rest of the core logic takes it through a distribution register,
one edge later, and each slice registers it once more at its port:

===========================  =====================  ========================
registers                    reset from the edge    running from the edge
                             after ``rst_n`` falls  after ``rst_n`` rises
===========================  =====================  ========================
``in_ready``, ``out_valid``  third                  fourth
rest of the core             fourth                 fourth
slices                       fifth                  fifth
===========================  =====================  ========================

Every edge counted from a change of ``rst_n``, here and below, is one edge later
if the synchronizer resolves that change a cycle late.

``hresetn`` resets the AHB-Lite slave, CONTROL and both crossings' ``hclk`` halves.
It is sampled directly at each ``hclk`` edge.

No port accepts a transfer while the logic behind it is in reset:

* The core logic takes its reset values at the fourth ``clk`` edge after ``rst_n``
  falls. ``in_ready`` and ``out_valid`` are 0 at that edge and at every later one
  up to the fourth edge after ``rst_n`` rises, and are never unknown in that time.
  ``out_ready`` is ignored. Transfers can still complete at the first three edges
  after ``rst_n`` falls, because ``rst_n`` is asynchronous and passes a two-flop
  synchronizer and both outputs come from registers. The core's copy of ENABLE
  restarts at 1, so the first beat can be taken at the fifth edge after ``rst_n``
  rises.
* While ``hresetn`` is low, no transfer is taken, ``hreadyout`` stays 1 and
  ``hresp`` 0. A transfer whose data phase ends while ``hresetn`` is low has no
  effect.
* A slice in reset shows ``res_valid``, ``credit_cand`` and ``credit_req`` at 0
  and ignores ``res_ready``. The top sends it no beats, because its own
  dispatcher is in reset too and needs a complete group before it sends.

Core reset alone
----------------

Everything in the core is emptied: beats accepted but not yet scored, open and
committed groups, slots, scores and results not yet delivered are lost, and the
credits return to 14 and 2 per slice without pulses. The framer restarts with no
last id and the request state NONE, so the stream must resume with a request
group (section Malformed streams shows what a resumed group does). The fabric
side keeps working throughout:

* AHB-Lite accesses are answered as usual. STATUS, ERROR and the counters read
  their values from before the reset until the first handshake after it, which
  brings the core's reset values.
* CONTROL writes during the core reset are kept in the ``hclk`` domain and reach
  the core after it. The core's copy of CONTROL restarts at 0x1 (ENABLE at 1)
  and takes the written value within 32 ns after the core leaves reset. If the
  host holds ENABLE at 0, ``in_ready`` can therefore be high until 33 ns after the
  core leaves reset (section Flow control), and a source that must stay closed
  should be held off for that time.
* A status handshake in flight is safe. The core's acknowledge falls, but its
  copy register has no reset and is not loaded during the reset, so a capture
  already under way at ``hclk`` completes with a whole word from before the
  reset.
* A CONTROL handshake in flight is abandoned by the core, whose request and copy
  reset. The ``hclk`` side sees the request low and lowers its acknowledge, and
  the core asks again once it sees the acknowledge low.

The first beat offered in the first cycle in which ``in_ready`` is high after the
reset is accepted like any other.

Fabric reset alone
------------------

CONTROL returns to 0x1, and the slave's registers, its request for the status
bundle and its copies of the status registers reset, so STATUS, ERROR and the
counters read 0 until the first handshake after the reset brings the core's
values. The core keeps scoring and streaming throughout.

* A CONTROL handshake in flight is safe. The ``hclk`` side's acknowledge falls,
  but its copy register has no reset and is not loaded during the reset, so a
  capture already under way in the core completes with a whole word from before
  the reset. The core then takes CONTROL's reset value, 0x1, within 32 ns after
  the release, so a host that had written ENABLE at 0 must write it again.
* A status handshake in flight is abandoned by the ``hclk`` side. The core sees
  the request low and lowers its acknowledge.

An access in the first ``hclk`` cycle after the release is taken. For example,
with ``hresetn`` high at edge h0, a write of CONTROL whose address phase ends at
h0 and a read of CONTROL in the next transfer return the written value.

Both resets
-----------

Each domain does as above. Once both are released, the first handshake in each
direction brings CONTROL's reset value into the core and the core's reset values
to the registers. The order and overlap of the two resets do not matter.

Minimum lengths
---------------

``rst_n`` must be low for at least 16 ``clk`` cycles (15.1 ns):

* The synchronizer can shorten the low time seen inside by one cycle, so every
  core register is held in reset for at least 15 cycles.
* Every state register and valid bit clears at the first edge of reset, so no
  pipeline needs more than one cycle.
* The status crossing needs the core's copy to stay unchanged until the
  ``hclk`` side has seen the acknowledge fall and finished any capture. That
  takes up to 0.943 + 4 x 2.0 = 8.9 ns, or 10 cycles, and the copy cannot be
  reloaded before the core leaves reset.
* A slice enters and leaves reset one cycle after the rest of the core. A credit
  pulse sent just before a slice's reset reaches the top within two cycles, while
  the top is still in reset, and is discarded with the counts.

15 cycles cover the 10 that the crossing needs with 5 to spare.

``hresetn`` must be low for at least 4 ``hclk`` cycles (8 ns):

* The ``hclk`` logic samples ``hresetn`` directly, so every ``hclk`` register
  clears at the first edge.
* The CONTROL crossing needs the ``hclk`` side's copy to stay unchanged until the
  core has seen the acknowledge fall and finished any capture, which takes up to
  0.943 + 4 x 0.943 = 4.7 ns. The copy cannot be reloaded before the first edge
  after the release, at least 4 x 2.0 = 8 ns after the acknowledge fell, which
  leaves 3.3 ns to spare.

The synchronizer flops have no reset. They keep running during either reset and
show the other side's present value two or three edges later.


Slice ports
===========

The slice is hardened once and placed four times. It is specified here for its
own bench and for the top. Every input is registered at the slice's port and
every output comes from a register, so each budget is the top's side of the path.

.. list-table:: ``ffm_slice``, all on ``clk``, all on the south edge
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - 0.55 ns
     - Synchronous reset from the top, active low, registered again in the slice.
   * - ``bus_valid``
     - in
     - 1
     - 0.55 ns
     - ``bus_data`` holds a beat for this slice.
   * - ``bus_data``
     - in
     - 512
     - 0.55 ns
     - Beat, in the ingress format.
   * - ``res_valid``
     - out
     - 1
     - 0.50 ns
     - A result is shown.
   * - ``res_ready``
     - in
     - 1
     - 0.55 ns
     - One-cycle pulse that pops the shown result.
   * - ``res_score``
     - out
     - 32
     - 0.50 ns
     - Score, INT32.
   * - ``res_id``
     - out
     - 24
     - 0.50 ns
     - Candidate id.
   * - ``credit_cand``
     - out
     - 1
     - 0.50 ns
     - One-cycle pulse: a candidate slot has been freed.
   * - ``credit_req``
     - out
     - 1
     - 0.50 ns
     - One-cycle pulse: a request slot has been freed.
   * - ``scan_en``
     - in
     - 1
     - 0.55 ns
     - Scan enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 8
     - 0.55 ns
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - 0.50 ns
     - Chain outputs, tied low in the RTL.

The budgets hold in both modes and have a minimum of 0 ns, except that of
``scan_en`` in shift. There the top's side is the top's own port budget and the
buffer tree of ``scan_en``, so those paths are timed flat across the levels.
The slice has the parameter ``LANES`` (3 to 6, default 4), which the top does not
override.

Bus
---

A beat is written in the cycle in which the slice's registered ``bus_valid`` is
high. Beats come in whole groups of eight, possibly with idle cycles between
them, and the slice counts them. The first beat's field bit 3 gives the group's
kind. The top sends a request group to all four slices at once and a candidate
group to one, and it sends a group only when the slice has a free slot of its
kind.

Result port
-----------

``res_valid``, ``res_score`` and ``res_id`` are registers. A one-cycle pulse of
``res_ready`` while ``res_valid`` is high pops the shown result. The slice
registers ``res_ready``, so the next result (or ``res_valid`` low) is shown from the
second cycle after the pulse. The user must leave at least two cycles without
``res_ready`` after each pulse, so a slice gives at most one result every three
cycles:

======  ===========  ==================  ===========================
cycle   res_ready    shown               note
======  ===========  ==================  ===========================
t       1            c5                  pops c5
t+1     0 (must)     c5                  the slice sees the pop
t+2     0 (must)     c6                  the next result is shown
t+3     may be 1     c6                  may pop c6
======  ===========  ==================  ===========================

``res_ready`` while ``res_valid`` is low is ignored, even when a result is shown
in the next cycle. A pulse with ``res_valid`` high in either of the two cycles
after a pulse that popped a result is a protocol violation, which the slice
asserts against in simulation. Results leave a slice in the order in which its candidate groups
arrived.

Credits
-------

After reset the top counts 14 candidate credits and 2 request credits for each
slice. ``credit_cand`` pulses once for every popped result, and that candidate
slot is free from the pulse. ``credit_req`` pulses once when a request slot is
freed: its own 28 pairs are summed, a later request has been written to the slice,
and every candidate of the earlier request has left the slice. Its state is
cleared when it is reused. Reset returns every slot without a pulse.


Ordering and contention
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - where
     - what meets
     - outcome
   * - slice bank port
     - a beat's write and a read step in one cycle
     - The write takes the cycle. A write cycle carries no read, and the step is
       issued in the next cycle without a write.
   * - landing-buffer bank
     - a write and a read of the same (even or odd) bank in one cycle
     - The write goes first and the read waits one cycle. Writes and reads then
       alternate between the banks.
   * - request credits
     - a request group and the four slices' request slots
     - The group waits until every slice has a request credit and then goes to
       all four at once. The groups behind it wait too.
   * - candidate credits
     - a candidate group and several slices with a free slot
     - Round-robin: the first slice with a credit from a pointer that then moves
       to the slice after the chosen one.
   * - dispatcher
     - committed groups
     - Taken strictly in commit order, never interleaved on the bus.
   * - slice scheduler
     - groups completed in one slice
     - Steps issue in completion order, so a request's pairs come before those
       of every later candidate in that slice.
   * - order FIFO
     - results of the four slices
     - Results leave in the order in which their candidates were accepted. A
       later result that is ready waits for every earlier one.
   * - CONTROL
     - two writes in consecutive transfers
     - The register takes each in turn and a read returns the latest. The core
       takes the second value, possibly after the first, never a mix of the two,
       within 32 ns of the second write.
   * - CONTROL
     - a read in the transfer after a write
     - Returns the written value.
   * - AHB-Lite and a core reset
     - an access while ``rst_n`` is low
     - Answered at once from the ``hclk`` side's copies. A CONTROL write is kept
       and reaches the core after the reset.
   * - CLEAR and core events
     - an error or a count while the core sees CLEAR at 1
     - Not recorded.


Performance figures
===================

Both benches print a figure that sign-off compares with its goal. Each workload is
long enough that the buffering (about 480 beats) cannot hide a shortfall.

``FIGURE cycles_per_beat`` is printed by the top bench's run ``+test=workload``,
which streams 100 requests of 64 candidates each (52,000 beats) with ``in_valid``
and ``out_ready`` always high. It is the number of ``clk`` cycles from the cycle of
the first accepted beat to the cycle of the last accepted beat, both included,
divided by the number of beats accepted. A correct unit at four lanes never lowers
``in_ready`` in this run and gives exactly 1.0. The goal is at most 1.0.

``FIGURE cycles_per_candidate`` is printed by the slice bench's run
``+test=workload``, which sends one request and then 64 candidates as fast as the
credits allow and pulses ``res_ready`` whenever the rule allows. It is the number of
cycles from the cycle in which the 15th result is first shown to the cycle in
which the 64th is first shown, divided by 49. Each of those 49 candidates costs
its 23 read steps inside the window, but only candidates 29 to 64 are written in
it, because the last 14 are already in their slots when the 50th result shows.
So a slice that loses no cycle gives (49 x 23 + 36 x 8) / 49 = 28.878 at four
lanes, and the bench fails above that. The specification's goal is at most 31.0,
the steady-state cost of a candidate (8 writes and 23 steps).

If the first synthesis sets ``LANES`` to another value, both goals are restated
from the lane table in *Ruapehu-FFM design plan*, section Pair schedule.


Revision B
==========

Revision B is the base design, revision A, with two functional changes made as
ECOs on the frozen databases: ECO 1 in the slice and ECO 2 in the top. A revision
B unit is a revision B top holding four revision B slices. Everything in the
sections above holds for revision B except what this section changes. No port,
budget, register address, reset length or figure goal changes.

.. list-table:: What revision B changes
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - revision A
     - revision B
   * - tag bit 4 (``in_data[484]``) of a request-field beat
     - ignored
     - marks that field absent for its request (ECO 1)
   * - tag bit 4 of an ad-field beat
     - ignored
     - ignored
   * - score of a candidate
     - sum over all 120 pairs
     - sum over the pairs that include no absent request field
   * - a slice's last candidate credit
     - any candidate group may take it
     - only a request's first candidate may take it (ECO 2)
   * - ID
     - 0x4646_4D01
     - 0x4646_4D02
   * - slice input ``bus_data[484]``
     - not used
     - registered with the beat, and written to an absent flag by each
       request-field beat

Identification
--------------

ID reads 0x4646_4D02 in revision B. Its low byte is the revision number, so
software can tell whether the unit honours absent fields before it sets bit 4.
The ID change is made in the top together with ECO 2, and a revision B top is
only delivered with revision B slices. CONFIG and every other register read as
in revision A.

Absent request fields (ECO 1)
-----------------------------

In revision B, tag bit 4 of a request-field beat (fields 0 to 7) marks that field
as absent for its request. Every pair that includes an absent field adds nothing.
This applies to the 28 pairs among the request fields, which each slice sums once
per request, and to the 64 pairs between a request field and an ad field, for
every candidate of that request. The 28 pairs among the ad fields are not
affected. The score of a candidate is therefore the sum of v(i,j) . v(j,i) over
the pairs i < j in which neither i nor j is an absent field of the candidate's
request. With all eight request fields absent only the ad pairs are left.

Bit 4 of an ad-field beat (fields 8 to 15) is ignored, as in revision A, so an ad
field is never absent. An absent field's beat must still be sent, because the
group needs all eight fields, and the values of its vectors do not matter. Bit 4
never affects framing, and a dropped request group marks nothing.

In the worked example of section Beats, with bit 4 set in the beat of request
field 1 (tag 0x0000_0111), the pair (0,1) adds nothing, so the score is 3 - 5 = -2
and ``out_data`` is 0x0000_0002_FFFF_FFFE. With field 0 absent instead (tag
0x0000_0110), the pairs (0,1) and (0,8) add nothing and the score is -5
(0x0000_0002_FFFF_FFFB). Bit 4 in the beat of ad field 9 (tag 0x0000_0219)
changes nothing, and the score stays 6.

Absent flags in the slice
^^^^^^^^^^^^^^^^^^^^^^^^^

Each slice keeps an absent flag for each of the eight request fields of each of
its two request slots (slots 14 and 15), sixteen flags in all. They follow these
rules:

1. A beat of a request group writes the flag of its field (``bus_data[482:480]``)
   in the group's request slot, with the value of ``bus_data[484]``, at the same
   clock edge at which its vectors are written into the banks. A candidate group
   writes no flag.
2. The flags belong to the request slot. A request group writes all eight flags
   of its slot, so the next request in that slot replaces every flag of the one
   before. A flag is not cleared when its slot is freed or when ``credit_req``
   pulses.
3. Each step reads the flags of the request slot that it reads from the banks:
   the group's own slot for a request group, and for a candidate group the slot
   of the candidate's request. A lane whose pair includes a request field with its
   flag set gets its valid bit cleared at issue and adds nothing for that step.
   On a group's first step such a lane still restarts its accumulator, at zero.
   The first-step and last-step marks and the count of accumulated steps travel
   apart from the lane valid bits, so a flag clears only the lane's accumulate
   enable, and a group whose last step has no valid lane still ends, forms its
   score or request sum, and frees its slot as in revision A.
4. The schedule does not change. Every group still takes all of its read steps
   (7 for a request and 23 for a candidate at four lanes), so the cycles, credits
   and result timing of a slice are those of revision A for every stream.
5. The flags have no reset, and a core reset leaves them as they are. After
   power-up or a scan shift they hold any value, which is never used: the first
   group after a reset is a request group, a request group writes all eight flags
   of its slot before its first step issues, and every candidate's steps read the
   slot of a request written since the reset. The register that takes
   ``bus_data[484]`` is loaded with every beat, like the rest of the beat
   register, and has no reset either.

A flag write and a step never fall in the same cycle, because a write cycle
carries no read step. A step also never sees the flags of a later request. A
request slot is written again only after its ``credit_req``, which requires that
every candidate of its previous request has left the slice, so while a
candidate's steps issue, a later request can only be written to the other slot.
The flags must therefore be chosen by the slot of the group being issued, never by
the latest request written.

First candidate's slot (ECO 2)
------------------------------

The dispatcher sends accepted groups strictly in commit order, and a dropped group
never reaches it. A candidate group is its request's first candidate when the
group sent just before it was a request group. A request without candidates has
no first candidate, and in a run of requests with one candidate each, every
candidate is a first candidate. The dispatcher keeps a one-bit record of the last
group sent: it is written at the clock edge that ends the cycle in which a group is
chosen, 1 for a request group and 0 for a candidate group, and the choice of the
next group sees that value. A first candidate can therefore go in the cycle after
its request's last beat.

In revision B a candidate group needs a slice with at least two candidate
credits, except a first candidate, which needs a slice with at least one. This
keeps the last slot of every slice for a first candidate. The rest of the
dispatcher works as in revision A:

* The credit counts start at 14 candidate and 2 request credits per slice after a
  core reset. Each group sent takes one credit from each slice that it goes to,
  and each pulse of ``credit_cand`` or ``credit_req`` returns one. A first
  candidate can take a slice's count to 0, and any other candidate leaves it at 1
  or more.
* A candidate group goes to the first slice, counting from the round-robin
  pointer, that has the credits that the group needs, and the pointer then moves
  to the slice after the chosen one. If no slice has them, the group waits, and
  every group behind it waits too. The dispatcher decides a cycle ahead from the
  counts of that cycle, as in revision A.
* The chosen slice is pushed into the order FIFO as the group starts, as in
  revision A. The FIFO's room never holds a group back, because the slices hold
  at most 56 candidates.
* Request groups need a request credit in every slice, as in revision A.
* A core reset clears the record of the last group sent. Its reset value is never
  used, because the first group sent after a reset is always a request group (the
  framer drops any candidate before it).

Three results follow, and the tests can check them:

1. The n-th candidate group sent after a core reset (counting from 0) goes to
   slice n mod 4, as in revision A. Results, and with them the credits, come back
   in the order in which the candidates were sent, so the slice at the pointer
   always has the most credits. The reserve only delays a group and never sends it
   to another slice, so the order FIFO holds the same sequence as in revision A.
2. A slice never counts more than 13 candidates that are not first candidates,
   since such a candidate is sent only to a slice that counts 12 or fewer.
3. A first candidate never waits for a candidate credit. Once its request group
   has been sent, every slice holds that request and at most the one before it,
   because each slice has two request slots. A slice returns ``credit_req`` for a
   request only after the ``credit_cand`` of that request's last candidate there,
   so every candidate still counted belongs to the request before. That request
   sent its first candidate before its others, and its others only to slices that
   counted 12 or fewer, so no slice counts more than 13 and every slice has a
   credit.

Scores, results and their order are those of revision A for every stream. Only the
time at which a candidate group leaves the dispatcher can differ.

.. list-table:: Corner cases of ECO 2
   :header-rows: 1
   :widths: 24 26 50

   * - case
     - stream
     - outcome in revision B
   * - request without candidates, then another request
     - R1, R2, C3, C4
     - C3 is R2's first candidate and may take a slice's last credit. R1 has no
       first candidate. C4 needs a slice with two credits.
   * - requests of zero and one candidate back to back
     - R1, R2, C3, R4, R5, C6
     - C3 and C6 are first candidates. Each finds every slice with a credit and
       goes right after its request group. R4 and R5 may still wait for request
       credits, as in revision A.
   * - a slice at exactly one credit
     - a candidate group at the head while the slice at the pointer has 1
     - A first candidate takes it, and the count becomes 0. Any other candidate
       cannot take it, and since the slice at the pointer has the most credits,
       no other slice has two either, so the group waits until a credit returns.
   * - groups dropped between
     - R1, C2 (short), C3
     - C2 never reaches the dispatcher, so C3 is R1's first candidate.

Worked example of the reserve
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

R1 is followed by its 58 candidates c1 to c58 and then by R2 with its candidates
d1, d2 and so on, while ``out_ready`` is held low. The output buffer takes two
results (c1 and c2) from the slices, and then no result leaves.

In revision A, c1 to c58 are sent: 56 of them fill every slot of every slice, and
c1 and c2 wait in the output buffer. R2 is sent, because each slice still has a
free request slot. Then d1 finds all four slices at 0 credits. It waits behind
R1's candidates in every slice until ``out_ready`` rises and c3 leaves slice 2.

In revision B, c1 is R1's first candidate and goes to slice 0. c2 to c52 are sent
until every slice counts 13, and c53 and c54 take the slots that c1 and c2 left
in slices 0 and 1. Every slice now has one credit, kept for a first candidate, so
c55 waits at the dispatcher, with R2 and d1 behind it in the landing buffer. When
``out_ready`` rises, c3 to c6 leave slices 2, 3, 0 and 1, and c55 to c58 follow
them into the same slices. R2 is then sent, and d1 takes the kept slot in slice 2
at once, although R1's candidates still fill the other 13 slots of every slice.

======================================  ==================  ==================
with ``out_ready`` held low              revision A          revision B
======================================  ==================  ==================
candidates sent                          58                  54
candidates in the slices                 56                  52
credits per slice (0, 1, 2, 3)           0, 0, 0, 0          1, 1, 1, 1
STATUS.ORDER                             56                  52
results that must leave before d1 goes   1 (c3)              4 (c3 to c6)
======================================  ==================  ==================

The reserve moves the wait of a new request's first candidate from the slots to
the candidates of the previous request that are still to be sent. It never lets a
group pass an earlier one, so when the previous request has more candidates than
the slices can hold, as here, d1 leaves later than in revision A. With the
results held back, a revision B unit also holds fewer candidates in its slices,
at most 53 against 56 (13 a slice and one first candidate). In this example it
holds four fewer, and R2 also waits in the landing buffer, so it accepts 40 beats
fewer (four candidates and R2) before ``in_ready`` stays low. "Results that must
leave" in the table counts results taken from the slices; c1 and c2 must also
leave the output buffer in both revisions.

Throughput of revision B
^^^^^^^^^^^^^^^^^^^^^^^^

The reserve acts only on a slice that counts 13 candidates or more. In the sustained
workload the slices are faster than the bus (31 cycles a candidate in each slice
against 32), so a slice holds only the few candidates that it is writing, scoring
or returning, and no group is ever held back. Revision B then runs the workload
cycle for cycle as revision A, and ``FIGURE cycles_per_beat`` must be exactly 1.0.
ECO 1 changes no step, so ``FIGURE cycles_per_candidate`` stays at 28.878 for
four lanes, whichever fields are absent.

Contention in revision B
^^^^^^^^^^^^^^^^^^^^^^^^

These rows replace or add to the table of section Ordering and contention.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - where
     - what meets
     - outcome in revision B
   * - candidate credits
     - a candidate group and several slices with credits
     - Round-robin: the first slice from the pointer with two or more credits,
       or one or more for a first candidate. The pointer moves to the slice after
       the chosen one. This is always the slice at the pointer.
   * - slice absent flags
     - a request beat's flag write and a read step
     - Never in one cycle: a write cycle carries no read step.
   * - slice request slot
     - a later request and the steps of an earlier request's candidates
     - The later request is written to the other slot. Each step uses the flags
       of its own request's slot.
   * - slice request slot
     - a request written to a slot that held an earlier request
     - Its eight beats replace all eight flags. Nothing of the earlier request's
       flags is kept.

Resets in revision B
^^^^^^^^^^^^^^^^^^^^

A core reset clears the dispatcher's record of the last group sent at its first
edge, like the credit counts, and leaves the slices' absent flags as they are (see
the rules above). A fabric reset changes nothing of either ECO. The reset lengths
of section Resets hold unchanged.
