=======================
Ruapehu-FFM interface
=======================

This is what the unit shows at its ports and registers, in enough detail to
verify it. The unit takes beats of embedding vectors on a 512-bit valid/ready
stream, scores every ad candidate, and returns the scores in arrival order on a
64-bit valid/ready stream. An AHB-Lite slave on the fabric clock holds its
registers. Structure and derivations are in *Ruapehu-FFM design plan*.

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
     - Transfer size. Only 2 (32 bits) is defined.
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
     -
     - case analysis
     - Scan enable: 0 in functional mode, 1 in shift. Also opens every clock gate.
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
4          484         absent. Ignored by the base design (see section Late
                       changes).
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
last beat to its result is not part of the interface. ``out_data`` holds its value
while ``out_valid`` is high and ``out_ready`` low. ``out_ready`` may be low for any
time, and the unit then fills and lowers ``in_ready``.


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

``in_ready`` is high when the core is out of reset, the core's copy of
CONTROL.ENABLE is 1, and the landing buffer has room for the beats that can still
arrive before the source sees ``in_ready`` fall. With a well-formed stream and
``out_ready`` held high, ``in_ready`` never falls. The source may raise and lower
``in_valid`` at any time, and ``in_data`` is sampled only in a transfer.

Writing ENABLE to 0 lowers ``in_ready`` once the value has crossed into the core
(section Clock crossings). Nothing already accepted is dropped, an open group
stays open, and scores and results continue.


Registers
=========

Only 32-bit accesses (``hsize`` = 2) are defined, at word-aligned addresses as
AHB-Lite requires. A write with another ``hsize`` is ignored, and a read with
another ``hsize`` returns the whole word. The outcome of a misaligned access is
not specified. Addresses 0x020 to 0xFFC are unmapped: they read 0 and ignore
writes. Reserved bits read 0 and ignore writes.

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
     - Identity.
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

The benches allow 20 ``hclk`` cycles for either direction.

To clear the errors and counters, write CONTROL with CLEAR at 1, wait until reads
show them at 0 (at most 20 ``hclk`` cycles after CLEAR reaches the core), and
write CLEAR back to 0. Events in the core while CLEAR is 1 there are not counted.


Resets
======

``rst_n`` resets the core: the landing buffer, framer, dispatcher, credit counts,
order FIFO, merger, the core's registers and both crossings' core halves, and the
four slices. It is asynchronous at the port and passes a two-flop synchronizer
and a distribution register, so the core logic enters and leaves reset three or
four ``clk`` edges after ``rst_n`` falls and rises, and each slice one edge later.
``hresetn`` resets the AHB-Lite slave, CONTROL and both crossings' ``hclk`` halves.
It is sampled directly at each ``hclk`` edge.

No port accepts a transfer while the logic behind it is in reset:

* ``in_ready`` and ``out_valid`` are 0 from no later than the fifth ``clk`` edge
  after ``rst_n`` falls until at least the fourth edge after it rises, and are
  never unknown in that time. ``out_ready`` is ignored.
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
  host holds ENABLE at 0, ``in_ready`` can therefore be high for up to that time
  after a core reset, and a source that must stay closed should be held off
  for it.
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

``rst_n`` must be low for at least 16 ``clk`` cycles (17 ns):

* The synchronizer can shorten the low time seen inside by one cycle, so every
  core register is held in reset for at least 15 cycles.
* Every state register and valid bit clears at the first edge of reset, so no
  pipeline needs more than one cycle.
* The status crossing needs the core's copy to stay unchanged until the
  ``hclk`` side has seen the acknowledge fall and finished any capture. That
  takes up to 0.943 + 4 x 2.0 = 8.9 ns, or 10 cycles, and the copy cannot be
  reloaded before the core leaves reset.
* A slice enters and leaves reset one cycle after the top's logic. A credit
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

The budgets hold in both modes and have a minimum of 0 ns. The slice has the
parameter ``LANES`` (3 to 6, default 4), which the top does not override.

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


Late changes
============

Two revisions follow the base design, and each changes the base's behaviour only
as stated here.

ECO 1 (slice). In a request-field beat, tag bit 4 set marks that field as absent
for its request. Every pair that includes an absent field then adds nothing, to
the request's own sum and to each of its candidates' scores. The beat must still
be sent, because framing needs all eight fields. The bit is ignored in ad-field
beats, and the base design ignores it everywhere.

ECO 2 (top). Each slice keeps one candidate slot for the first candidate after a
new request. Any other candidate group is sent to a slice only while that slice
has two or more candidate credits. Scores, results and their order do not change.
