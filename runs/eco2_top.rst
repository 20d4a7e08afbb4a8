ECO 2 on the routed top (revision B)
====================================

``make eco2`` applies ECO 2 (one candidate slot per slice held for a new request's first
candidate, *Ruapehu-FFM interface*, section Revision B) to the final routed top of
revision A (top_eco_5), with the slices of revision B (eco1_5). Run eco2_6 is the one
that revision B carries; eco2_5 and the earlier trials stopped on DRT-1231, and
``runs/release_run_2.rst`` gives that cause and its fix.

The patched RTL was synthesized with the top's own settings (8,272 cells against 8,239).
``flow/eco/cone_patch.py`` proved 5,747 register and port ends unchanged and copied the
cones of the nine that changed into the database, reusing 60 of the base's nets:

.. code-block:: text

   "ends changed": 9, "ends proved unchanged": 5747,
   "cells added": 56, "new registers": 1, "gates removed": 44, "nets reused": 60
   reg:u_dispatcher.start_ready, start_slice[1:0], start_targets[3:0], u_regs.hrdata[1:0]

The new register (``u_dispatcher.last_request``) joins the clock leaf of its placement
neighbours and scan chain 7 beside them. Every other cell stays locked.

.. code-block:: text

   [INFO FLW-0980] ECO: 56 cells added (1 registers on existing clock leaves), 44 removed
   [INFO FLW-0978] ECO round 0: 56 cells placed, 824 beside them, 296 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0979] ECO patch, slow corner: setup 31.8 ps, hold 31.1 ps; 0 slew and 0 capacitance violations
   [INFO FLW-0979] ECO patch, fast corner: setup 220.1 ps, hold 8.3 ps; 0 slew and 0 capacitance violations
   [INFO FLW-0984] ECO: non-default rules of 73 tree nets restored

The first route was clean and the stage's own extraction met hold and slew, so no
repair round ran and no buffer was added.

Sign-off (eco2_signoff_1)
-------------------------

The full ``signoff run signoff/ffm_top_eco2.toml --record`` on eco2_6 passed 29 checks.
Its only failure was the DRC rule M4.W.3 on the slices' bank pins, the same fault of the
command as the base top's (``ffm_top:drc:rule/M4.W.3``), which had no row yet for this
configuration, so the verdict read FAIL. The row ``ffm_top_eco2:drc:rule/M4.W.3`` now
stands in ``signoff/pending``, and ``make signoff-checks-b`` runs the stand-in check on
this run's markers (all 8,678 on bank pins).

=============================  ==================  ==================
figure                         revision A          revision B
=============================  ==================  ==================
setup WNS at SS                +31.7 ps            +31.6 ps
hold WNS at FF                 +8.3 ps             +8.3 ps
port-register skew, clk        20.6 ps (FF)        20.6 ps (FF)
clock-pin slew at TT           46.4 ps             46.4 ps
static IR drop, VDD / VSS      0.69 % / 0.80 %     0.69 % / 0.80 %
power on the workload (TT)     369.1 mW            369.4 mW
cells added or moved           none                56 (bound 82)
mutants, all / control         27/30, 20/20        27/30, 19/20
=============================  ==================  ==================

The frozen items (ports, pins, pin order, outline, placement and clock tree) show no
change beyond the exceptions that ``[frozen]`` names: the 44 removed gates and the new
register on its clock leaf.
Equivalence to the resynthesized patched RTL was proved at 2,509 registers, 100 outputs
and 3,168 macro inputs.

The control mutant that survived on the revision B bench (number 100, ``beat_valid``
stuck at 1 in the slot manager's ``beat_valid && first_beat``) was proved equivalent in
the base run. It loads ``group_slot_q`` also between groups, while ``beat_q`` is 0, but
that register is read only while ``beat_q`` is not 0 (as the write slot, and in the
entry pushed on the group's last beat), after the next valid first beat has loaded it
again. In this run the command did not decide it, so it counts as a
survivor.
