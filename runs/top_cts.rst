Top clock tree on the routed slice's views
==========================================

Run ``top_cts_1``: the top was synthesized, placed and given its clock tree on the
views of the routed slice (``make top-cts``). The slice views carry the slice's
clock-tree-path arcs (earliest and latest register, 191 and 288 ps rising at the
slow corner), so the tree builder gave the four slice clock pins a tree of their
own and delayed the register tree behind it. The landing-buffer macros were taken
off the tree before it was built and hung on the register tree after it, each
from the net ahead of its write data register's clock gate.

Tool lines:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 581 sinks.
   [INFO RSZ-0046] Found 1901 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3591 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -52.2
   wns max -52.2

Clock arrival at the slow corner by group (``flow/ffm_top/clock_report.tcl``;
slice registers at their clk pin plus the slice's mean insertion of 250 ps):

.. code-block:: text

   gate clone_1_u_skid.u_gate_output.u_icg    55   644.8   646.8   647.6
   gate u_dispatcher.u_gate_east.u_icg        256   587.0   614.8   655.6
   gate u_landing.u_west.u_gate.u_icg         256   630.6   641.4   664.8
   landing-buffer macros                        4   516.7   530.1   543.1
   port clk                                   581   605.9   646.7   673.2
   port hclk                                   41   248.4   250.0   250.9
   slice registers                              4   558.9   567.6   585.4

Diagnosis. The tree builder files clock gates with the macros, so every gate's
clock pin sits on the early tree, about 140 ps ahead of the registers behind it.
The one setup miss left (-52.2 ps) is the enable of the result skid buffer's
output-entry clock gate: out_ready comes in 470 ps after the mean clock arrival,
and the gate's latch wants its enable 81 ps before its own early edge. The
enable of that entry must follow out_ready in the same cycle, so no placement
or sizing can give the path the 140 ps back.

Fix. The output entry of the skid buffer (56 flops) keeps its value through the
enable of its registers instead of a clock gate (RTL, ``ffm_result_skid``). The
ingress data gates, whose enable comes from in_valid, met with +1.8 ps (east half)
and are watched at global route. The slice registers sit 70 to 80 ps ahead of the
top's, since the tree builder balances the latest slice register (288 ps) rather
than the mean (250 ps); repair covered it.

Repeats
-------

``top_cts_2`` (skid output entry without its gate): hold repair stopped at the
resizer's buffer ceiling, a fifth of the instances.

.. code-block:: text

   [INFO RSZ-0046] Found 2036 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3678 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The ceiling is raised to 40 % for this level (``-max_buffer_percent 40``).

``top_cts_3``: the ingress data gates, whose enable follows in_valid, now missed
as the skid gate had: ``u_ingress.u_gate_west.u_icg/ENA`` at -29.3 ps after
repair (-263 ps before). The ingress data registers take the port every cycle
since (RTL, ``ffm_ingress``); their readers use them only with beat_valid.

``top_cts_4``: setup met at both corners (WNS 0.0), hold +14.6 ps after 4,847
hold buffers (1,792 endpoints, worst -90.9 ps before repair). Clock arrival at
the slow corner by group:

.. code-block:: text

   gate u_dispatcher.u_gate_east.u_icg    256   649.6   662.9   682.1
   gate u_landing.u_west.u_gate.u_icg     256   569.6   575.7   591.8
   landing-buffer macros                    4   463.0   486.7   510.0
   port clk                              1149   541.1   596.0   646.9
   port hclk                               41   227.0   227.9   228.7
   slice registers                          4   521.1   527.6   534.4

The ungated register tree spreads over 106 ps across the spine, and the
dispatcher's gated bus registers sit at its late end. Most hold buffers are on
the ingress west data inputs (registers 25 ps after the mean clock arrival, from
which the port's minimum input delay of 0 counts) and on scan-in pins between
the early and the late end of the tree. This tree goes on to routing as the first
full pass; a tighter tree is open work.
