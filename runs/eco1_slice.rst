ECO 1 on the routed slice (revision B)
======================================

``make eco1`` applies ECO 1 (absent request fields, *Ruapehu-FFM interface*, section
Revision B) to the routed database of ``slice_signoff_4``. The patched RTL was
synthesized with the slice's own settings (23,168 cells against 22,948), and
``flow/eco/cone_patch.py`` proved 4,248 register and port ends unchanged and copied the
cones of the four that changed (each lane's ``issue_valid_q``) and of the 17 new
registers into the database:

.. code-block:: text

   cone_patch: 4 ends changed, 195 cells added (17 registers), 4 gates removed, 72 existing nets reused, 4248 ends proved unchanged
   [INFO FLW-0978] ECO round 0: 195 cells placed, 3331 beside them, 880 nets routed again
   [INFO FLW-0979] ECO patch, fast corner: setup 192.0 ps, hold -43.1 ps; 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO FLW-0979] ECO round 1, fast corner: setup 192.2 ps, hold -1.0 ps; 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0979] ECO round 2, fast corner: setup 192.3 ps, hold 5.7 ps; 0 slew and 0 capacitance violations

The new registers hang on the clock leaves of their placement neighbours and join the
scan chains beside them; the chains are 432 and 433 flops long (scan shift simulation
of the ECO database: PASS). The abstract written from the ECO database equals the one
that the same script writes from the base, byte for byte, so the top keeps the slice's
LEF. The clock insertion delay moved by under 0.5 ps at each corner (0.2503, 0.1921,
0.1595 ns against 0.2493, 0.1912, 0.1587).

The first run (``eco1_2``) extracted in its own session between rounds, which drops
the routing patches: its sign-off found 16,634 minimum-area markers on M2 and more on
M3 to M5. Its bench also ran the revision A testbench, because the revision B sources
had been copied before the bench patches were added. Both are fixed; this record is the
second run (``eco1_3``).

Later runs
----------

The stage ran twice more after fixes to the shared ECO scripts. ``eco1_4`` (flow
``56aea73``) reconnects nets left without wires before its last routing pass.
``eco1_5`` (flow ``78b59ef``) lifts the clock tree's non-default spacing rule from the
nets whose wires stay, so that the router leaves them alone, and restores it on those
133 nets before the database is written. It is the revision B slice of release 1.0,
which release_run_3 rebuilt byte for byte:

=========================  ============================  ============================
figure                     eco1_3 (eco1_signoff_1)       eco1_5 (eco1_signoff_3)
=========================  ============================  ============================
cells added (bound 228)    216 (195 patch, 21 repair)    216 (195 patch, 21 repair)
setup, SS                  +42.9 ps                      +42.3 ps
hold, FF                   +5.6 ps                       +3.3 ps
scan chains                432 and 433 flops             432 and 433 flops
=========================  ============================  ============================

The insertion delay of ``eco1_5`` is 0.2520, 0.1935 and 0.1607 ns at SS, TT and FF
(``clock_insertion.txt`` of the ECO build, handoff_B_1), 2 to 3 ps above the base's. The
top of revision B is timed with these views.
