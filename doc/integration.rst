=============================
Ruapehu-FFM integration notes
=============================

Ruapehu-FFM is delivered as one hard block, ``ffm_top``, which already contains
its four hardened slices (``ffm_slice``). The accelerator places eight of them,
one beside each embedding-gather engine. These notes say what the chip must
connect and guarantee, and where the hand-off files are. The ports, registers and
stream rules are specified in *Ruapehu-FFM interface*, and the floorplan and
budgets are derived in *Ruapehu-FFM design plan*.

The block is not signed off. In the current build, both slices pass their full
sign-off, and the top passes every check but DRC, where the only open row is a
fault of the sign-off command's deck with the slices' banks, listed in
``signoff/pending``. The figures below come from slice_signoff_5 and
top_signoff_8. The rebuilt slice (slice_signoff_7) repeated the slice's figures.
Every top figure
that can still change is kept in one table, in section Figures of the current routed
top.

Every figure below names the run or the file that it comes from. Runs are listed
in ``runs/runs.csv``.


Instance
========

.. code-block:: systemverilog

   ffm_top u_ffm (
     .clk       (core_clk),
     .rst_n     (core_rst_n),
     .hclk      (fabric_hclk),
     .hresetn   (fabric_hresetn),
     .in_valid  (gather_valid),
     .in_ready  (gather_ready),
     .in_data   (gather_data),
     .out_valid (score_valid),
     .out_ready (score_ready),
     .out_data  (score_data),
     .hsel      (ffm_hsel),
     .haddr     (fabric_haddr[11:0]),
     .htrans    (fabric_htrans),
     .hwrite    (fabric_hwrite),
     .hsize     (fabric_hsize),
     .hwdata    (fabric_hwdata),
     .hready    (fabric_hready),
     .hreadyout (ffm_hreadyout),
     .hresp     (ffm_hresp),
     .hrdata    (ffm_hrdata),
     .scan_en   (scan_en),
     .scan_in   (ffm_scan_in),
     .scan_out  (ffm_scan_out)
   );

The block has no parameters to set. ``ffm_top`` instantiates its slices with the
lane count chosen at the first synthesis (four), which CONFIG.LANES reports.


Outline and pins
================

``ffm_top`` is 423.92 by 263.96 um and routes on M1 to M7. Its abstract blocks M1
to M7 over the whole outline, except over the M7 supply straps, which are its
supply pins. The chip may route over the block on M8 and above.

Inside, two rows of slices face an east-west spine, with a plain channel of
9.96 um between the two slices of each row. The landing-buffer macros sit at the
two ends of the spine, and the top's logic between them. The positions below are
the lower-left corners in the block's coordinates (``build/ffm_top/final.odb``).

==========================================  ====================  ============  ============================
instance                                    cell                  orientation   lower left (um)
==========================================  ====================  ============  ============================
``u_slice0``                                ``ffm_slice``         R0            5.04, 161.98
``u_slice1``                                ``ffm_slice``         MY            216.96, 161.98
``u_slice2``                                ``ffm_slice``         MX            5.04, 1.00
``u_slice3``                                ``ffm_slice``         R180          216.96, 1.00
``u_landing.u_west.u_bank0/1.u_macro``      ``fakeram7_64x256``   MY, R0        15.01 and 68.26, 108.58
``u_landing.u_east.u_bank0/1.u_macro``      ``fakeram7_64x256``   MY, R0        322.43 and 375.68, 108.58
==========================================  ====================  ============  ============================

The block's 689 signal pins lie on all four edges. Layers and spans are those of
the pin shapes in the delivered LEF (run handoff_A_1), measured along the edge
from the block's lower-left corner.

=====  =========================================================  =====  ========  ===================
edge   ports                                                      pins   layers    span (um)
=====  =========================================================  =====  ========  ===================
west   ``in_valid``, ``in_ready``, ``in_data[511:0]``             514    M4, M6    y = 116.74 to 156.83
east   ``out_valid``, ``out_ready``, ``out_data[63:0]``           66     M4, M6    y = 103.01 to 158.24
north  ``hclk``, ``hresetn`` and the AHB-Lite ports               88     M3, M5    x = 208.01 to 215.95
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in[8:0]``,         21     M3, M5    x = 208.01 to 215.93
       ``scan_out[8:0]``
=====  =========================================================  =====  ========  ===================

The ingress pins face the gather engine on the west and the result pins face the
consumer on the east. The north and south pins enter through the channels
between the slices.

The slice
---------

``ffm_slice`` is 201.96 by 100.98 um and routes on M1 to M6. Its 592 signal pins
all lie on its south edge on M5, between x = 139.36 and 196.09 um, which is the
east third of the edge (``build/ffm_slice/final.odb``). Its supply pins are its
seven VDD and seven VSS straps on M6. The chip never connects to a slice
directly, but the slice's own views are delivered as well, for flat timing across
the levels.

A third of the slice's M6 is left free of slice wires and straps, so that the
top's buses can cross the slices. It is laid out as six bands, each 5.632 um
high and as wide as the slice, between the strap pairs (every 16.192 um). In the
slice's own coordinates (R0) the bands are:

=====  ===================
band   y (um)
=====  ===================
1      7.024 to 12.656
2      23.216 to 28.848
3      39.408 to 45.040
4      55.600 to 61.232
5      71.792 to 77.424
6      87.984 to 93.616
=====  ===================

Together they take 33.792 um, or 33.5 % of the height
(``build/ffm_slice/results/ffm_slice.lef``, checked by ``make slice-check``). For
the slices placed MX and R180 they are mirrored, so that a band at y in the slice
lies at the slice's lower edge plus 100.98 - y in the top. The chip sees none of
them, because the top's abstract blocks all of M6.


Clocks and resets
=================

===========  ==============================================================
port         connect
===========  ==============================================================
``clk``      Core clock, 1.06 GHz (0.943 ns), 100 MHz in scan shift.
``hclk``     Fabric clock of the AHB-Lite bus, 500 MHz (2.0 ns),
             asynchronous to ``clk``, 100 MHz in scan shift.
``rst_n``    Core reset, active low, asynchronous. Synchronized inside.
``hresetn``  Fabric reset, active low, released on an ``hclk`` edge as
             AHB-Lite requires. Used directly by the ``hclk`` logic.
===========  ==============================================================

No clock of the block is divided or generated, and no port is on a derived clock.
Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one, so each clock must run while its reset is low.

Reset sequence
--------------

At power-up the chip should:

1. Start ``clk`` and ``hclk`` and hold ``rst_n`` and ``hresetn`` low.
2. Keep ``rst_n`` low for at least 16 ``clk`` cycles (15.1 ns) and ``hresetn`` for
   at least 4 ``hclk`` cycles (8 ns), with both clocks running.
3. Release ``hresetn`` on an ``hclk`` edge, within the 1.0 ns input budget, and
   release ``rst_n`` at any time after its minimum length. The two may be
   released in either order.
4. Start the ingress stream with a request group once ``in_ready`` is high.

The core logic takes its reset values at the fourth ``clk`` edge after ``rst_n``
falls. ``in_ready`` and ``out_valid`` are 0 at that edge and at every later one up
to the fourth edge after ``rst_n`` rises, and ``out_ready`` is ignored in that
time. Transfers can still complete at the first three edges after ``rst_n``
falls, because ``rst_n`` is asynchronous and passes a two-flop synchronizer and
both outputs come from registers. The first beat can be taken at the fifth edge
after ``rst_n`` rises, and one offered then is accepted like any other. Each of
these edges is one later if the synchronizer resolves that change of ``rst_n`` a
cycle late. While ``hresetn`` is low the slave takes no transfer, ``hreadyout``
stays 1 and ``hresp`` 0, and an access in the first ``hclk`` cycle after the
release is taken.

Either reset may also be applied alone, and the other side keeps working. A core
reset loses everything in flight, including results not yet delivered, and the
stream must resume with a request group. After a core reset the core's copy of
CONTROL restarts at 0x1 (ENABLE at 1) and takes the value held in the ``hclk``
domain within 32 ns, and ``in_ready`` follows it one ``clk`` edge later. A gather
engine that must stay stopped should therefore be held off by the chip for 33 ns
after the core leaves reset. After a fabric reset CONTROL reads 0x1 again, and a
host that had written ENABLE at 0 must write it again. What each reset does to a
handshake in flight between the clocks is given in *Ruapehu-FFM interface*,
section Resets.


Port timing
===========

A budget is the time that the chip's side of a path may take of the period, with
a minimum of 0 ns. An input must arrive at most that long after the clock edge,
and an output must be at the pin that long before the next edge. The block's constraints
assume a ``BUFx4_ASAP7_75t_R`` driver on every input and 5 fF on every output.

=============  ========================================  ======  ======  ==========  ==========
interface      ports                                     edge    clock   func        shift
=============  ========================================  ======  ======  ==========  ==========
ingress        ``in_valid``, ``in_ready``,               west    clk     0.38 ns     0.38 ns
               ``in_data[511:0]``
results        ``out_valid``, ``out_ready``,             east    clk     0.47 ns     0.47 ns
               ``out_data[63:0]``
AHB-Lite       ``hresetn`` and the AHB-Lite ports        north   hclk    1.0 ns      1.0 ns
scan inputs    ``scan_in[7:0]``, ``scan_in[8]``          south   clk,    0.38 ns     4.0 ns
                                                                 hclk
scan outputs   ``scan_out[7:0]``, ``scan_out[8]``        south   clk,    0.30 ns     4.0 ns
                                                                 hclk
scan enable    ``scan_en``                               south   clk,    held at 0   4.0 ns
                                                                 hclk
core reset     ``rst_n``                                 south   none    async       async
=============  ========================================  ======  ======  ==========  ==========

Chains 0 to 7 of the scan ports are timed on ``clk`` and chain 8 on ``hclk``. The
scan ports are timed at speed in the functional mode as well, because the scan
inputs of the flops keep their checks there. In shift, ``scan_en`` switches
between shift and capture within its budget after each shift clock's edge. The
``clk`` flops and clock gates take it against ``clk`` and the ``hclk`` ones against
``hclk``. From one clock to the other it is bounded to one shift period (10 ns)
without a hold check, since the two clocks are asynchronous. The functional mode
holds it at 0 by case analysis.

The budgets count from the clock edge as it arrives at the block's registers, not
at its clock pin. In the delivered SDC each port delay therefore names a
reference pin, the clock pin of the register nearest the mean clock arrival of
its clock. An ingress beat, for example, must reach the west pins at most
0.38 ns after the edge reaches the block's registers. That edge reaches them one
insertion delay after it enters ``clk`` (section Figures of the current routed
top), so the chip's tree should reach the block's ``clk`` pin that much earlier
than the gather engine's registers. The Liberty views give the clock arrival at the
earliest and the latest register as clock-tree-path arcs on ``clk`` and ``hclk``.

Inside the block, the top's side of every slice input has 0.55 ns and that of
every slice output 0.50 ns, in both modes. These budgets matter only for flat
timing across the levels. The exception is ``scan_en`` in shift, which reaches the
slices' ``scan_en`` pins later than 0.55 ns, after its own port budget and its
buffer tree. Its paths into the slices are therefore timed flat instead of against
the slice's budget, by ``make check-flat-timing-shift``, which runs the flat timing
check in shift mode.

Clock insertion delay of the slice
----------------------------------

The top's clock tree sets each slice's ``clk`` pin early by the slice's own
insertion delay, so the slices' registers sit level with the top's own. The
slice's figures are the mean clock arrival at its registers from its ``clk`` pin,
written by the slice's view scripts with one corner loaded per session
(``build/ffm_slice/results/clock_insertion.txt``, the database that slice_signoff_5
signed off):

======  =========
corner  ``clk``
======  =========
SS      0.249 ns
TT      0.191 ns
FF      0.159 ns
======  =========

The top's own insertion delays are in section Figures of the current routed top.


Power
=====

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, which run the full
height of the block. The chip feeds them from its M8 straps, and the block's
IR-drop figures assume feed points where those cross the M7 straps:

* An M8 strap of each rail every 40 um.
* ``VDD`` straps at y = 20, 60, 100, ... 260 um and ``VSS`` straps at y = 40, 80,
  ... 240 um, in the block's coordinates.

Static IR drop is shared between the levels, because their drops add. From the
feed points down to the cells, the top's grid may drop 2.0 % and each slice's grid
1.0 %, 3 % in all per rail. The sign-off command takes these shares of the typical
corner's 0.7 V, so they are 14 mV and 7 mV. The drop
above M8 belongs to the chip. A chip grid with sparser M8 straps, or with other
offsets, leaves these figures without a basis.

The slice's grid drops 0.46 % (3.2 mV, slice_signoff_5), and the top's 0.79 % on its
worst rail (5.5 mV on VSS, top_signoff_8), each within its share.

The planning figures are 1.2 mW for each of the 64 slice banks and 3.5 mW for each
of the four landing-buffer macros, 90.8 mW in all for the macros. The logic's power
comes from the activity of the sustained workload. The slice draws 80.1 mW
(slice_signoff_5). The block's estimate is in section Figures of the current
routed top.


Scan
====

Every flop is an ``SDFH`` scan flop, and every clock gate opens when ``scan_en``
is 1. In the mode ``shift`` both clocks run at 100 MHz, and ``scan_en`` is 1 to
shift and 0 to capture, within its budget in section Port timing.
ASAP7's scan flop has only an inverted output, so a chain inverts at each flop,
and whether a chain's output is inverted depends on its stitching. The scan shift
simulation (``make check-scan-top``) reports it for each chain.

Chains 0 to 7 run on ``clk``. Chain k enters at ``scan_in[k]``, passes through
chain k of slices 0, 1, 2 and 3 in turn, then through the top's own flops of that
chain, and leaves at ``scan_out[k]``. Chain 8 holds the 160 ``hclk`` flops of the
top. No chain mixes clocks or ends on a synchronizer's first stage.

=======  =======  =====================================  ================
chain    clock    flops                                  in all
=======  =======  =====================================  ================
0 to 7   clk      4 x 430 or 4 x 431 in the slices,      2,013 to 2,018
                  293 or 294 in the top
8        hclk     160 in the top                         160
=======  =======  =====================================  ================

The lengths come from the scan shift simulation on the final databases
(``build/ffm_slice/final.odb`` and ``build/ffm_top/final.odb``).
Each level cuts its own chains within one flop. A top chain passes four slice
chains of 430 or 431 flops, so the whole chains differ by up to five flops, and
the longest sets the shift time.


Revisions
=========

Both revisions are delivered with the same outline, pins, budgets, power grid and
clock tree. Revision A is the base design. Revision B carries two functional
changes made as ECOs on the frozen databases: in the slice, tag bit 4 of a
request-field beat marks that field absent, so its pairs add nothing to the
scores (ECO 1), and at the top, each slice keeps one candidate slot for a new
request's first candidate (ECO 2). Scores and their order are unchanged unless
the absent flag is used. Revision B is specified in *Ruapehu-FFM interface*,
section Revision B.

Seen from the chip, the revisions differ only in the figures below. ECO 1 adds 17
registers to each slice on existing clock leaves and in existing chains, and ECO 2
adds one register to the top's chain 7. The figures come from the hand-off views
(runs handoff_A_1 and handoff_B_1) and the scan shift simulation on each revision's
final databases.

============================================  ===========================  ===========================
figure                                        revision A                   revision B
============================================  ===========================  ===========================
slice ``clk`` insertion, SS / TT / FF         0.249 / 0.191 / 0.159 ns     0.252 / 0.194 / 0.161 ns
top ``clk`` insertion, SS / TT / FF           0.379 / 0.302 / 0.256 ns     0.379 / 0.302 / 0.256 ns
top ``hclk`` insertion, SS / TT / FF          0.169 / 0.130 / 0.108 ns     0.169 / 0.130 / 0.108 ns
slice chains                                  430 or 431 flops             432 or 433 flops
top chains 0 to 7                             2,013 to 2,018 flops         2,021 to 2,026 flops
top chain 8                                   160 flops                    160 flops
============================================  ===========================  ===========================

The insertion delays here are the means over all registers of a level, as written
to ``<level>_clock_insertion.txt``.


Estimates
=========

The SRAMs (``fakeram7_256x32`` in the slices and ``fakeram7_64x256`` in the landing
buffer) have typical views only, and no layout. So the following are estimates:

* Every timing figure on a path through an SRAM, in the sign-off runs and in the
  Liberty views at every corner. Those paths take the typical view with a 10 %
  derate either way.
* The SRAMs' power (the planning figures above), and with it the IR-drop figures
  and the block's power.
* The SRAMs in the GDS. Both are empty cells there, and their LEF is the kit's.


Figures of the current routed top
=================================

These figures come from the final routed top, after its ECO stage (run top_eco_9),
as judged by top_signoff_8 (flow of commit ``1f91768``). The insertion delays are the
signoff command's mean clock arrival at the top's port registers from each clock pin.
The hand-off's timing-view script (``scripts/handoff_timing_model.tcl``, one corner a
session) writes the mean over all of the top's own registers to
``build/handoff/<revision>/ffm_top/ffm_top_clock_insertion.txt``, which for revision A
(run handoff_A_3) reads 0.377 / 0.301 / 0.257 ns for ``clk`` and 0.175 / 0.136 /
0.113 ns for ``hclk`` at SS / TT / FF.

============================================  ===================================  ===============
figure                                        value                                source
============================================  ===================================  ===============
insertion delay of ``clk``, SS / TT / FF      0.415 / 0.322 / 0.270 ns             top_signoff_8
insertion delay of ``hclk``, SS / TT / FF     0.209 / 0.154 / 0.125 ns             top_signoff_8
port-register skew of ``clk``, worst corner   19.4 ps at SS (limit 47.15 ps)       top_signoff_8
spread of ``clk`` over the top's registers    38.6 ps at SS (target 30 ps)         checks_8
M7 supply straps                              0.544 um wide, each rail every       final database
                                              2.7 um over the slices
static IR drop of the top's grid              0.68 % VDD, 0.79 % VSS               top_signoff_8
                                              (limit 2.0 %)
power of the block (estimate)                 367.8 mW on the workload at TT       top_signoff_8
============================================  ===================================  ===============


Hand-off files
==============

``make handoff`` writes the base design, revision A, from a clean checkout, and
``make handoff REVISION=B`` writes revision B from the ECO databases
(``build/eco/ffm_slice`` and ``build/eco/ffm_top``, set by
``ECO_SLICE_ODB``, ``ECO_SLICE_GDS``, ``ECO_TOP_ODB`` and ``ECO_TOP_GDS``). Each
writes ``build/handoff/<revision>/<level>/`` for both levels, with ``<level>``
being ``ffm_top`` or ``ffm_slice``:

================================  ================================================================
file                              contents
================================  ================================================================
``<level>.gds``                   The routed layout. The top's holds the slices.
``<level>.lef``                   The abstract. The top's supply pins are its whole M7 straps, and
                                  M7 is blocked beside them. The slice's M6 is open over its bands.
``<level>_slow.lib``,             Timing views at SS, TT and FF, each written in a session with only
``<level>_typ.lib``,              its own corner loaded. The top's view reads the slice's views of
``<level>_fast.lib``              the same revision. ``VDD`` and ``VSS`` appear as pins without arcs.
``<level>.v``, ``<level>.pg.v``   The final netlist, without and with supply pins. Fill, decap and
                                  tap cells are left out of both.
``<level>_SS.spef``,              Parasitics, extracted by OpenRCX with the platform's rules as the
``<level>_TT.spef``,              sign-off extracts them. The rules hold one corner, so the three
``<level>_FF.spef``               files are the same extraction.
``<level>_func.sdc``,             The constraints of each mode, written out by OpenSTA from
``<level>_shift.sdc``             ``constraints/<level>/``. Every value is a number in ps or fF,
                                  and every port budget names its reference pin.
``<level>_clock_insertion.txt``   The mean clock arrival at the registers at each corner.
================================  ================================================================

``build/handoff/<revision>/MANIFEST.txt`` lists every file with its sha256, the
commit it was built from, and the checksums of the databases it was written from.
It is written only after these checks pass:

* The abstract reads into OpenROAD, has the die's size and every signal port, and
  leaves the supply pins unblocked (and a third of the slice's M6 open).
* Each GDS has one top cell with the abstract's outline, layout in every cell but
  the SRAMs, and, for the top, the slice exactly as in the slice's GDS.
* In OpenSTA alone, each netlist links, each Liberty view reads with the
  netlist's ports and a clock-to-output that falls from slow to fast, each SPEF
  annotates every net that has a load, and each SDC reads into the netlist
  without an unmatched object and gives the same constraints when written again.
  The SDC must hold standard commands and object queries only, with no
  ``source``, no variable and no procedure of another tool.

``make handoff REVISION=A`` ran on the final revision A databases in the build tree
and passed every check (run handoff_A_1), and so did ``make handoff REVISION=B`` on the
revision B databases of runs eco1_5 and eco2_6 (run handoff_B_1).


What the chip must guarantee
============================

* Feed points. The chip must run an M8 strap of each rail every 40 um, at the
  offsets in section Power.
* Resets. ``rst_n`` must be low for at least 16 ``clk`` cycles and ``hresetn`` for
  at least 4 ``hclk`` cycles, with the clocks running, and ``hresetn`` must be
  released on an ``hclk`` edge within the 1.0 ns budget.
* AHB-Lite. The registers are meant for aligned 32-bit accesses (``hsize`` = 2).
  A write with another ``hsize`` is ignored, and a read with another ``hsize``
  returns the whole word, at any address within the word. ``hready``
  comes from the bus, as for any AHB-Lite slave. The slave never inserts wait
  states and never answers with an error, and the block has no ``hburst``,
  ``hprot`` or ``hmastlock`` ports. The block decodes ``haddr[11:0]`` within its
  4 KB window, and ``hsel`` comes from the chip's decoder.
* Ingress stream. The gather engine must send well-formed groups of eight beats,
  consecutive groups with different ids, each candidate after its request, and a
  request group first after every core reset. A malformed stream is dropped group by group and
  flagged in ERROR, never scored wrongly.
* Results. The consumer may hold ``out_ready`` low for any time. The block then
  stops taking beats, and nothing is lost.
* Scan. ``scan_en`` must be held at 0 in functional operation, and in shift it
  must switch within its budget in section Port timing.
