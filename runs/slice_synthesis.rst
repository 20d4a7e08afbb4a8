Slice first synthesis and the lane count
========================================

The slice was synthesized at full size with ``LANES = 4`` (``make slice-synth``),
hierarchy kept for the lanes, no adder map file, LVT first, then RVT and SLVT.

.. code-block:: text

   22838 cells, of which 16 fakeram7_256x32, 3411 flops, 62 ICGx1_ASAP7_75t_R
   ffm_lane (each)        about 3,500 cells

The count is 3.8 % over the 22,000 planned, so ``LANES`` stays at 4. Five lanes
would add about 3,500 cells (26,300 in all) and move the slice further from the
plan, and three would lose one beat per cycle. The lanes are about 1,200 cells
larger than the plan's 2,300 each, mostly the Booth multipliers that the multiply
stage needs to meet 0.943 ns at SS. A synthesis without Booth mapping was 144
cells smaller but missed the lane stages by up to 95 ps on logic alone.

The SLVT share after synthesis is 28.8 %, under the 35 % limit. A later
synthesis after timing edits in the final sum, scheduler and slot manager gave
22,964 cells and 3,443 flops.
