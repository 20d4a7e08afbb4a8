=============================
Ruapehu-FFM integration notes
=============================

Ruapehu-FFM is delivered as one hard block, ``ffm_top``, which already contains
its four hardened slices. The accelerator places eight of them, one beside each
embedding-gather engine. These notes say what the chip must connect and
guarantee. The ports, registers and stream rules are specified in
*Ruapehu-FFM interface*, and the floorplan and budgets are derived in
*Ruapehu-FFM design plan*.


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
lane count chosen at the first synthesis, which CONFIG.LANES reports.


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

Every register in the block uses a synchronous reset, so each clock must run
while its reset is low. ``rst_n`` must be low for at least 16 ``clk`` cycles and
``hresetn`` for at least 4 ``hclk`` cycles. Either may be applied alone, in any
order, and the block's two clock crossings recover by themselves. No clock of the
block is divided or generated, and no port is on a derived clock.

Inside the block the top's clock tree sets each slice's clock pin early by that
slice's own insertion delay, so the slices' registers are level with the top's.
The chip sees one ``clk`` pin and one ``hclk`` pin, and their insertion delays are
given in the block's Liberty views, which the chip's tree must balance against
the gather engine and the score consumer in the same way.


Port timing
===========

The budgets are the time that the chip's side of a path may take of the period,
with a minimum of 0 ns. The block's own ports are characterized with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

==============  ==============================  ======  ======  ==================
interface       ports                           edge    clock   budget each way
==============  ==============================  ======  ======  ==================
ingress         ``in_valid``, ``in_ready``,     west    clk     0.38 ns
                ``in_data[511:0]``
results         ``out_valid``, ``out_ready``,   east    clk     0.47 ns
                ``out_data[63:0]``
AHB-Lite        ``hresetn``, ``h*``             north   hclk    1.0 ns
clocks, reset   ``clk``, ``rst_n``              south   none    ``rst_n`` async
scan            ``scan_en``, ``scan_in[8:0]``,  south   both    4.0 ns in shift
                ``scan_out[8:0]``
==============  ==============================  ======  ======  ==================

The ingress budget assumes that the gather engine is adjacent to the west edge,
and the result budget allows for a consumer across the die. ``hclk`` enters at
the north edge with the bus.

The sign-off modes are ``func``, with ``scan_en`` at 0, and ``shift``, with
``scan_en`` at 1 and both clocks at 100 MHz. Chains 0 to 7 run on ``clk`` and
chain 8 on ``hclk``. Their outputs are registered, and they invert at each flop,
because ASAP7's scan flop has only an inverted output.


Hand-off views
==============

For both revisions of the block (the base and the one with both ECOs), the
repository's Makefile builds these from a clean checkout:

=============  ================================================================
view           contents
=============  ================================================================
GDS            The routed layout of ``ffm_top`` with its slices.
LEF            The abstract: outline, pins and the obstructions on M1 to M7.
Liberty        A timing model per corner (SS, TT and FF), each written with
               only its own corner loaded, so that no view takes another's values.
netlist        The final Verilog netlist.
SPEF           Extracted parasitics per corner.
SDC            The constraints per mode, ``func`` and ``shift``.
=============  ================================================================

Timing figures that rest on the SRAMs' typical-only models are estimates.


Power
=====

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``. The chip's M8
straps must cross them at least every 40 um for each rail, because the block's
IR-drop budget is computed with feed points at those crossings. Within the block
the drop is held to 3 % per rail (2.0 % in the top's grid and 1.0 % in the
slices' grid), measured from those feed points, and the chip's drop above M8 is
the chip's own. The block routes on M1 to M7, so the chip may route over it on M8
and above.

The planning figures are 1.2 mW for each of the 64 slice banks and 3.5 mW for
each of the four landing-buffer macros, 90.8 mW in all for the macros. The logic's
power comes from the sustained workload's activity.


What the chip must guarantee
============================

* Resets. ``rst_n`` low for at least 16 ``clk`` cycles and ``hresetn`` low for at
  least 4 ``hclk`` cycles, with the clocks running. ``hresetn`` released on an
  ``hclk`` edge within the 1.0 ns budget.
* AHB-Lite. Only aligned 32-bit accesses (``hsize`` = 2). ``hready`` from the
  bus, as for any AHB-Lite slave. The slave never inserts wait states and never
  answers with an error, and the block has no ``hburst``, ``hprot`` or
  ``hmastlock`` ports. The block decodes ``haddr[11:0]`` within its 4 KB window,
  and ``hsel`` comes from the chip's decoder.
* Ingress stream. Well-formed groups of eight beats, consecutive groups with
  different ids, each candidate after its request, and a request group first
  after every core reset. A malformed stream is dropped group by group and
  flagged in ERROR, never scored wrongly.
* ENABLE across a core reset. After a core reset the block's copy of
  CONTROL.ENABLE restarts at 1 for up to 32 ns. A gather engine that must stay
  stopped should also be held off by the chip for that time.
* Results. The consumer may hold ``out_ready`` low for any time. The block then
  stops taking beats, and nothing is lost.


Figures still to come
=====================

These come from the layout and power runs and are recorded in the run records as
each run completes. Until then the plan's figures are targets, not results:

* The lane count chosen at the first synthesis, and with it the cell counts and
  the exact outlines of the slice and the top (planned about 190 by 95 um and
  400 by 252 um).
* The pin positions, which are in the LEF once the top's placement run has fixed
  them.
* The insertion delays of ``clk`` and ``hclk`` at each corner.
* The slack at the ports and inside, at SS and FF, and the share of SLVT cells.
* The power of the sustained workload and the static IR drop at each level.
