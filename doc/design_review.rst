==========================
Ruapehu-FFM design review
==========================

Before any design work, the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it step by
step (area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans and the design's own hazards) and reported
only faults that they could show. The plan was then fixed, and the fixed plan was
reviewed again in the same way. The three cases of that second review are the
last rows.

Covering runs are named by bench and plusarg: the top bench is
``tb/ffm_top_tb.sv`` and the slice bench ``tb/ffm_slice_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Request R and its first candidate C complete in an idle slice at the same
       time. A scheduler that prefers the candidate issues C's 23 steps first,
       so C's score uses R's sum before R's 7 steps have run.
     - high
     - The scheduler takes groups in the order in which they completed, and the
       final stage may only use a request sum whose steps are all accumulated
       (asserted in simulation).
     - slice ``+test=requests`` (a new request at every occupancy) with the
       assertion, slice ``+test=workload``, top ``+test=requests``
   * - 2
     - Requests R1 and R2 with no candidates, then R3. R1's slot is freed at once
       and R3 written into it, so R1's last steps read R3's vectors and every R3
       score is wrong.
     - high
     - A request slot is freed only when its pairs are summed, a later request
       has arrived and its candidates have left, and its state is cleared on
       reuse.
     - slice ``+test=requests`` and top ``+test=requests`` (requests of 0, 0 and
       64 candidates back to back)
   * - 3
     - ``rst_n`` after beat 4 of a candidate group, and the source resumes with
       field 12. A counter of eight then forms groups of half one candidate and
       half the next, and no request is recognised again. One lost beat does the
       same.
     - high
     - Groups are framed by kind and id, consecutive groups differ in id, and
       the landing buffer hands on only complete groups, so a short group is
       dropped whole with its own error bit.
     - top ``+test=reset_core`` (reset after beat 4 while the source streams),
       top ``+test=malformed`` (a dropped beat)
   * - 4
     - The order FIFO names slice 0 twice. Because the slice registers
       ``res_ready``, it still shows c5 in the cycle after the merger took it, so
       c5 is sent twice and c6 is lost. A registered ``out_ready`` does the same at
       the result port.
     - high
     - The merger treats its ready as a pop that the slice sees a cycle later
       and takes nothing more from that slice for two cycles. A two-entry skid
       buffer at the east edge takes ``out_ready``.
     - top ``+test=stalls`` (every slot filled, then ``out_ready`` in 1-of-2,
       1-of-3, 3-of-4 and 2-of-5 patterns and a long stall, so the merger comes
       back to each slice as often as the dispatcher allows), slice
       ``+test=workload`` and ``+test=random`` (``res_ready`` at the tightest
       spacing, and stray pulses with ``res_valid`` low). No ingress stream puts
       two consecutive candidates into one slice in the base design: credits
       return in dispatch order, so candidate n always goes to slice n mod 4.
   * - 5
     - ``hresetn`` is released and the master writes CONTROL in the next cycle.
       Behind a synchronizer the slave is still in reset, ``hreadyout`` is high,
       and the write is lost.
     - high
     - The ``hclk`` logic uses ``hresetn`` directly as a timed synchronous
       reset.
     - top ``+test=reset_fabric`` (write and read-back of CONTROL in the first
       cycle), top ``+test=ahb``
   * - 6
     - With a toggle-qualified control crossing, a fabric reset leaves the core
       and CONTROL disagreeing, depending on the parity of earlier writes. Two
       writes 2 ns apart overlap the core's capture.
     - high
     - CONTROL crosses on a continuous request and acknowledge handshake, like
       the status, so both copies agree within one handshake after any write or
       reset.
     - top ``+test=reset_fabric``, ``+test=reset_core`` and ``+test=reset_both``
       (after one and after two writes), top ``+test=ahb`` (back-to-back writes
       in every synchronizer phase)
   * - 7
     - One stage added 16 products and the 32-bit accumulator: six carry-save
       levels and a 32-bit add, about 0.94 to 1.0 ns at SS against 0.915 ns.
     - high
     - Separate stages for the dot product and the per-lane accumulate, and a
       final stage that adds the lanes to the request sum.
     - slice placement run (placed timing at SS within 5 % of the period)
   * - 8
     - Yosys ``clockgate`` ties the gate's test enable low, so in shift a gated
       group whose enable comes from shifting flops gets no clock and every
       chain through it shifts wrongly.
     - medium
     - Clock gates are instantiated in the RTL through a wrapper whose test
       enable is ``scan_en``.
     - scan shift simulation (every chain, the top's through all four slices)
   * - 9
     - At L = 4 every step fills all lanes, so a per-lane enable is constant and
       synthesis removes it. Decoding the request field at the accumulate stage
       costs 200 to 280 cells against about 220 allowed.
     - medium
     - Each lane is a kept module with its own valid pipeline, and ECO 1 clears
       a lane's valid at issue, where the table already gives its fields and
       the request slot (80 to 100 cells).
     - ECO 1 sign-off (frozen table and cell count against the first
       synthesized netlist), slice ``+test=requests`` on the ECO 1 revision
       (an absent field in each request slot)
   * - 10
     - Four 64x256 macros and their pin channels need at least 150 um, against
       127 um of spine west of the slice pins, so one macro would sit in front
       of the west slices' pins.
     - medium
     - The buffer is split by bit halves, two macros at each end of the spine,
       with the dispatcher between the pin zones.
     - top placement run, floorplan check in CI
   * - 11
     - If the top's tree ignores the slices' insertion delay, their registers
       sit 0 to 170 ps after the top's. At FF about 2,060 bus and control
       endpoints then miss hold by about 20 ps, some 4,000 hold buffers in the
       spine.
     - medium
     - The top's tree sets each slice clock pin early by the slice's own
       insertion delay, and slice inputs have a minimum budget of 0 ns so the
       slice repairs its own port hold.
     - flat timing script (SS and FF)
   * - 12
     - About 480 beats of slots and landing buffer hide a slice that loses one
       cycle per candidate for some 68 requests, and a slice window that starts
       before the slots are filled reads 30.3 for a slice that needs 32.
     - medium
     - The top workload runs 100 requests of 64 candidates, and the slice figure
       is taken between the 15th and 64th results.
     - top ``+test=workload``, slice ``+test=workload``
   * - 13
     - At about 2,300 cells a lane, a first count more than 5 % off moves L to 3,
       which misses one beat per cycle, or to 5 or 6, which the bus cannot use.
     - medium
     - None to the rule, which the requirements set (3 to 6 lanes accepted). The
       plan states the consequence and restates the throughput goals for the
       chosen L.
     - the slice's first synthesis, recorded in the run records
   * - 14
     - A single 32 um reserved M6 band has no M6 straps, so its cells are fed by
       M5 alone, about 1.5 % of drop against the slice's 1.0 %.
     - medium
     - The reserved third is several bands between the slice's M6 straps.
     - IR-drop check in sign-off (slice)
   * - 15
     - A request group is dropped, and its candidates that follow are scored
       against the previous request's sum, giving wrong scores with no sign at
       the result port.
     - high
     - After a dropped request group, every candidate group is dropped until a
       request group is accepted, with error DROPPED_REQUEST.
     - top ``+test=malformed``
   * - 16
     - In ECO 1, a lane whose valid is cleared on a group's first step never
       restarts its accumulator, so the previous group's total leaks into the
       next one.
     - high
     - A first-step flag travels apart from valid. On it the accumulator loads
       the lane's sum if valid and zero if not.
     - slice ``+test=workload``, ``+test=random``, ``+test=requests`` and
       ``+test=reset``, and the lane bench ``tb/ffm_lane_tb.sv``
       (``make check-lane``) with valid low on the first and last steps
   * - 17
     - Only the sending side of a crossing is reset while the receiver is
       capturing. If the sender's copy reset or reloaded at once, the receiver
       could capture a torn word.
     - high
     - The sender's copy register has no reset and is held through its
       domain's reset. Each reset's minimum length exceeds the time the receiver
       needs to see the acknowledge fall and finish a capture.
     - top ``+test=reset_fabric`` and ``+test=reset_core`` (each side reset
       while a transfer is in flight, in every phase). Zero-delay simulation
       cannot show a torn capture itself, so the held copy rests on its
       structure (no reset, load only with acknowledge low outside reset)


Revision B
==========

Revision B changes the architecture after netlist freeze, so it was reviewed in
the same way, from the requirements, the plan and section Revision B of
*Ruapehu-FFM interface*. Its rows continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - Every slice counts 13 of R1's candidates when R2, d1 and d2 arrive back
       to back (the worked example of the reserve). The dispatcher chooses d1
       in R2's last bus cycle and d2 in d1's last bus cycle. If the record of
       the last group sent changes only when a group's last beat has gone, d1
       is judged with c58 before it and waits a cycle, and d2 is judged with
       R2 before it and takes the kept slot of slice 3, which then counts 14
       candidates that are not first candidates. The text does not say when the
       record changes.
     - medium
     - The record is written at the edge that ends the cycle in which a group
       is chosen, to 1 for a request group and 0 for a candidate group. Each
       look-ahead then sees the kind of the group chosen before it, whatever
       idle cycles fall between, and a first candidate goes in the cycle after
       its request's last beat.
     - top bench ``+test=eco2_first_candidate``
   * - 19
     - In the worked example of the reserve, revision A has sent R2 when
       ``in_ready`` stays low, but revision B still holds R2 in the landing
       buffer behind c55. Revision B therefore accepts 40 beats fewer (four
       candidates and a request), not 32. Holding four candidates fewer is
       true of this stream only. With 54 candidates in R1, revision A holds 56
       in the slices and revision B 53 (13 in each slice and d1 in a kept
       slot).
     - medium
     - The figure becomes 40 beats. The text states the general bound instead,
       which is at most 53 candidates in the slices (13 that are not first
       candidates per slice and one first candidate), and counts the results
       that must leave before d1 as results taken from the slices.
     - top bench ``+test=eco2_reserve_example``
   * - 20
     - Field 3 is absent, and the schedule puts a pair of field 3 in lane 0 on
       the last step of a candidate or of a request. Rule 3 of section Absent
       flags in the slice keeps only the first-step restart apart from the
       cleared valid. At four lanes every
       step fills every lane in revision A, so a final stage started by lane
       0's valid together with the last-step mark works there. In revision B
       that candidate's score is never formed and its slot is never freed, and
       a request's sum is never marked complete, so the assertion on request
       sums fires.
     - medium
     - The first-step and last-step marks and the count of accumulated steps
       travel apart from the lane valid bits, and a flag clears only the
       lane's accumulate enable.
     - slice bench ``+test=eco1_absent_fields``
   * - 21
     - The flags sit on the pair scheduler's clock leaf. If the gate of that
       leaf is open only while steps are pending, a request written into an
       idle slice (the first after a reset, or after a pause) is written in
       cycles in which the scheduler has nothing to issue. Its flags are not
       clocked and keep the values of an earlier request or of power-up, so its
       scores drop or keep the wrong pairs. The plan does not say which gate
       drives that leaf.
     - medium
     - The flags join a leaf beside the pair scheduler whose gate is open in
       every cycle that writes a beat, or an ungated leaf, and the plan names
       it. The flag load is enabled by the beat write alone.
     - slice bench ``+test=eco1_absent_fields``
   * - 22
     - The ECO 1 estimate gives 25 hold and slew buffers at about 1.3 per flop,
       but 17 flops give 22. It counts only added cells, while the bound of 228
       also counts moved ones. The register of ``bus_data[484]`` goes beside the
       beat registers at the south edge, where the floorplan left no room
       (room was left only beside the pair scheduler and the credit logic), so
       placing it there moves cells that the estimate does not show.
     - low
     - The buffer line is corrected, the register is placed with limited
       displacement, and the ECO 1 run reports added and moved cells
       separately against the bound of 228.
     - ECO 1 sign-off (cells added and moved, against the first synthesized
       netlist)
   * - 23
     - In revision A the slices had no register on ``bus_data[484]``, so their
       views held no setup or hold check there, and the top's path from the
       dispatcher register to that pin of each slice was closed unchecked. The
       plan says that the top needs no change for ECO 1, and no estimate or
       bound covers a repair on those four paths.
     - low
     - The revision B top is timed flat with the revision B slice views before
       ECO 2 is signed off. Any repair on those paths is made by the top's ECO
       script and counted with ECO 2's cells against the bound of 82.
     - flat timing script on revision B (SS and FF, ``bus_data[484]`` of every
       slice listed)
