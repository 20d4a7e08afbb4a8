===========================
Ruapehu-FFM design plan
===========================

Ruapehu-FFM is the field-aware factorization interaction unit of the ad-ranking
inference accelerator. It takes a stream of embedding vectors from one
embedding-gather engine, scores every ad candidate of a request, and returns the
INT32 scores in the order in which the candidates arrived. The accelerator carries
eight of these units.

The unit is one top level, ``ffm_top``, holding four copies of one hardened slice,
``ffm_slice``. It is built in ASAP7 for 1.06 GHz, with about 100,000 cells and 68
SRAMs placed. This plan is the specification of its function, structure,
floorplan and clocking. What is seen at the ports and registers is specified
exactly in the document *Ruapehu-FFM interface*.


Scoring
=======

A request has 16 fields. Fields 0 to 7 are the user and context fields, which are
fixed for the request, and fields 8 to 15 are the ad fields of one candidate.
Feature i keeps a vector v(i,j) of four INT8 elements for every other field j. The
score of a candidate is

.. math::

   s = \sum_{0 \le i < j \le 15} v(i,j) \cdot v(j,i)

over all 16 x 15 / 2 = 120 field pairs. Of these, 8 x 7 / 2 = 28 pairs lie among
the request fields and are the same for every candidate of a request, so we
compute them once per request. The other 92 pairs (28 among the ad fields and
8 x 8 = 64 between a request field and an ad field) are computed for each
candidate.

A score cannot overflow. Each product is at most 128 x 128 = 16,384 in magnitude,
so the score stays within 120 x 4 x 16,384 = 7,864,320, well inside 24 bits. The
INT32 result therefore needs no saturation.


Data flow
=========

A beat of the 512-bit ingress stream carries one feature: its fifteen vectors (480
bits) and a 32-bit tag with its field and id. Eight beats make a group, which is
either the request fields of a request or the ad fields of one candidate. The
gather engine sends bursts, so the top lands the beats in a buffer of 128 beats
before the dispatcher hands them on.

The dispatcher broadcasts every request group to all four slices and sends each
candidate group whole to one slice. Each slice keeps the vectors of up to 14
candidates and two requests in sixteen single-port 256x32 banks. Bank j holds
every vector whose partner field is j, so a beat of field i writes its fifteen
vectors to the fifteen banks other than bank i in one cycle. A pair (i,j) then
needs exactly two reads, v(i,j) from bank j and v(j,i) from bank i, and pairs that
share no field read disjoint banks.

Each slice reads L such pairs per cycle through a crossbar into L dot-product
lanes, where L is the parameter ``LANES``. The lanes accumulate a candidate's
pairs, a final stage adds the request's sum, and the score waits in the slice
until the merger takes it. The merger returns the scores in arrival order on the
64-bit result stream.


Pair schedule
=============

In one read step the slice reads L pairs that share no field, so each of the 2L
banks involved is read once. The schedule is a constant table of steps, produced
for any L from 3 to 6 by a committed generator and compiled into the slice.

The 92 candidate pairs form the graph K16 minus K8: eight request vertices that
are joined to all eight ad vertices, and eight ad vertices that are joined to each
other. Its maximum degree is 15 (an ad field pairs with every other field), so it
needs at least 15 steps, and as a subgraph of K16 it can be edge-coloured with
exactly 15. A graph that can be properly edge-coloured with k colours can also be
coloured with any larger number of colours so that the classes differ in size by
at most one (the equitable edge-colouring theorem of McDiarmid and de Werra). With
L = 4 we take 92 / 4 = 23 colours, which is at least 15, so the 92 pairs split into
exactly 23 steps of four disjoint pairs. No schedule can be shorter, because a
step holds at most four pairs.

The 28 request pairs form K8, which splits into 7 perfect matchings of four
pairs, so a request takes 7 steps at L = 4.

The same argument gives ceil(92 / L) candidate steps for every L from 3 to 6,
because ceil(92 / L) is never below 16. Request steps are ceil(28 / L) for L = 3
and 4. At L = 5 and 6 a request still takes 7 steps, because eight fields can
form at most four disjoint pairs and K8 has degree 7, so the extra lanes idle
during request steps.

======  ================  ==============  ==============================
L       candidate steps   request steps   slice cycles per candidate
======  ================  ==============  ==============================
3       31                10              8 + 31 = 39
4       23                7               8 + 23 = 31
5       19                7               8 + 19 = 27
6       16                7               8 + 16 = 24
======  ================  ==============  ==============================


Throughput
==========

The unit must take one beat per cycle, which is one candidate per 8 cycles.

A slice's banks are single-port, and a beat writes fifteen of them at once, so a
write cycle carries no read. A candidate therefore costs its slice 8 write cycles
and 23 read steps, 31 cycles at L = 4. Four slices give one candidate per
31 / 4 = 7.75 cycles. The shared bus carries one beat per cycle, so it delivers
one candidate per 8 cycles, and at L = 4 the bus is the limit, with one cycle in
32 spare in each slice.

A request costs every slice 8 write cycles and 7 read steps, 15 cycles, while it
takes the bus for 8 cycles. For a request with N candidates spread over the four
slices, the slices need (4 x 15 + 31 N) / 4 cycles and the bus 8 (N + 1), from
about six candidates a request on. The slices keep up when
60 + 31 N <= 32 N + 32, that is for N >= 28. A request with about 28 candidates or
more is therefore taken at one beat per cycle, and smaller requests are taken at
the slices' pace. At the workload's 64 candidates the slices need
(60 + 31 x 64) / 4 = 511 cycles against the bus's 520, a margin of 9 cycles a
request.

Shorter requests are held back by the request slots instead. A request slot is
freed only once its 28 pairs are summed, a later request has been written and
every candidate of the earlier request has left the slice. The ``credit_req``
pulse then passes the slice's credit register, the dispatcher's return register,
its credit count and look-ahead, the landing-buffer read, and the bus and slice
port registers before the next request's beats are written. With two request
slots per slice, every request waits for that turnaround of the request two
before it, and in a stream of requests of one candidate also for that
candidate's whole latency. So for short requests the turnaround sets the cost,
and the formula above does not hold. Their measured cycles per request are given
in *Ruapehu-FFM interface*, section Flow control.

The landing buffer and the candidate slots absorb a shortfall for a while. In
steady state a slice holds about three candidates that are being written, scored
or returned, so about eleven of its fourteen slots (88 beats) can hold a backlog.
With the landing buffer that is 4 x 88 + 128 = 480 beats. A slice that lost one
cycle per candidate would need (60 + 32 x 64) / 4 = 527 cycles a request, 7 beats
short, and the buffering would hide that for about 480 / 7 = 68 requests. For that
reason the sustained workload runs 100 requests of 64 candidates, 52,000 beats,
and the slice's own figure is taken only after its slots have been filled once.
Both figures and their workloads are defined in *Ruapehu-FFM interface*, section
Performance figures.

Lane count
----------

The lane count sets the size of a slice, at about 2,300 cells a lane. ``LANES``
is 4 in the plan. At the first synthesis it is set, within 3 to 6, to the value
that brings the slice nearest 22,000 cells, and the count and the chosen L will be
recorded in the run records. L stays at 4 only if the first count is within half
a lane of the estimate, 1,150 cells or about 5 %.

The choice has consequences that we accept, because the requirements accept 3
to 6 lanes. At L = 5 or 6 a slice is faster, but the bus already limits the unit
at L = 4, so only latency and small requests gain. At L = 3 the slices become the
limit: 39 / 4 = 9.75 cycles a candidate, 1.22 cycles a beat, and in the workload
(4 x 18 + 39 x 64) / 4 = 642 cycles for each request's 520 beats, 1.23 cycles a
beat. The throughput goals are restated for the chosen L (the slice figure is
8 plus the candidate steps, from the table above).


Top level
=========

The core clock ``clk`` runs at 1.06 GHz (0.943 ns). The top's pipeline is:

1. Ingress. ``in_data`` and ``in_valid`` are registered at the west edge, and
   ``in_ready`` comes from a register. With ENABLE at 1, it falls at the next
   edge once the landing buffer holds 126 beats or more, and rises at the next
   edge once it holds 125 or fewer. The count takes in a beat one edge after the
   port register, so up to three beats beyond it can still arrive when
   ``in_ready`` falls, and the buffer never holds more than 128. The framer checks
   each beat's tag against its open group.
2. Landing buffer. Four ``fakeram7_64x256`` macros hold 128 beats. A beat's
   address alternates between an even and an odd bank of 64 rows, so that a
   write and a read can go to different macros in one cycle. A write has
   priority, and a read that falls on the bank being written waits one cycle,
   after which writes and reads alternate. Each bank is split by bit halves, bits
   255:0 in a macro at the west end of the spine and bits 511:256 in one at the
   east end. A group is committed only when it is complete and accepted, and a
   dropped group's beats are given back at once.
3. Dispatcher. It takes committed groups in order and keeps a credit count per
   slice of 14 candidate slots and 2 request slots. A request group waits for a
   request credit in every slice and then goes to all four at once. A candidate
   group goes whole to one slice with a candidate credit, chosen round-robin, and
   its slice number is pushed into the order FIFO. ``bus_data`` is registered at
   the dispatcher and again at each slice port, and each slice has its own
   ``bus_valid``.
4. Merger. A 64-entry FIFO of slice numbers gives the order. The merger waits for
   the slice at its head, takes its result into a two-entry skid buffer at the
   east edge and pulses that slice's ``res_ready``. The slice registers
   ``res_ready``, so the merger takes nothing more from that slice for the next
   two cycles. ``out_ready`` reaches only the skid buffer's registers.
5. Registers. An AHB-Lite slave on ``hclk`` (500 MHz) holds identity, control,
   status, error and counter registers. Control crosses into the core, and status
   out of it, on two continuous request and acknowledge handshakes.

Credits and the order FIFO cannot deadlock. The slices hold at most 4 x 14 = 56
candidates, fewer than the order FIFO's 64 entries, and a request slot is freed
once a later request has arrived and the earlier request's candidates have left,
which needs only ``out_ready``.


Slice
=====

A slice holds sixteen ``fakeram7_256x32`` banks. Bank j at address {slot, i} holds
v(i,j). Slots 0 to 13 are candidate slots and slots 14 and 15 are request slots.
An ad field uses its candidate's slot and a request field its request's slot, so a
candidate group writes 8 x 15 = 120 words and reads back 2 x 92 = 184.

The slice's pipeline, stage by stage:

1. Port registers. Every input is registered at the south edge.
2. Issue. The pair scheduler keeps a 16-entry FIFO of complete groups in the
   order in which they completed, and issues their steps back to back in every
   cycle without a write. A request's pairs are thus always issued before those
   of any later candidate. For each step the table gives each lane its two
   fields and a valid bit, and the scheduler marks a group's first and last
   steps. The read address for a field p is {slot, p}, using the candidate's
   slot for an ad field and, for a request field, the request slot that was the
   latest written when the candidate's first beat arrived.
3. Bank input registers. For each bank the address, chip enable, write enable
   and write data are registered, and each lane's valid and first-step flag
   with them. In a cycle whose registered ``bus_valid`` is high they carry the
   write of the beat (bank j takes vector j when j is below the beat's field and
   vector j - 1 otherwise, a 2:1 choice). Otherwise they carry the scheduler's
   read step.
4. Read. Bank read, the 16:1 crossbar select of each 32-bit lane operand and the
   operand capture happen in one cycle, because the schedule has no slack cycle.
5. Multiply. Each lane forms four signed 8x8 products (16 bits).
6. Dot product. Each lane adds its four products (18 bits).
7. Accumulate. Each lane adds its sum into its own 32-bit accumulator. A
   first-step flag travels with every step beside the valid bit. On the first
   step of a group the accumulator loads the sum if the step is valid and zero if
   not, and on later steps it adds the sum when the step is valid.
8. Final sum. After a group's last step, a pipelined adder adds the L
   accumulators. A request's total is kept as its request sum. A candidate's
   total plus its request's sum is the score, which goes with the candidate id
   into the result FIFO.
9. Result registers. ``res_valid``, ``res_score`` and ``res_id`` come from
   registers.

Each lane is its own module, kept through synthesis, with its own valid and
first-step pipeline. In simulation the slice asserts that no score uses a request
sum whose steps are not all accumulated.

A candidate slot is freed, and ``credit_cand`` pulses, when its score leaves on
``res_*``. A request slot is freed, and ``credit_req`` pulses, once its own pairs
are summed, a later request has been written and every candidate of the earlier
request has left the slice. Its state is cleared when it is reused.


Clocks and modes
================

=========  =======  ===============================  ===========
clock      port     functional                       scan shift
=========  =======  ===============================  ===========
clk        clk      0.943 ns (1.06 GHz)              10 ns
hclk       hclk     2.0 ns, asynchronous to clk      10 ns
=========  =======  ===============================  ===========

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, and ``scan_en`` is timed as an input that switches between shift and
capture within the scan ports' budget (section Timing budget) after each shift
clock's edge, counted from the mean clock arrival at that clock's registers like
every port budget. The ``clk`` flops and clock gates take it against ``clk`` and
the ``hclk`` ones against ``hclk``. From one clock to the other it is bounded to
one shift period (10 ns) without a hold check, since the two clocks are
asynchronous. In ``func`` it is held at 0 by case analysis. The flow's
hold repair after the clock tree lifts that case analysis for one pass, so that
the hold paths of ``scan_en`` are repaired too. The uncertainty is 28 ps for setup
and 8 ps for hold in both modes. Timing is signed off at SS, 0.63 V, 100 C with
OCV, and hold also at FF.

The two clocks meet only in the two handshakes. Each crossing path, from a copy
register to its capture register and into the first stage of each synchronizer,
is bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(0.943 ns) with ``set_false_path -hold``. The bound keeps the copy's skew well
below the two synchronizer stages that the handshake waits for, and hold is not
meaningful between unrelated clocks. No clock groups are declared, so every other
path between the clocks would be timed and would show up.


Resets
======

No ASAP7 scan flop has an asynchronous reset, so every register uses a
synchronous reset. ``rst_n`` is asynchronous at the top's port. It passes a
two-flop synchronizer (``ffm_sync2``) and one distribution register, and each
slice registers it again at its port. The registers of ``in_ready`` and
``out_valid`` take the synchronizer's output directly, so they clear one edge
ahead of the logic behind them, and neither port takes a transfer at the edge at
which that logic takes its reset values. ``hresetn`` follows AHB-Lite: it is
released on an ``hclk`` edge, so the ``hclk`` logic uses it directly as a timed
input (1.0 ns, like the bus). An access in the first cycle after its release is
therefore taken.

A reset of one clock domain alone leaves the other running. The handshakes
recover on their own, because the sending side's copy register has no reset and
is neither loaded nor changed while its domain is in reset. A capture already
under way on the other side therefore completes with a whole word. The minimum
lengths, 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles for ``hresetn``,
are derived in *Ruapehu-FFM interface*, section Resets, with what each reset
does at the ports.


Scan and clock gating
=====================

Every flop is replaced by an ``SDFH`` scan flop. ASAP7's ``SDFHx1`` has only a QN
output, so the chains invert at each flop, which the scan shift simulation allows
for. The slice has 8 chains. The top has 9: chains 0 to 7 run on ``clk`` from
``scan_in`` through the same-numbered chain of slices 0, 1, 2 and 3 and then
through the top's own segment to ``scan_out``, and chain 8 holds the ``hclk``
flops. No chain mixes clocks or ends on a synchronizer's first stage. The scan
ports are in the RTL, with outputs tied low there. The top's RTL already chains
``scan_in[7:0]`` through the four slices, so the netlist and the RTL agree at
every slice input, and the flow stitches only the top's own flops (chain c
starts at ``u_slice3.scan_out[c]``).

After the clock tree, each level cuts its chains again, walking the tree leaf by
leaf and each leaf by placement, with the same number of chains and their lengths
within one flop. A scan path between registers on different branches of the tree
needs hold buffers for the skew between them, and this order leaves few such paths.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``ffm_clock_gate``
wrapper, whose test enable is the ``scan_en`` port, so every gated register
shifts. We use them where a wide register group has a natural enable: the bus
data registers, the landing-buffer write data, the lane operand and product
registers and the result FIFO entries. A gate's latch wants its enable before
the gate's own clock edge, which comes about 140 ps ahead of the registers
behind it at the top. An enable that follows a port in the same cycle cannot
meet that: the ingress data registers (enable from in_valid, 0.38 ns after the
edge) take the port every cycle, since their readers use them only with
beat_valid, and the result skid buffer's output entry (enable from out_ready,
0.47 ns after the edge) holds its value through the enable of its registers.
Both misses were seen on the top's clock tree (run top_cts_1 and its repeat). Yosys ``clockgate`` is not used, because it can only tie the test
enable low, which would stop the gated clocks in shift.

Top clock tree
--------------

The top's tree is built by our own hooks around the tree builder, from the
floorplan. The ``clk`` pin sits on the south edge below the spine. A root buffer
on the spine's centre line splits at once into the register trunk and the slice
branch, so that delay added to one leaves the other alone. The register trunk has
a BUFx24 at the middle of each half of the spine, and each of those drives the
taps of its half along the centre line.

A tap serves the registers of one region: a sixth of the die's width, cut again at
the landing-buffer macros, so that no tap has registers on both sides of a macro
(such a tap had its branch buffers pushed out of the macro, 56 um from the ingress
registers, and 85 ps of clock slew). A region of more than 200 registers is cut at
its median y. Each clock gate with more than 32 registers is copied for each region
of its registers, and each copy sits at the middle of its registers on the trunk
of its half. One gate for the east landing buffer's 256 registers, which lie from
x 60 to 320 um, gave leaves of 110 um and 85 ps of slew. The tree builder then
builds only below the taps, the gates and ``hclk``, and a tree whose widest leaf
spans more than 40 um has its registers dealt out again to its own leaf buffers by
place, where that narrows it.

After the tree, each tap or gate heads a group, and a group that arrives early at
SS gets BUFx4 stages ahead of its head until it is level with the latest group;
the ingress groups stay 12 ps ahead, because their minimum input delay of 0 counts
from the mean arrival. The last stage of each group is sized for the mean nearest
its goal, from BUFx4 up (a tap drives up to 40 um of wire). Each landing-buffer
macro has its own BUFx12 on the trunk, 40 ps ahead of the registers, which covers
most of its 50 ps input hold. The slice branch ends in one buffer for each pair of
slice clock pins, and it is delayed until a slice's registers, at the pin's
arrival plus the slice's insertion of 249 ps at SS, arrive with the top's mean.
Then the scan chains are cut again in leaf order, and hold is repaired last.

The tree stage judges its groups on placement estimates, and the routed tree
misses them by up to 45 ps a group, most at the far ends of the east trunk. The
routed top's ECO stage therefore balances the groups again on the extracted
arrivals at SS. A group more than 15 ps from the mean of all registers loses
delay stages ahead of its head or gets new ones, a group within that window takes
the size of the stage ahead of its head whose arrivals bring it nearest, and
registers still outside are moved up their group's tree by leaf. The target for
the spread of ``clk`` over the top's own registers is 30 ps at SS.


Floorplan
=========

Slice floorplan
---------------

The slice is about 190 by 95 um and routes on M1 to M6. Its width comes from the
bank row. The sixteen banks (8.36 by 42 um, pins on the west edge in M4) stand
along the north edge as eight facing pairs, MY beside R0, so the pins of both
banks of a pair open into one 6 um channel that ends on the logic below. A pair
is 8.36 + 6 + 8.36 = 22.72 um wide and the row 8 x 22.72 = 181.8 um, which leaves
about 8 um for the halos at the ends and between the backs of the pairs. The
height follows from the 2:1 shape.

A channel takes the 2 x 75 signal pins of its pair. Over 6 um it has 166 M3
tracks (0.036 um pitch) and 125 M5 tracks (0.048 um), 291 in all, so the pins use
about half, and the rest is left for the M5 straps and the clock.

Utilization is counted as placed standard cells with their taps, plus macros,
over the core area, and must be 46 %. The core is 190 x 95 = 18,050 um2, so the
cells, taps and macros may take 0.46 x 18,050 = 8,303 um2. The banks take
16 x 8.36 x 42 = 5,618 um2, which leaves 2,685 um2 for 22,000 cells and their
taps, about 0.12 um2 a cell. The first synthesis gives the real area, and the
slice is then resized at 2:1 to hold 46 %, never narrower than the bank row.
At the first synthesis the scan flops and the Booth multipliers brought the cells
and taps to about 3,430 um2, so the die is 201.96 by 100.98 um (core 199.80 by
98.82 um) at 45.8 %, and the top grows with it. The logic band under the banks is
then about 200 by 55 um, so its own density is near 31 %, because the banks count
at their full area. That leaves room for the read
crossbar's wiring under the reduced M6 and for the ECO cells.

The crossbar and lanes sit in the middle of the logic band, under the banks. The
port registers, the write selection and the result FIFO lie along the south edge.
Read data from a bank at the west end reaches the lanes over about 95 um across
and 30 um down, the longest wire of the read stage.

All 592 signal pins (512 bus bits, 56 result bits, 8 + 8 scan bits and 8 single
controls and clocks) sit in the east third of the south edge, 63 um. On M5 at
every second track (0.096 um) they need 57 um. Placed R0 (north-west), MY
(north-east), MX (south-west) and R180 (south-east), the four copies bring every
slice's pins to the middle of the top's spine.

A third of the slice's M6 tracks, 1,484 / 3 = 495 tracks or about 32 um of its
height, carries no slice wire or strap and is open in its abstract for the top's
wires. It is laid out as several horizontal bands between the slice's M6 straps
(for example four of about 8 um). A single 32 um band would leave the cells under
it fed by M5 straps alone and break the slice's IR-drop share.

Top floorplan
-------------

The top is about 400 by 252 um and routes on M1 to M7. The two rows of slices
face an east-west spine about 60 um high. Each row is two slices with a plain
channel of 10 um between them (the requirement allows 12), so the width is
2 x 190 + 10 = 390 um plus 5 um at each end for the ingress and result pins, and
the height is 2 x 95 + 60 = 250 um plus 1 um at each edge.

The spine holds, from west to east: the ingress registers and the west half of the
landing buffer, the dispatcher and the AHB-Lite slave at the centre between the
slice pins, and the east half of the landing buffer with the merger and the
result registers. The slice pins occupy x = 132 to 268 um, so the spine has
about 127 um west of them and as much east. Each half of the landing buffer is
two facing ``fakeram7_64x256`` macros (33.25 by 46.8 um) with a channel of about
25 um for their 2 x 521 pins, about 92 um in all. The spine's height is the
macros' 46.8 um plus about 6.6 um above and below for routing. Only the upper
256 ingress bits cross to the east half, and each half's 256 read bits run to the
dispatcher at the centre.

Ingress pins are on the west edge, within the spine's 60 um: 514 pins on M4
every second track (0.096 um) need 49 um. Results are on the east edge. AHB-Lite
and ``hclk`` enter at the north edge above the channel between the north slices
and run down it to the slave. ``clk``, ``rst_n`` and the scan ports enter at the
south edge through the channel between the south slices.


Timing budget
=============

The functional period is 0.943 ns, and 0.943 - 0.028 = 0.915 ns remains after
the setup uncertainty.

The longest path by design is the slice's read stage. The bank's clock-to-output
is 0.218 ns in its typical-only view, taken as 0.240 ns with a 10 % derate, so it
is an estimate. That leaves 0.915 - 0.240 = 0.675 ns, and after the operand
register's setup about 0.6 ns for up to about 100 um of wire and the 16:1 select.
A single 8x8 multiply takes about 0.8 ns at SS in LVT, so the lane stages hold at
most one multiply or one short adder tree each.

===============================  ==========  ==================================
port group                       budget      left inside
===============================  ==========  ==================================
ingress (top, clk)               0.38 ns     0.535 ns, pin to first register
results (top, clk)               0.47 ns     0.445 ns, last register to pin
AHB-Lite (top, hclk)             1.0 ns      0.972 ns each way (2.0 - 1.0 - 0.028)
slice inputs (top's side)        0.55 ns     0.365 ns, pin to port register
slice outputs (top's side)       0.50 ns     0.415 ns, register to pin
scan, ``scan_en`` (top, shift)   4.0 ns      at 10 ns
===============================  ==========  ==================================

The slice's budgets have a minimum of 0 ns, so the slice repairs hold on its own
port paths before it is frozen. The top's side of a slice input is the
dispatcher's register and up to about 100 um of buffered wire to four slices. The
top's side of a slice output is the longest top wire, from the north-west slice's
pins to the result registers at the east end (about 260 um) with a 4:1 select.

The top's clock tree sets each slice's clock pin early by that slice's own
insertion delay, taken from the routed slice's views (each written with only its
own corner loaded), so that the slice's registers are level with the top's at
every corner.
Hold across the boundary at FF is judged by the flat timing script, not by the
slice views alone. In shift, ``scan_en`` reaches the slices' pins later than their
0.55 ns budget, after its own port budget and buffer tree, so its paths into the
slices are judged by the flat timing script in shift mode.

Placed timing must be within 5 % of the period (-0.047 ns) at SS, with scan flops,
clock gates, OCV and uncertainty in, before routing starts. Long paths found
there are fixed in the RTL. At most 35 % of the cells at each level may be SLVT,
and LVT is open.


Power grid and IR drop
======================

The grid follows the rows on M1 and M2, with straps on M5 and M6 in the slice and
up to M7 at the top. The banks' M4 supply stripes are met by the slice's M5
straps. The slice's supply pins are its M6 straps, which the top's M7 straps
join.

Static IR drop must stay within 3 % per rail in all, and since the two levels'
drops add, we share it as 1.0 % in the slice and 2.0 % at the top. The sign-off
command judges the drop at the typical corner's supply of 0.7 V and the power of
the workload, so the top's share is 14 mV and the slice's 7 mV. The top's share
is larger because it carries the current of all four slices from the feed points
to the slices' pins. The top is fed where the chip's M8 straps cross its M7
straps, taken as every 40 um for each rail: VDD from y = 20 um and VSS from
y = 40 um.

Currents
--------

Each slice draws 80.2 mW on its own workload (``slice_signoff_3``), which is
114.6 mA in each rail, and the four together 458 mA. The spine draws the rest of
the unit's 368.3 mW: 47.4 mW or 68 mA, of which the four landing-buffer macros
take 26.3 mW. About 87 % of the top's current therefore passes through the slices'
pins.

The path of a slice's current, and what each step costs, with the kit's
resistances as the sign-off command takes them (M6 0.38 and M7 0.401 ohm per
square, 8.2 ohm per V6 cut):

====================================  ==========================================
step                                  resistance
====================================  ==========================================
feed point to M7 strap                one point each time a chip strap crosses
M7 strap, 0.544 um wide               0.74 ohm per um
V6 array where M7 crosses a slice     7 cuts, 1.2 ohm
strap
slice M6 pin strap, 0.544 um wide     0.70 ohm per um
====================================  ==========================================

What went wrong first
---------------------

The first routed top (``top_signoff_2``) read 7.9 % on VDD and 11.0 % on VSS.
Its drop map puts the worst node of each rail on the slices, and there on one
point: the centre of the slice. The IR analysis takes a block's current at the
centre of each of the block's supply pin shapes, and the slice's LEF gave each
M6 strap as one shape across the whole slice. So the 114.6 mA of a rail entered
at seven points on the slice's centre line, about 16 mA each, and had to reach
the top's M7 through the narrow strap itself. At u_slice3 the VSS strap at
y = 83.8 um carried 16.8 mA over the 2.47 um between the centre and the nearest
VSS strap of M7, 1.7 ohm and 29 mV in that one piece. VSS was worse than VDD
because the nearest VDD strap of M7 happened to lie 1.38 um from the centre line.
Above the slices the top had a strap of each rail every 10.8 um.

The slice really draws its current into each M6 strap through its V5 vias, every
2.7 um where its M5 straps cross (every 2.0 um over the banks). The slice's
abstract now gives each strap as those segments, 1,078 in all, each reaching half
way to the neighbouring vias, so that the analysis takes the current where it
enters. The metal is the same.

The grid
--------

With the current spread over the slice, the drop is set by the M7 straps that
carry it to the feed points. Between two feed points 40 um apart, a strap that
collects a current I evenly along its length drops I R / 8 at its middle. Above a
slice each 2.7 um of width draws about 114.6 mA x 2.7 / 202 = 1.5 mA, of which
0.6 mA falls between two feed points, so a strap every 2.7 um drops
0.6 mA x 29.5 ohm / 8 = 2.2 mV there, and a strap every 10.8 um four times as
much. Along the die's south edge the first VSS feed point is at y = 40 um, so the
bottom 40 um of the south slices are fed from one side only, and there the drop is
four times that of a strap fed at both ends. We therefore give each rail an M7
strap every 2.7 um over the whole die: the rules allow no M7 wider than 0.544 um,
and the top routes very little on M7 (3.4 mm of its 406 mm of wire in the first
routed top). In the spine the M5 pairs go from 5.4 to 2.7 um, as in the slice,
because the ingress and merger registers at the spine's ends draw the spine's
densest current.

We judged the grid by running the sign-off command's IR script on the first
routed top with its grid rebuilt by pdngen, before rebuilding the top:

=========================================  ===========  =========  =========
grid                                       slice pins   VDD        VSS
=========================================  ===========  =========  =========
M7 every 10.8 um, spine M5 every 5.4 um    one a strap  7.9 %      11.0 %
M7 every 2.7 um, spine M5 every 2.7 um     one a strap             5.0 %
M7 every 10.8 um, spine M5 every 5.4 um    segments     1.7 %      1.8 %
M7 every 2.7 um, spine M5 every 5.4 um     segments     1.4 %      1.0 %
M7 every 2.7 um, spine M5 every 2.7 um     segments     0.74 %     0.86 %
=========================================  ===========  =========  =========

The first row is the sign-off run itself. With the pins given as one shape a strap,
no grid above the slice helps much, since the current still has to leave seven
points through the slice's own strap. With the segments and the dense grid, the
worst node of both rails moves into the spine's west end, among the ingress
registers, at 6 mV, well inside the 14 mV share and the 10.5 mV (1.5 %) that we
aim for to leave room for the ECOs. The figures of the rebuilt top are in the
README.


Late changes
============

Two functional ECOs follow netlist freeze, and both revisions are delivered. Each
is a script on the frozen routed database, with its RTL change as a patch, so
that the frozen RTL and scripts still rebuild the base. Macros, pins, power grid
and clock tree stay frozen. Each ECO adds or moves at most 1 % of its level's
cells, counted against the first synthesized netlist before freeze, and its new
flops join existing clock leaves and scan chains. The floorplan leaves room for
them beside the pair scheduler and the dispatcher's credit logic.

Together they make revision B, which is specified in *Ruapehu-FFM interface*,
section Revision B. The counts below are estimates, taken against the first
synthesized netlists (slice 22,838 cells, top 8,239), so the bound is 228 cells
added or moved in the slice and 82 in the top, hold and slew buffers included.
Each ECO run reports its own count against that bound.

ECO 1 (slice). Tag bit 4 of a request-field beat marks the field as absent, and
every pair that includes an absent field then adds nothing. Sixteen flags hold
the bits of the two request slots (2 x 8 fields). They sit beside the pair
scheduler, on a clock leaf there whose gate, if any, is open in every cycle that
writes a beat, so that a request written into an idle slice (the first after a
reset, or after a pause) still sets its flags. They are written from the beat port
registers with the beat's bank write. At issue, where the table already gives each lane's two
fields and the group's request slot, about 70 gates pick each lane's two flags
and clear that lane's valid bit. Because the first-step flag travels apart from
valid, a cleared valid on a group's first step still restarts the accumulator, at
zero. The base synthesis removed the port register of ``bus_data[487:484]``,
because nothing read it, so the ECO also adds the register of bit 484 beside the
other beat registers at the south edge, behind their clock gate, and routes the
existing pin to it. Little room was left there, so the register may sit a few
microns from its neighbours, and the cells that detailed placement moves to make
room count against the bound. The flags have no reset, because a request writes all
eight flags of its slot before any step reads them.

=================================================  =====================
slice cells added                                  estimate
=================================================  =====================
port register of bit 484                           1
absent flags                                       16
flag write: field and slot decode, load muxes      40
issue: flag selection and valid clear, 4 lanes     70
hold and slew buffers (about 1.3 per flop)         22
total, against a bound of 228                      149
=================================================  =====================

The 17 flops join the slice's existing chains, two or three to a chain, which
also lengthens the top's chains 0 to 7 that pass through the slices. With the new
register ``bus_data[484]`` gets a setup and hold check in the slice's views, so the
revision B top is timed with the revision B slice views. The top needs no change
for ECO 1, because it already carries all 512 bits to the slices. Its path to
each slice's ``bus_data[484]`` pin was untimed in revision A, since nothing in the
slice read it, so any repair on those four paths is made by the top's ECO 2 script
and counted against the top's bound. Each ECO run reports cells added and cells
moved separately against its bound.

ECO 2 (top). The dispatcher keeps one candidate slot per slice for a new
request's first candidate. One flop beside the credit counts records whether the
last group sent was a request group. In the look-ahead, each slice's credit test
becomes two or more, or one or more for a first candidate, and the round-robin
pick and the candidate check use it unchanged. The ID register's low byte goes
from 0x01 to 0x02 in the AHB-Lite slave's read data, so that software can tell
the revisions apart.

=================================================  =====================
top cells added                                    estimate
=================================================  =====================
first-candidate flop, set, clear and reset         3
credit test per slice (4 slices)                   8
ID low byte                                        2
hold and slew buffers                              5
total, against a bound of 82                       18
=================================================  =====================

The reserve never lets a group pass an earlier one, so it cannot change scores or
their order. It holds a group back only at a slice that counts 13 candidates or
more, which the sustained workload never reaches (the slices are faster than the
bus at four lanes), so revision B keeps one beat per cycle. Under back-pressure
from ``out_ready`` the slices then hold at most 53 candidates instead of 56, and a new
request's first candidate never waits for a slot, although it can wait longer for
the previous request's remaining candidates. The change waits for the
host-scheduler team's agreement, and ECO 1 for the model team's.
