Slice clock tree by its own hooks
=================================

The second clock-tree run (``make slice-cts``, four threads) replaced the stock tree of
the first. We estimate the clock wires on M5 (``set_wire_rc -clock -layer M5``) in
``cts_setup.tcl``, build the tree from BUFx12, BUFx16f and BUFx24 with a BUFx24 root,
and keep the banks off it while it is built. ``cts_timing.tcl`` then hangs each bank on
a BUFx12 of its own, fed from the net ahead of the clock gate of the bank's write data
registers, re-reads the functional SDC so that the port budgets follow the tree, and
repairs setup and hold at the slow and fast corners with a hold margin of 15 ps.

Scan enable
-----------

The functional SDC now holds ``scan_en`` low by case analysis, as the top's does. Its
paths to the SE pins of the flops and clock gates matter only when it switches between
shift and capture, so they are timed in the shift mode, where ``scan_en`` is now left
free at the 10 ns shift clock. In the flow the resizer buffers the ``scan_en`` net with
the case analysis lifted (``PRE_RESIZE_TCL``), and after the tree a second hold pass runs
with it lifted again. Hold checks do not depend on the period, so that pass stands for
the shift mode. The first run of the hooks left that pass unable to act:

.. code-block:: text

   [INFO RSZ-0046] Found 94 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_results/res_id[11]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  340.06  293.72  -46.34 (VIOLATED)

The resizer would not add delay to paths whose setup already fails, and ``scan_en`` to SE
fails setup at the functional period by design. With ``-allow_setup_violations`` in
that pass three buffers closed it (worst hold +14.9 ps with ``scan_en`` free).

Tree
----

The tree builder still puts the 62 clock gates on a tree of their own and delays the
ungated register branch by four BUFx24 to match the gated branches. The mean register
arrival is 294 ps at SS and 178 ps at FF. The banks come 31 ps before the registers'
mean at SS and 9 ps before it at FF. Registers on port paths stay within 27 ps of the
mean at SS and 19 ps at FF, against sign-off's bar of 47 ps (5 % of the period).

================================  ======================  ===========================
figure (placement parasitics)     first tree (stock)      own hooks
================================  ======================  ===========================
register arrival at SS            147 to 517 ps           267 to 321 ps, mean 294
register arrival at FF            not recorded            159 to 198 ps, mean 178
port registers off the mean       not recorded            27 ps at SS, 19 ps at FF
bank clock at SS                  on a late branch        228 to 290 ps
setup WNS at SS                   -327 ps                 +16.6 ps, TNS 0
hold WNS (SS and FF)              -69 ps after repair     +14.9 ps (margin 15 ps)
hold with ``scan_en`` free        not run                 +14.9 ps
hold buffers                      5,570, then RSZ-0060    4,444
cells (movable)                   not recorded            28,580
cell area with banks              9,291 um2 before repair 9,649 um2 (49 %)
================================  ======================  ===========================

The 4,441 hold buffers of the first pass went to 2,789 endpoints. Before repair, on an
earlier trial of the same tree, they were mostly scan-chain SI pins (1,349 at FF, worst
-42 ps, where consecutive flops sit on different branches) and the 510 bus input
registers, whose inputs have a minimum delay of 0 ns from the mean arrival. The bank
inputs kept +24 ps of hold before repair because the banks are clocked early. The stage
took 98 s.

Left open: the count of hold buffers. Ordering each chain by clock branch after the tree
would cut the SI repairs, but it changes the chains that the scan simulation reads, so
it was not tried.
