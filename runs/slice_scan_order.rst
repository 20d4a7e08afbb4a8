Slice scan chains in clock-leaf order
=====================================

Run ``slice_route_2``: the slice rebuilt from its clock tree stage on, with the scan
chains cut again after the tree (``flow/common/scan_reorder.tcl``) and the supply
pins of its abstract given as strap segments. Synthesis, floorplan and placement are
those of ``slice_signoff_3``.

Cause. The chains were stitched by placement after global placement, before the tree
existed, so consecutive flops often sat on different clock leaves. Hold repair after
the tree then buffered their scan inputs: 2,900 of the 5,261 hold buffers of the
routed slice stood on scan inputs.

Fix. After the tree, the flops of each clock are pooled, walked leaf by leaf (leaves
that share a driver next to each other, and by placement within a leaf), and cut
into the same eight chains, 430 or 431 flops each. Only SI pins move.

.. code-block:: text

   [INFO FLW-1121] Scan chain 0 on clk: 431 flops, 60 -> 54 clock leaves, 276 -> 53 pairs across leaves
   [INFO FLW-1121] Scan chain 5 on clk: 430 flops, 83 -> 43 clock leaves, 314 -> 42 pairs across leaves
   [INFO RSZ-0046] Found 1268 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2123 hold buffers.

Hold buffers of the routed slice by what they protect
(``scripts/count_hold_buffers.py`` on the final database):

=====================  ==============  ==============
class                  slice_signoff_3  slice_route_2
=====================  ==============  ==============
port inputs            1,054           1,058
scan inputs            2,900           219
macro pins             861             1,050
register to register   446             541
total                  5,261           2,868
=====================  ==============  ==============

Pairs of consecutive flops on different leaves fell from 2,321 to 345. At the tree
stage the repair found 1,268 hold endpoints instead of 2,702 (SI pins 149 instead of
1,581). The final report of ORFS reads setup +39.3 ps and hold +8.1 ps; the sign-off
figures are in ``runs/signoff.csv``.
