Slice placement and the first clock tree
========================================

Placement (``make slice-place``, four threads) met timing at SS with ideal clocks,
OCV derates, uncertainty, scan flops and clock gates in.

.. code-block:: text

   tns max 0.0
   wns max 0.0
   Design area 9026 um^2 45% utilization.

The worst path was ``scan_en`` to the SE pins of all 3,443 scan flops (+14 ps
after repair). The worst functional paths were a lane multiplier (+148 ps,
16 levels), the bank read through the 16:1 select into a lane operand (+437 ps)
and the outputs (+159 ps). The die came out at 201.96 x 100.98 um, larger than the
plan's 190 x 95 um, because the scan flops and Booth multipliers bring the cell
area to about 3,300 um2 against the 2,650 um2 that the plan implied.

The first clock-tree run failed:

.. code-block:: text

   Error: cts.tcl, 90 RSZ-0060

The stock tree gave 147 to 517 ps of insertion delay and 311 to 370 ps of skew,
with the banks on a late branch of their own, and hold repair ran out of buffers
after 5,570 (worst -69 ps, on scan-chain SI pins and bank ``wd_in``). After the
tree the clock gates are clocked about 200 ps before the registers, so
``scan_en`` to their SE pins missed setup by 95 to 238 ps in the flow's SDC, where
``scan_en`` is left free. The next run builds the tree by its own hook: clock
wires estimated on M5, the bank clock pins hung on the register tree, and the
SDC re-read after the tree with repair at the slow and fast corners.
