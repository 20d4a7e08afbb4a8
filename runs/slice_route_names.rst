Slice route: scan buffer names and repair margins
=================================================

The first routed slice (``slice_route_1``) closed detailed routing with no violation,
but its final report read hold -23.4 ps from ``scan_in[1]`` to the SI pin of a bank
address register, and the same report warned about the SPEF:

.. code-block:: text

   [WARNING STA-1648] build/ffm_slice/results/6_final.spef line 121116, instance scan_output_buffer_scan_out\[7\]:A not found.
   [WARNING STA-1650] build/ffm_slice/results/6_final.spef line 121121, net scan_output_buffer_scan_out\[7\] not found.

The scan stitch named its 16 port buffers and their nets after the ports, brackets
and all (``scan_input_buffer_scan_in[1]``). OpenSTA reads such a name in a SPEF as a
bus bit, finds nothing and leaves the net without parasitics. The path above then
ran through a 21 fF wire counted as 0.6 fF. With the buffers renamed in a copy of the
database and the parasitics extracted again, the same path had +14.5 ps and the worst
hold was +3.2 ps at a bank address pin. ``flow/common/scan_stitch.tcl`` now names
them without brackets (``scan_input_buffer_scan_in_1``).

A trial sign-off of that renamed copy passed slack, clocks, parasitics, LVS and the
DRC deck, and failed one slew:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_banks/_3421_/Y 0.3415 ns (at most 0.32)

That INVx1 drives an address bit 90 um up to its bank (16.5 fF of extracted wire).
The placement estimate had kept it under the limit, so repair never saw it. The flow
now repairs slew and capacitance with a margin of 20 % (``SLEW_MARGIN``,
``CAP_MARGIN``). Its routing items failed too, but only because the renamed copy had
been written after ``extract_parasitics``, which drops the router's patches: the
flow's own ``6_final.odb`` passed the routing rules. Its M6 wiring (1,363 segments)
keeps out of the six reserved bands.

A first rebuild also raised the hold margin to 20 ps and set a setup margin of 10 ps.
Hold repair after the tree then ran out of buffers:

.. code-block:: text

   final |       0 |    5583 |            0 |    +4.4% | -16.387 | -67.162 | u_slots/free_q[10]$_SDFFE_PN1P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

We went back to a hold margin of 15 ps and no setup margin, with which the first
route had closed.

The rebuild (``make slice slice-views``, four threads, 68 minutes of which detailed
routing took 52) went from synthesis to the views with these settings. Detailed routing
converged from 11,121 violations to none, the SPEF now annotates every net, and none of
its 1,347 M6 segments enters a reserved band.

=============================  =========================  ==========================
figure                         slice_route_1 (renamed)    rebuild
=============================  =========================  ==========================
global route setup / hold      +1.1 / +11.8 ps            +8.4 / +14.7 ps
global route overflow          0                          0
router violations              0                          0
setup WNS at SS                +7.3 ps                    +34.6 ps
hold WNS (FF)                  +3.2 ps                    +6.8 ps
slew over the limit            1 pin, 341.5 ps            none
cells (placed)                 29,065                     29,436
standard-cell area             3,959 um2                  3,997 um2
=============================  =========================  ==========================

Sign-off figures are from ``signoff run signoff/ffm_slice.toml -j 4`` on the rebuild.
The mean register clock arrival from the ``clk`` pin, without a port driver, is 250 ps
at SS, 192 ps at TT and 159 ps at FF (``clock_insertion.txt``, one corner a session).
Every design check passed. The run still fails on the open-items file, whose rows
name checks that no longer fail, and on ``record``, which needs a run with
``--record``.
