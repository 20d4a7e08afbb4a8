The top's routed-database ECO stage
===================================

Rebuild from an empty cache
---------------------------

The build folder was empty at the start of these runs, so ``make slice`` and then
``make -j2 top eco1`` rebuilt every stage from the committed files at four threads.
The slice came out as the signed-off one: its full run (``slice_signoff_5``) gave the
same figures as ``slice_signoff_4`` to the last digit (setup +43.695 ps, hold
+5.167 ps, 80.086 mW) and SIGNOFF PASS with 28 checks. The top's stages up to routing
gave the figures of ``top_cts_8`` again (2,140 hold buffers at the tree, 284 at global
route, no overflow).

Why two nets lost their wires
-----------------------------

``top_eco_3`` had blamed the buffers that repair_design adds, but ``load_slew6438`` is
older than the stage. The first round of ``top_eco_4`` (flow of ``56aea73``) names it
as the driver that it upsized for the test-enable slew:

.. code-block:: text

   [INFO FLW-0990] ECO: load_slew6438 BUFx16f_ASAP7_75t_R -> BUFx24_ASAP7_75t_R, net net6428 at 1.47 of its targets
   [INFO FLW-0985] ECO round 3: 2 slew and 0 capacitance violations, worst hold slack 8.1 ps
   [WARNING FLW-0992] ECO round 3: no cell could be changed (0 violators without a driver to size)
   [WARNING FLW-0996] ECO: 2 nets without a wire after the rounds; routing them

In the last round the sizing step tries every stronger cell on the driver of the two
slew violators and then puts the BUFx24 back. Each trial swap marks the driver's nets
for global route, and global route drops their wires when the incremental session
ends. That round then stops without detailed routing, because no cell changed. The
stage now reconnects every net without a wire inside each incremental session, so that
global route takes it, and runs both routers once more on any net still without a
wire before the fill (``flow/common/route_wireless.tcl``, also used by the functional
ECO stage). In ``top_eco_4`` that last pass routed both nets and the stage finished.

The database of ``top_eco_4`` is not used. Its script was edited while the stage ran,
and OpenROAD reads a script as it goes, so the session ran part of the new text again
and placed the fill twice (66,443 overlapping fillers, found by the sign-off placement
and LVS checks of a trial run). Scripts of a running stage are now left alone.

The test-enable slew
--------------------

Sizing alone cannot mend the two test-enable pins. The branch's driver is already a
BUFx24, and repair_design sees no violation on its Steiner estimate of a net whose
route detours around the east landing-buffer macro, so it adds nothing there. From its
second round the stage now moves the sinks that stay over the slew limit behind a
buffer halfway between the driver and their centre (``top_eco_5``, commit
``da64cbb``, run on the routed database of the same flow):

.. code-block:: text

   [INFO FLW-0997] ECO: 2 sinks of net6428 over the slew limit moved behind slew_eco_0
   [INFO FLW-0986] ECO round 2: 0 clock buffers, 1 nets split for slew, 0 drivers upsized, 0 buffers from repair_design, 64 hold buffers, 65 cells added and 0 resized in all; 807 cells beside them, 801 nets routed again, 866 nets without a wire before routing
   [INFO FLW-0985] ECO round 3: 0 slew and 0 capacitance violations, worst hold slack 8.3 ps
   [INFO FLW-0989] ECO round 3: nothing left to repair

The stage's own extraction, round by round (``top_eco_5``):

=====================  ============  =============  ============  ==============================
round                  hold FF (ps)  setup SS (ps)  worst slew    cells
=====================  ============  =============  ============  ==============================
before the stage       -4.4                         3 over 320    
1 (tree and sizing)    -9.0          +30.3          364.4 ps      72 added (53 clock), 6 resized
2 (split and hold)     +8.3          +31.8          282.2 ps      65 added (64 hold, 1 slew)
3                      nothing left to repair
=====================  ============  =============  ============  ==============================
