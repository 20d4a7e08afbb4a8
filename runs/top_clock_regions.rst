Top clock tree by region, and extraction in the ECO stages
==========================================================

The routed top of ``top_signoff_3`` missed the clock slew limit at 36 register clock
pins (85.2 ps at TT against 60 ps), all on the ingress side, and 33 data pins were over
the 320 ps slew limit at SS. We rebuilt the top from the clock tree stage four times,
each run judged at the tree and at global route before it went on.

Cause of the clock slews
------------------------

A query of every leaf net of the routed tree (driver to the centre of its registers)
showed six leaves of the tap ``clk_tap_0_0`` with their BUFx24 drivers 40 to 56 um
from their registers:

.. code-block:: text

   clknet_4_6__leaf_clk_tap_0_0_net   BUFx24  flops 14  dist 55.7  drv 42.7,157.4  centre 6.9,137.5
   clknet_4_0__leaf_clk_tap_0_0_net   BUFx24  flops  8  dist 47.8  drv 50.4,125.5  centre 9.4,118.7
   clknet_4_5__leaf_clk_tap_0_0_net   BUFx24  flops 10  dist 46.4  drv 45.7,157.4  centre 7.5,149.3

That tap served the first sixth of the die, whose registers lie on both sides of the
west landing-buffer macro (x 15 to 48 um): the ingress registers west of it and a group
between the two west macros. The tree builder's branch points fell inside the macro,
and their buffers were moved out to its east side. The taps now follow the macro
columns as well as the sixths (``clock_trunk.tcl``).

The first run with the new taps (``top_cts_5``) cleared the ingress leaves, but its
ECO stage still listed clock pins at 75 to 123 ps at SS: the registers of the east
landing buffer's gate and the dispatcher's east gate, and one register alone on a tap
whose buffer the balance had sized down to BUFx2 for 40 um of wire. A measure of the
half-perimeter of every leaf net gave the reason for the gated ones:

.. code-block:: text

   124.9 clknet_leaf_11_u_landing.u_east.data_clk   BUFx24  12 registers
    95.6 clknet_leaf_3_u_dispatcher.bus_clk_east     BUFx24   5 registers
    84.7 clknet_leaf_10_u_landing.u_east.data_clk   BUFx24   9 registers

The east landing buffer's 256 registers lie from x 60 to 320 um, and the tree builder
clusters a tree's sinks by capacitance alone. Bounding its clusters (size 24, diameter
35 um, ``top_cts_6``) made the widest leaf 158 um, so the options were dropped. Dealing
a tree's registers out again to its own leaf buffers (``top_cts_7``) found almost no
tree, since most leaves also carry a dummy load of the tree builder, and where it did
work it could not mend a tree whose registers span the spine. The fix that holds is
to copy each clock gate of more than 32 registers for each region of its registers,
with the taps' regions, and to put each copy at the middle of its registers
(``top_cts_8``):

.. code-block:: text

   [INFO FLW-1202] Clock gate u_landing.u_east.u_gate.u_icg on the east trunk: 130 registers around x 250.6 um
   [INFO FLW-1202] Clock gate u_landing.u_east.u_gate.u_icg_clone_1 on the east trunk: 76 registers around x 290.5 um
   [INFO FLW-1202] Clock gate u_landing.u_east.u_gate.u_icg_clone_2 on the west trunk: 32 registers around x 186.2 um
   [INFO FLW-1202] Clock gate u_landing.u_east.u_gate.u_icg_clone_3 on the west trunk: 11 registers around x 61.3 um
   [INFO FLW-1202] Clock gate u_landing.u_east.u_gate.u_icg_clone_4 on the west trunk: 7 registers around x 127.0 um

Six gates became 17. The widest leaf is now 67 um (one leaf of 6 registers; all others
53 um or less), the register insertion at SS fell from 518 to 465 ps, and the slice
branch ended 1.1 ps from the top's registers. No tap buffer is smaller than BUFx4, and
repair_design runs once more after the tree with a slew margin of 35 %, since the
dispatcher's bus nets to the four slices had routed at 0.83 to 1.08 of the limit.

Run by run
----------

=========  ================================  ============  ============  ===============  ==========
run        tree                              widest leaf   hold buffers  routed (report)  went on
                                                           tree / GRT    setup / hold
=========  ================================  ============  ============  ===============  ==========
top_cts_5  taps by sixth and macro column    125 um        1,774 / 177   +36.4 / -1.2 ps  stopped in its ECO stage
top_cts_6  as 5, clusters bounded*           158 um        2,574 / 272   not routed       stopped
top_cts_7  as 5, leaves regrouped            112 um        1,774 / 158   not routed       stopped
top_cts_8  as 5, gates copied by region      67 um         2,140 / 284   +51.1 / +1.8 ps  to sign-off
=========  ================================  ============  ============  ===============  ==========

From ``top_cts_6`` on, the taps are BUFx4 or stronger and repair_design runs after the
tree (marked *, and in every later run). Copying the gates cost 366 more hold buffers
after the tree than ``top_cts_7``; we have not traced which paths took them.

Hold buffers of ``top_cts_8`` after the tree, by the class of path that they delay
(``scripts/count_hold_buffers.py``):

.. code-block:: text

   class                   buffers   share  on any path
   port inputs                1375   64.3%         1375
   scan inputs                 140    6.5%          140
   macro pins                  107    5.0%          112
   register to register        518   24.2%         1939
   total                      2140

The register-to-register share halved against the stock-like tree of ``top_cts_4``
(4,847 in all at the tree). The port inputs keep most of the rest: the ingress
registers take ``in_data`` with a minimum input delay of 0 from the mean clock
arrival, and 5 % OCV on a 465 ps insertion, 8 ps of hold uncertainty and the flow's
15 ps hold margin leave about 45 ps to make up on each of the 513 inputs.

Extraction in the ECO stages
----------------------------

The first full run of revision B (ECO 1 on the slice) failed routing and DRC with
16,634 minimum-area markers on M2 alone, all over the slice, and two wires missing from
the GDS. The signoff command's note gave the cause: ``extract_parasitics`` drops the
routing patches of the wires that it reads. Both ECO stages (the top's routed-database
ECO and the functional ECOs) extracted in their own session between rounds, so the
database that they wrote had lost every patch. They now extract a written copy in a
session of its own (``flow/common/extract_copy.tcl``) and keep their own wires as routed.

Routing and sign-off of ``top_cts_8``
-------------------------------------

Global route had no overflow and added 284 hold buffers; detailed route ended clean, and
the final report gave setup +51.1 ps and hold +1.8 ps. Its ECO stage (with the copy
extraction) moved port registers into its 15 ps window with 53 clock buffers and added
67 hold buffers, and then stopped in its last check on two nets without wires, which it
did not name; it now names them before it stops. The database before the ECO stage
(``6_final.odb`` of the route, streamed to GDS by ``do-gds``) was signed off as it is
(``top_signoff_4``, flow of ``069e393``, 43 minutes at ``-j 4``):

.. code-block:: text

   fail hold/func/FF: -0.004294 ns (at least 0), out_ready to u_skid.out_valid$_SDFFE_PP0P_/D; 3 of 8163 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_landing.u_east.u_gate.u_icg_clone_1/SE 0.3869 ns (at most 0.32)
   fail rule/M4.W.3: 6638 of 'M4 vertical width may not be an even integer multiple of its minimum width' [tool row]
   SIGNOFF FAIL ffm_top (not signed off): 24 passed; failed: equiv, slack, clocks; open: drc, electrical

Equiv and clocks failed only on their stale pending rows (removed): equivalence holds at
all 3,168 macro inputs now that ``synth.v`` is copied before the final stage, and the
clock-pin slew is 46.4 ps at TT (60 ps) with port-register skew 34.6 ps (47.15 ps), both
before any routed-database ECO. Setup is +59.0 ps at SS, the static drop 0.79 % and the
unit's power 369.0 mW. The three slews are the test enable pins of the copied gates and
of the east landing buffer's gate, which kept the scan_en branch of the gate's first
place up to 200 um away; repair does not buffer scan_en, which the constraints hold at
0. Taking each gate's test enable from its own registers' branch was tried next (below).

Own checks on this database: scan shift through all nine chains PASS (chains 0 to 7 of
2,013 to 2,018 flops through the four slices, chain 8 of 160), flat timing PASS (setup
+28.2 ps, hold +2.6 ps), SLVT 3.7 %, channels 9.96 um, and the register-tree spread
FAIL at 66.8 ps (393.3 to 460.1 ps at SS; the ingress groups sit 12 ps ahead on purpose,
and the one register below the east landing buffer is the latest).

A rebuild from the tree with each gate's test enable taken from its own registers'
scan_en branch (``top_cts_9``) added 1,765 hold buffers at global route against 284
here, at 705 endpoints (``u_landing.u_west.write_data`` among the worst), and global
route then stopped on congestion (GRT-0232). The tree stage itself gave the same 2,140
hold buffers as ``top_cts_8``. We have not found why the test-enable nets change hold at
global route, so the change is taken back and the flow is that of ``top_cts_8``.

The ECO stage's unrouted nets
-----------------------------

Run again on ``top_cts_8`` with the nets named (``top_eco_3``), the stage ended as
before, and the two nets are the scan_en branch of the landing buffer's gates and
registers, cut by a slew buffer (``load_slew6438``) and a wire buffer (``wire6439``)
that repair_design put on it for the gates' SE slews:

.. code-block:: text

   [WARNING FLW-0995] ECO: net net6428 has no wire: u_landing.u_east.u_gate.u_icg_clone_4/SE, ... load_slew6438/Y
   [WARNING FLW-0995] ECO: net net6429 has no wire: load_slew6438/A, u_landing.u_west.write_data\[94\]$_DFF_P_/SE, ... wire6439/Y
   [ERROR FLW-0988] ECO: 2 nets left unrouted

The stage routes again only the nets that it records as touched, and the nets that
repair_design makes when it splits a net are not among them. The next step is to add
every net without a wire to the nets routed again in each round.
