Reset-entry ports, scan_en timing and the rebuild of both revisions
===================================================================

Two faults changed the top's RTL and constraints after release 1.0, so both tops were
built and signed again. The slices, whose RTL and constraints did not change, were
rebuilt from an empty cache on the same commits and signed again as well. Every stage
ran with the committed make targets at four threads in the build tree, not as one
``make signoff`` from a clean clone.

Ports at reset entry
--------------------

``in_ready`` and ``out_valid`` were cleared by the distribution registers
(``reset_ingress``, ``reset_skid``) that also reset the ingress and the skid buffer. At
the fourth ``clk`` edge after ``rst_n`` fell, the logic behind both ports took its reset
values while the ports still showed 1, so a beat and a result were transferred into and
out of logic in reset. The bench did not see it, because its reset monitor checked the
ports only from the sixth edge. Fix (``326b1e3``): both registers also clear from the
synchronizer's output (``port_reset``), one edge ahead. The exit from reset is as before.

The top bench (``a8dbd46``) now checks the ports from the fourth edge, and a directed
case in ``+test=reset_core`` holds a result, offers a beat and drops ``rst_n``. On the
RTL before the fix, five of the eight runs failed:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL reset_core: in_ready is 1 during the core reset (at 103259 ps, clk cycle 110)
   BENCH FAIL reset_core: ports in reset: in_ready is 1 at clk edge 4 after rst_n fell, expected 0 from edge 4
   BENCH FAIL reset_core: ports in reset: out_valid is 1 at clk edge 4 after rst_n fell, expected 0 from edge 4

With the fix every run passes in both revisions. No other port has this fault. The AHB-Lite
slave resets on ``hresetn`` at the same edge at which it would take an address phase,
and each slice gates ``bus_valid`` with its own ``rst_n`` pin. A slice's ``res_valid``
and credit pulses come from registers that reset one edge after that pin, but their only
reader, the top's merger and dispatcher, is in reset from an edge earlier, so they are
not ports of the unit.

scan_en in shift
----------------

``shift.sdc`` held ``scan_en`` at 1 and ``common.sdc`` gave it no delay, so its switch
between shift and capture was timed nowhere at the top, and the hold pass after the tree
(which lifts the functional case analysis) found no constrained ``scan_en`` path. Fix
(``b6279cf``, ``5f8793f``): ``scan_en`` has 0 to 4.0 ns after each clock's mean arrival,
the ``clk`` and ``hclk`` endpoints take it against their own clock, and the pairing
across the clocks is bounded to one shift period without a hold check. The first early
run on the new constraints (top_early_1) failed ``sdc`` (no shift budget for
``scan_en`` in the configuration) and ``constrained`` (false paths left eight clock-gate
SE pins of the other clock without a bound). After the fix, top_early_2 passed both.

The slices' views hold ``scan_en`` at 0, so its paths into the slices are timed by the
flat timing check in shift mode (``make check-flat-timing-shift``, ``5f01116``). It
fails on a shift SDC that holds ``scan_en`` high again (``tests/faults``).

======================================  =================  =================
top, signoff run                        top_signoff_6      top_signoff_7
======================================  =================  =================
timed endpoints                         16,534             19,050
exceptions, excepted endpoints          10, 496            11, 5,544
longest ``set_max_delay``               0.943 ns           10.943 ns
======================================  =================  =================

The 2,516 new endpoints are the scan-enable pins of the top's flops and clock gates. The
excepted endpoints are those pins again, whose pairing with the other clock has no hold
check.

Rebuild
-------

.. code-block:: text

   SIGNOFF PASS ffm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffm_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN ffm_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ffm_top_eco2 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   PASS flat_timing ffm_top shift: setup WNS 738.6 ps TNS 0.0 ps (slow), scan_en setup WNS 3031.7 ps, into the slices 3031.7 ps (slow), hold WNS 0.9 ps TNS 0.0 ps (fast), scan_en hold WNS 12.2 ps, into the slices 45.4 ps (fast)
   FAIL clock_tree ffm_top: clk spread 71.0 ps over 2348 registers (arrival 390.4 to 461.4 ps), at most 30 ps

Both tops ran with ``--record`` (not applicable: record), since their figures moved.

The slice (16:45 to 18:26) and ECO 1 gave the same figures as before, and both sign-off
runs passed their record check against ``runs/signoff.csv``. ECO 1 again added 195 patch
cells and 21 hold buffers.

The top's first build (top_eco_6) stopped in the routed-database ECO stage:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 280 violations.
   [ERROR DRT-1231] Pin u_ingress.data_west\[134\]$_DFF_P_/SI does not have access point

It is the fault that the functional ECO stage met in ``78b59ef``: the root clock nets
carry a non-default spacing that the routed top meets only as the foundry spacing beside
the rails, and each incremental route reworks them across the die. Fix (``f221c19``): the
stage lifts the rule from the nets whose wires stay, gives it back before a net is
routed again and restores every rule before writing. In top_eco_7 its one round added
14 clock buffers and 19 slew buffers, upsized one driver and routed 592 nets again. The
router went from 1,550 markers to 109, 68, 1 and 0.

The tree stage's hold pass with ``scan_en`` free found no violation at its 15 ps margin,
so the new budget cost no buffer there. The tree stage inserted 1,949 hold buffers and
global route 294 (2,140 and 284 before).

ECO 2 (eco2_7) on the new top patched 59 cells (one register) and removed 51 gates; its
frozen except list names the 51 (``922b952``). One round added 3 hold buffers.
eco2_signoff_3 read SIGNOFF OPEN with 29 checks passed and only the M4.W.3 tool row
open: frozen items unchanged, equivalence proved in full, 62 cells against 82, setup
+30.1 ps, hold +2.3 ps, port skew 40.3 ps, mutants 27/30 and 20/20. The own checks of
revision B (checks_b_5, checks_b_6) pass but the register-tree spread, 71.0 ps as in
revision A.

=======================================  =======================  =======================
figure                                   top_signoff_6            top_signoff_7
=======================================  =======================  =======================
verdict                                  OPEN, only M4.W.3        OPEN, only M4.W.3
setup at SS, hold at FF                  +31.7 ps, +8.3 ps        +31.6 ps, +0.9 ps
port-register skew, func (bar 47.15 ps)  20.6 ps                  40.1 ps at SS
clock-pin slew at TT                     46.4 ps                  32.8 ps
IR drop                                  0.80 %                   0.78 %
power on the workload                    369.1 mW                 367.8 mW
synthesis cells, placed cells            8,239, 13,939            8,355, 13,711
mutants                                  27/30, 20/20             27/30, 19/20
=======================================  =======================  =======================

Both margins that fell are still met but thin. The hold slack of 0.9 ps is on a scan
path, from ``u_landing.u_east.write_data[65]`` to the SI pin of
``u_ingress.data_east[65]``, which the ECO stage leaves alone because it repairs hold only
below 0 ps. The port skew follows the ECO stage's retapping of late and early groups.
Control mutant 100 (``beat_valid`` stuck at 1 where the slot manager loads
``group_slot_q``) now survives in revision A too, where top_signoff_6 had proved it
equivalent. The register is read only after the next valid first beat loads it again.
