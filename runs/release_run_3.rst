make signoff of both revisions from a clean checkout (release_run_3)
====================================================================

``make signoff NUM_CORES=4`` ran as one command on a fresh clone with ``build/`` linked
to an empty cache folder. The clone was made at commit ``18fc06f`` and fast-forwarded
twice while the slice was still being built, at 16:25 to ``71acb62`` and at 16:40 to
``d0f9efd``. Those commits change ``signoff/pending`` (the row for ``ffm_top_eco2``),
``runs/signoff.csv``, the own flat-timing check, the make targets of the own checks, the
run records and the integration notes. No build stage reads any of them. The signoff
command reads ``signoff/pending`` and ``runs/signoff.csv``, and both were in place before
its first run started at 17:02. The outer make had read the ``flow/signoff.mk`` of
``18fc06f``, whose ``signoff`` recipe is the same at ``d0f9efd``, and the own checks of
revision B run in a make of their own, which read the new one. The run is thus that of
``d0f9efd``. It took 5 h 19 min (15:24 to 20:43), longer
than release_run_2 because it also built and signed ECO 2 and ran the revision B checks.

==============================  =============  =====================================================
step                            clock          result
==============================  =============  =====================================================
slice, synthesis to views       15:24 - 17:02  ``final.odb`` byte-identical to the build tree's
top and ECO 1 side by side      17:02 - 19:20  both ``final.odb`` byte-identical to the build tree's
``signoff run`` ffm_slice       from 17:02     SIGNOFF PASS ffm_slice (29 passed)
``signoff run`` ffm_top         from 19:20     SIGNOFF OPEN ffm_top (29 passed, open: drc)
``signoff run`` ffm_slice_eco1  from 19:20     SIGNOFF PASS ffm_slice_eco1 (30 passed)
ECO 2                           19:20 - 19:45  ``final.odb`` byte-identical to eco2_6
``signoff run`` ffm_top_eco2    from 19:45     SIGNOFF OPEN ffm_top_eco2 (30 passed, open: drc)
own checks, revisions A and B   20:33 - 20:43  all that ran pass but check-clock-tree
==============================  =============  =====================================================

.. code-block:: text

   SIGNOFF PASS ffm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ffm_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ffm_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN ffm_top_eco2 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   PASS flat_timing ffm_top: setup WNS 31.7 ps TNS 0.0 ps (slow), hold WNS 8.1 ps TNS 0.0 ps (fast)
   FAIL clock_tree ffm_top: clk spread 62.8 ps over 2348 registers (arrival 394.3 to 457.2 ps), at most 30 ps
   PASS flat_timing ffm_top: setup WNS 31.6 ps TNS 0.0 ps (slow), hold WNS 1.8 ps TNS 0.0 ps (fast)   (revision B)
   FAIL clock_tree ffm_top: clk spread 62.8 ps over 2349 registers (arrival 394.3 to 457.2 ps), at most 30 ps   (revision B)
   make signoff: FAILED: own-checks own-checks-b

Every database came out byte-identical to the build tree's: the slice and the top of
revision A (slice_signoff_5, top_eco_5), the ECO 1 slice (eco1_5) and the ECO 2 top
(eco2_6). Compared record by record, the GDS files differ only in their BGNLIB and
BGNSTR records, which hold the dates of writing. Each signoff run's record
check compared its figures with ``runs/signoff.csv`` and found them equal, so the
figures of slice_signoff_5, top_signoff_5, eco1_signoff_3 and eco2_signoff_1 stand for
this run too.

Both tops read OPEN and not PASS for one reason. The DRC rule M4.W.3 fires on the
slices' bank pins, 6,638 times in each top's report, which is a fault of the command
that ``signoff/pending`` lists for ``ffm_top`` and ``ffm_top_eco2``. The stand-in check
reads the deck's marker files of the 233 windows instead of the report. They hold
8,678 markers of the rule, more than the report's count, since some markers are
written in two windows and the report does not count them alike. The check found every
one on a bank pin. The target fails only on the own register-tree check of
the top, 62.8 ps against 30 ps in both revisions, which stands in ``signoff/pending``
after three attempts. Every other own check that ran passed:

========================================  ==============================  ==============================
own check                                 revision A                      revision B
========================================  ==============================  ==============================
four-state reset check                    PASS                            not run (RTL of A only)
lane bench, model tests                   PASS (36 tests)                 not run (RTL of A only)
scan shift, slice                         8 chains of 430 to 431 flops    8 chains of 432 to 433 flops
scan shift, top                           9 chains of 160 to 2,018        9 chains of 160 to 2,026
flat timing, setup SS / hold FF           +31.7 ps / +8.1 ps              +31.6 ps / +1.8 ps
register-tree spread at SS                62.8 ps (FAIL, listed)          62.8 ps (FAIL, listed)
SLVT share, slice / top                   21.8 % / 3.7 %                  21.8 % / 3.7 %
utilization, channels                     46.15 %, 9.96 um                not run (placement frozen)
bank-pin markers of M4.W.3                all 8,678 on bank pins          all 8,678 on bank pins
========================================  ==============================  ==============================

The flat-timing figures of revision A differ from release_run_2 (+2.3 ps setup) only
because the check now takes the port budgets' reference registers from the top's own
session (``runs/flat_timing_reference.rst``). ``make handoff`` was not part of this run;
both revisions' hand-off views were written from the same databases in the build tree
(handoff_A_1, handoff_B_1) and passed every read-back check.
