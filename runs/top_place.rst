Top placement on the placed slice's views
=========================================

The top was first placed on a provisional slice view built from the slice's port
budgets (``top_place_1``, WNS +42 ps). Once the slice was placed, its views were
written from ``3_place.odb``, one corner a session, because with several corners
loaded the fast view took the slow corner's 0.63 V 100 C delays. The top was then
synthesized and placed again on those views (``make top-place``) and timed by
``make top-timing``.

.. code-block:: text

   Mode func, placement parasitics
   setup WNS -483.8 ps, TNS -708228.1 ps
   hold WNS -985.3 ps, TNS -74072.2 ps
   setup WNS of the top's own paths 84.7 ps
   hold WNS of the top's own paths -0.3 ps
   Mode shift, placement parasitics
   setup WNS 760.4 ps, TNS 0.0 ps

Every failing path starts or ends at a slice pin. The placed slice has no clock
tree yet, so its view puts 1,040.6 ps of clock delay on its clock pin (``macro
clock tree delay`` in the path report), and every register-to-slice path misses
by about that. These paths are judged again on the slice's views after its clock
tree, when the top's tree also sets each slice clock pin early by the slice's own
insertion delay. The top's own paths meet setup with 84.7 ps to spare, and their
hold misses by 0.3 ps before hold repair.

The die grew with the slice to 423.92 x 263.96 um. The channels between the
slices of a row are 9.96 um and the SLVT share is 11.2 %.
