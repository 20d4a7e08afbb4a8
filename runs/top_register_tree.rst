Top register tree balanced on the routed database
=================================================

The rebuild for the reset-entry and ``scan_en`` changes left the top's register tree
at 71.0 ps of spread at SS (check_clock_tree on top_signoff_7), past the 62.8 ps with
which the miss had been listed. Neither change touched the clock tree, so we read the
arrival of every ``clk`` register of the routed top, before and after its ECO stage,
grouped by the tap buffer or clock gate that each hangs from.

Cause
-----

The tree stage balances its groups on placement parasitics and got them within 37 ps
of each other. The routed tree strays from that estimate by group and by place: the
far ends of the east trunk come out late, and some gated groups near the centre
early. Latest SS arrival relative to the mean of all 2,348 registers, on the routed
top before its ECO stage (the same flow and inputs as top_eco_7):

.. code-block:: text

   -26.3 clk_tap_42_0                                    26 registers
   -18.0 clk_tap_01_0                                    53
   -17.1 u_landing.u_west.u_gate.u_icg_clone_1           79
   ...
   +22.4 clk_tap_54_0                                   112
   +25.2 u_skid.u_gate_spare.u_icg                       56
   +27.5 u_dispatcher.u_gate_east.u_icg_clone_1          42
   +44.3 clk_tap_43_0                                     2
   +47.5 u_control_receive.u_gate.u_icg                   2   (a gate on a leaf of clk_tap_32_2,
                                                              with a two-level tree for its two registers)

The routed-database ECO stage balanced only the port registers. Where it retapped
them, the rest of their group stayed behind: in top_eco_7 it moved the 22 ingress
registers of ``clk_tap_42_0`` and left that tap's four read-bank registers of the east
landing buffer as the earliest registers of the die, and it left the late groups
without port registers (``clk_tap_43_0``, the control receiver's gate) at the late
end. The spread of the rebuilt top therefore follows from where the tree stage's
estimate missed on that placement. The rebuild's synthesis and placement moved those
groups, and the ECO stage did not look at them.

Fix
---

The ECO stage now balances every ``clk`` register on the extracted arrivals
(``flow/ffm_top/final_eco.tcl``, ``1f91768``):

- A group whose mean is more than 15 ps from the mean of all registers bypasses as
  many of the tree stage's delay buffers ahead of its head as bring it nearest, or gets
  new ones. The delay of a new buffer is that of an existing one with the nearest input
  slew (25 ps behind another buffer, up to 59 ps at the end of a trunk wire).
- A group within 15 ps takes the size of the buffer ahead of its head (or of its tap
  buffer) whose measured arrivals bring its mean nearest.
- Registers still outside the window are retapped by leaf: from higher up their
  group's tree through a buffer of their own, or for up to four registers on the bare
  net, and a buffer is added only where its predicted result lands within half the
  window. Tree buffers left without a load are removed.

The first version (top_eco_8) had the first and third steps only, with a buffer on
every retap. It put a buffer behind the control receiver's gate, whose ICGx1 output
then gave that buffer 40 ps of delay, and the two registers stayed 39 ps late. The
second version (top_eco_9) adds the size step and the bare retap:

.. code-block:: text

   [INFO FLW-1240] ECO: clk registers from -30.3 to +47.5 ps of their mean arrival 440.6 ps at the slow corner
   [INFO FLW-0983] ECO: 5 groups bypass delay buffers, 3 get new ones, 8 are resized; by leaf 2 late groups tap higher, 0 early groups go behind buffers, 7 registers outside the window stay; 0 clock pins without a net
   [INFO FLW-1244] ECO: clock buffer clkbuf_0_u_control_receive.u_gate.gated_clk has no load left and is removed
   [INFO FLW-1242] ECO result: clk registers arrive from 421.6 to 465.5 ps at the slow corner, a spread of 44.0 ps

Results
-------

============================================  ================  ================  ================
figure                                        top_eco_7         top_eco_8         top_eco_9
============================================  ================  ================  ================
own-register spread, latest SS arrival        77.8 ps           53.7 ps           44.0 ps
register-tree spread, own check (SS)          71.0 ps                             38.6 ps
setup at SS, stage extraction                 +34.1 ps          +7.5 ps           +7.9 ps
hold at FF, stage extraction                  +0.9 ps           +6.2 ps           +9.3 ps
============================================  ================  ================  ================

The own check's figure is the midpoint of the early and late arrival at SS over the
same registers, about 0.95 of the latest arrival's spread. The spread is still above
the 30 ps target. The remaining error is in the prediction of each edit on a routed
net: a resized buffer is legalized again and both its nets are routed again, and a
new buffer's delay depends on the wire it gets. The two groups that moved most against
their prediction were resized (``u_dispatcher.u_gate_west.u_icg_clone_2``, +1.4 ps
measured on the old wires, +15.9 ps routed; ``u_landing.u_west.u_gate.u_icg``, +2.5 ps
and -11.4 ps), and the control receiver's registers on the bare gate output came out
22 ps early. A second pass of the size step on the routed result was not run.

Setup at SS fell from +31.6 ps to +6.3 ps (top_signoff_8). The worst path runs from
``out_ready`` (0.47 ns input delay) through two hold buffers to the skid buffer's
result register ``out_result[54]`` on ``clk_tap_54_0``. That group came 22 ps after
the mean before the ECO stage, which gave the path its margin. It now bypasses one
delay buffer and arrives with the mean. Hold at FF rose from +0.9 ps to +9.3 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ffm_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ffm_top_eco2 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   FAIL clock_tree ffm_top: clk spread 38.6 ps over 2348 registers (arrival 395.6 to 434.2 ps), at most 30 ps
   FAIL clock_tree ffm_top: clk spread 38.5 ps over 2349 registers (arrival 395.7 to 434.2 ps), at most 30 ps

=========================================  ================  ================  ================
figure                                     top_signoff_7     top_signoff_8     eco2_signoff_4
=========================================  ================  ================  ================
verdict                                    OPEN, M4.W.3      OPEN, M4.W.3      OPEN, M4.W.3
register-tree spread (own check)           71.0 ps           38.6 ps           38.5 ps
port-register skew, func SS (bar 47.15)    40.1 ps           19.4 ps           19.3 ps
setup at SS, hold at FF                    +31.6, +0.9 ps    +6.3, +8.7 ps     +6.2, +6.2 ps
flat timing, func (own check)              +31.6, +0.9 ps    +6.3, +8.1 ps     +6.2, +2.6 ps
clock-pin slew at TT                       32.8 ps           30.4 ps           30.4 ps
IR drop, power                             0.78 %, 367.8 mW  0.79 %, 367.8 mW  0.79 %, 368.1 mW
mutants                                    27/30, 19/20      27/30, 20/20      27/30, 20/20
=========================================  ================  ================  ================

The only open row in both is M4.W.3, tried again: 6,638 markers, all 8,678 of the deck's
M4.W.3 markers on the slices' bank pins (check_bank_pin_markers). ECO 2 on the new top
(eco2_8) patched the same 59 cells and removed the same 51 gates, so its frozen except
list stands, and added one hold buffer (60 cells against 82). The hold figure of
eco2_signoff_4 is on that ECO's register (``u_dispatcher.last_request`` SI). Both
revisions' hand-off views were written again (handoff_A_3, handoff_B_3) and every
read-back check passed. No ECO or metal-change script became unneeded on the new layout.
The DRC windows and mutants were drawn with the default seed only.
