make signoff from a clean checkout (release_run_2)
==================================================

``make signoff NUM_CORES=4`` ran on a fresh clone of commit ``3bd2f24``, with ``build/``
linked to an empty cache folder, as one command in 4 h 26 min. At that commit the target
builds both revisions and starts each level's signoff run in the background as soon as its
database is written.

=================================  =============  ==============================================
step                               clock          result
=================================  =============  ==============================================
slice, synthesis to views          09:35 - 10:59  ``final.odb`` byte-identical to the build tree's
top and ECO 1 side by side         10:59 - 13:00  top ``final.odb`` byte-identical to top_eco_5
``signoff run`` ffm_slice          from 10:59     SIGNOFF PASS ffm_slice (29 passed)
``signoff run`` ffm_top            from 13:00     SIGNOFF OPEN ffm_top (29 passed, open: drc)
``signoff run`` ffm_slice_eco1     from 13:00     SIGNOFF PASS ffm_slice_eco1 (30 passed)
ECO 2                              13:00 - 13:35  stopped on DRT-1231 in its first route
own checks, revision A             13:35 - 14:01  all pass but check-clock-tree
own checks, revision B                            slice scan shift PASS; the top's needs ECO 2
=================================  =============  ==============================================

The figures of the three signoff runs are those of slice_signoff_5, top_signoff_5 and
eco1_signoff_2, because the databases are the same: setup +43.7 and +31.7 ps at SS, hold
+5.2 and +8.3 ps at FF for the slice and the top, IR 0.46 % and 0.80 %, power 80.1 and
369.1 mW. The only open row of the top is ``ffm_top:drc:rule/M4.W.3``, a fault of the
command's deck (``signoff/pending``).

.. code-block:: text

   SIGNOFF PASS ffm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffm_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN ffm_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing ffm_top: setup WNS 2.3 ps TNS 0.0 ps (slow), hold WNS 8.1 ps TNS 0.0 ps (fast)
   FAIL clock_tree ffm_top: clk spread 62.8 ps over 2348 registers (arrival 394.3 to 457.2 ps), at most 30 ps
   PASS slvt_share ffm_slice: 21.8 % SLVT (5900 of 27044 standard cells)
   make signoff: FAILED: eco2-build ffm_top_eco2(not-run) own-checks own-checks-b

Revision B's top did not build, so its signoff run and its scan shift check did not run.

ECO 2 and the tree's non-default rules
--------------------------------------

ECO 2 stopped the same way on the final top in the build tree (eco2_5) as on the
unused base before it (eco2_trial_1):

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_landing.u_west.write_data\[179\]$_DFF_P_/SI does not have access point

Every net that the patch made the stage route again lies between x = 209 and 226 um,
but the pin is at x = 52 um, so the router had work far from the patch. A detailed
route with no change at all on the base (fillers removed, iteration 0 only) gave 156
markers, every one a spacing marker between a root clock net of the tree and a rail
(``clknet_0_clk_tap_00_1_net``, ``clk_tap_32_3_net`` and 71 more). These 73 nets carry
the clock tree's non-default rule of double spacing. The routed base meets the foundry
spacing there (the signoff DRC passes), but a fresh router session judges the
non-default spacing beside the rail pins, reworks those regions across the die and
there reaches a register whose scan input it finds no access point for.

The functional ECO stage now lifts the rule from every net whose wire it keeps, gives
it back to a net before routing it again, and restores all of them before the database
is written (78b59ef). The same apply stage on the final top in a scratch folder
(eco2_trial_2) then routed the patch clean:

=============================  ==================  ==================
figure                         eco2_5              eco2_trial_2
=============================  ==================  ==================
markers after iteration 0      407                 271
markers after iteration 1      168                 10
end of the first route         DRT-1231            0 markers
setup SS / hold FF             not reached         +31.8 ps / +8.3 ps
repair rounds                  not reached         none needed
=============================  ==================  ==================

ECO 1 was rebuilt with the same stage (eco1_5) and reads SIGNOFF PASS again
(eco1_signoff_3): 216 cells added against 228, setup +42.3 ps SS, hold +3.3 ps FF, the
frozen ports, pins, outline, placement and clock tree unchanged. `make eco2` on it then
built revision B's top (eco2_6) with the same figures as the trial; its signoff run was
under way at the commit of this record.
