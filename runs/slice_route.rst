Slice routing to GDS
====================

The slice was routed from the tree of ``slice_cts_3`` with the stock route settings
(``make slice-route slice-final``, four threads). Global routing cleared its
overflow in four extra iterations. Detailed routing converged from 11,442
violations after the first pass to 2,317, 1,728, then 4, 2 and none, and fill and
the GDS merge followed.

.. code-block:: text

   finish report_tns   tns max 0.00
   finish report_wns   wns max 0.00
   worst slack max 6.44
   Design area 9685 um^2 49% utilization.
   -23.43   slack (VIOLATED)   scan_in[1] -> u_banks/g_pair[3].g_bank[0].address_q[6] (SI)

These figures are the flow's own final report, which loads both corners in one
session. The hold miss was not real: the scan buffers' bracketed names kept their
nets out of the SPEF, as ``runs/slice_route_names.rst`` shows, and the rebuild with
bracket-free names (``slice_route_2``) has hold +7.3 ps and setup +32 ps.

.. image:: ../doc/images/ffm_slice_routed.png
