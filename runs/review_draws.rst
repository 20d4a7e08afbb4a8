Other draws of the sampled checks, and the bench's request-slot check (review_1)
================================================================================

The signoff command samples two of its checks. Its DRC runs the kit's deck on a draw of
windows (47 of the slice's 231, 233 of the top's 1,161), and its mutant check draws 30
mutants from all the logic and 20 from the control logic. Every sign-off run so far used
the default draw, so the same windows and mutants were judged each time. We ran other
draws with ``--seed`` on the revision A databases of release_run_3, each with its own
``--out``, to see what the default draw leaves out.

DRC windows
-----------

==========  ============  ================================  =================================
level       seeds         windows                           result
==========  ============  ================================  =================================
ffm_slice   2, 3, 4, 5    4 x 47, about 98 distinct of 231  PASS in each, 0 markers judged
                          with the sign-off's draw
ffm_top     2, 3, 4, 5    4 x 233, about 560 distinct of    M4.W.3 only (4,509 to 5,829
                          1,161 with the sign-off's draw    markers a draw, all on the
                                                            slices' bank pins)
==========  ============  ================================  =================================

The draws overlap, so five of them cover about 98 windows of the slice and five of them
about 560 of the top, counted by the position of each window's layout. No draw found a
marker outside the rules that stock blocks break too, but for M4.W.3 at the top. There the stand-in check
(``scripts/check_bank_pin_markers.py`` on the draw's folder) found every marker of the
windows' files on bank pins in each draw (6,062, 7,292, 6,408 and 5,948), as in the
default draw.

We also ran the top's default draw again (drc_retry_1) to try the ``tool:`` row once more
with the command at version 1.6d. It reads as before: 6,638 markers of M4.W.3, all on the
slices' bank pins.

Mutants
-------

With seed 2 the top's bench caught 26 of 30 mutants of all the logic and 19 of 20 of the
control logic, both above the bars, and the slice's caught 30 of 30 and 19 of 20.
Five of the top's survivors and the slice's one were worked through by hand:

=======================================================  ============================================
mutant                                                   outcome
=======================================================  ============================================
top 13: a slice's request-slot candidate count takes a   a real gap in the bench, fixed (below)
candidate that joins in the cycle another leaves as a
leave
top 0: a lane's issue valid flag without reset           equivalent at the specified reset length:
                                                         the scheduler holds issue valid low during
                                                         reset, so the flag clears a cycle later
top 16: the merger's ``res_ready[0]`` set during reset   equivalent: the slices are in reset one
                                                         cycle longer and see nothing of it
top 30: bit 3 of one bank's address stuck at 1           equivalent: bit 3 is the field's top bit,
                                                         request slots hold fields 0 to 7 and
                                                         candidate slots 8 to 15, so the forced
                                                         address is one that no slot uses
top 110: the control crossing's capture gate always      equivalent in zero-delay simulation: the
enabled                                                  value follows the sender's copy a cycle
                                                         later, which holds still between loads
slice 105: the latest request flag reset to 0            equivalent: the first request takes slot
                                                         15 in place of 14, and the two request
                                                         slots are alike
=======================================================  ============================================

Mutant 13 showed the gap. When a candidate of the latest request starts in the cycle in
which a result of the same request leaves, the mutant counts a leave and no join. The
count then wraps, the request slot is never released, and the slice stops taking
requests. Only the top's stall test hit that cycle, once, in case ``basic``, and the
next case began with a core reset that cleared the slot, so every test passed.

The bench now sends three requests of one candidate each after every stall phase and
every case of the stall test (``expect_request_slots_free`` in ``tb/ffm_top_tb.sv``).
Three requests in a row need both request slots of every slice back, so a slot that is
never released stops the unit and the test fails:

.. code-block:: text

   mutant 13:     BENCH FAIL stalls: case basic, then three short requests: not drained after 3000 clk cycles (0 beats to send, 2 results missing, in_ready 1)
   no mutant:     stalls: 5792 beats accepted, 670 results checked, 724 groups accepted, 0 dropped, 11370 clk cycles
                  BENCH PASS

The same seed-2 draw on the new bench (review_mutants_2) caught 27 of 30 mutants of all
the logic, mutant 13 among them, and 19 of 20 of the control logic. The survivors are
the four equivalent ones in the table. The default draw on the new bench is in the
sign-off runs below.

The slice's bench had the same gap, for another reason. With the mutant put in the
slot manager's source by hand (every slice, both request slots), all four slice tests
passed, because in none of them did a result leave in the cycle in which a candidate of
the same request started. The slice's random test now lets a result leave as a candidate
group starts in about half of its rounds (``pop_on_start`` in ``tb/ffm_slice_tb.sv``), and
counts those pops, failing if there are none:

.. code-block:: text

   no mutant:  random: 3 results left as a candidate group started
               BENCH PASS
   mutant:     BENCH FAIL cycle 10591: credit_req while 2 candidates of the earlier request are in the slice

Further draws on the new benches (review_mutants_3) found no other gap:

================  ===========  ===========  ============================================
configuration     seed         caught       survivors and why they are equivalent
================  ===========  ===========  ============================================
ffm_top           3            27/30 18/20  4: the ingress occupancy's bit 1 stuck at 1
                                            lowers ``in_ready`` up to two beats early,
                                            and the specification asks only for room for
                                            the beats in flight. 12: bit 3 of the order
                                            FIFO's bypass compare; entries 8 apart name
                                            the same slice in strict rotation. 21: bit 31
                                            of RESULTS, which no run of under 2^31 results
                                            reaches. 91: ``hrdata`` loaded outside a read's
                                            data phase, where AHB-Lite leaves it free.
                                            108: the control crossing's request without the
                                            core reset; the handshake goes on from where
                                            it was and the captured value stays within one
                                            round trip of CONTROL.
ffm_slice         3            30/30 19/20  104: one bank's write enable stuck at 1 in bank
                                            6, whose words are each read once after they
                                            are written, so the overwrite after a read is
                                            never read back
ffm_top_eco2      2            27/30 19/20  0, 16, 31 and 110, as for the top's seed 2
ffm_slice_eco1    2            30/30 19/20  109, as the slice's 105
================  ===========  ===========  ============================================

Sign-off on the new bench
-------------------------

Both tops were signed again on the new bench at commit ``8c6bfe1`` (top_signoff_6 and
eco2_signoff_2, full runs with ``--record``, each with its own ``--out``). Their
verdicts and every recorded figure are those of release_run_3:

.. code-block:: text

   SIGNOFF OPEN ffm_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ffm_top_eco2 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The record check of a ``--record`` run writes and does not compare, so each run counts
one check fewer than release_run_3. ``runs/signoff.csv`` came out unchanged. The bench,
its gate-level runs, coverage (100 % of lines and branches) and the default mutant draw
(27 of 30 and 20 of 20 for revision A, 27 of 30 and 19 of 20 for revision B) pass as
before. Both slices were then signed again on their new bench at commit ``cbabf6c``
(slice_signoff_6 and eco1_signoff_4, full runs with ``--record``), again with the verdicts
and recorded figures of release_run_3:

.. code-block:: text

   SIGNOFF PASS ffm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ffm_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The default mutant draw of revision B's slice now reads 30 of 30 and 18 of 20, where
eco1_signoff_3 read 20 of 20. Its control mutants 95 and 98 were set aside by the
command's rule there and survive here. They are the lane's product valid flag without
reset, the same change as the base's survivors 94 and 97, and equivalent for the same
reason: the stages before the flag clear it during any reset of two cycles or more.
