Flat timing: the port budgets' reference register (checks_b_3, checks_b_4)
==========================================================================

The first own checks of revision B (checks_b_3, on eco1_5 and eco2_6 with the extractions
of eco1_signoff_3 and eco2_signoff_1) failed flat timing by 0.7 ps at SS, on the path from
``out_ready`` to the skid registers, while the top's sign-off of the same database
(eco2_signoff_1) gave +31.6 ps for that path:

.. code-block:: text

   FAIL flat_timing ffm_top: setup WNS -0.7 ps TNS -0.7 ps (slow), hold WNS 1.8 ps TNS 0.0 ps (fast)
   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_skid.out_result[19]$_DFFE_PP_
                         478.4  478.4   clock network delay (propagated)
                         470.0  948.4 v input external delay
                                 -0.7   slack (VIOLATED)

The top's SDC sets each port budget against the register nearest the mean clock arrival,
through the signoff command's SDC helper. The top's own session and the delivered SDC
take that mean over the top's own 2,349 registers, because the slices are blocks there.
The flat session links the slices' netlists, so the same helper took the mean over about
16,200 registers, the four slices' included, and moved the reference register 29 to 32 ps
later at SS (475.5 ps in revision A, 478.4 ps in revision B, against 446.1 ps for the top's
own reference). Every port path of the top then lost that much in the flat check alone.
Revision A passed with 2.3 ps left. In revision B the slices' registers sit about 3 ps later
(ECO 1 adds 17 registers to each slice's clock leaves), which moved the flat mean by
2.9 ps and the check below zero. Nothing in the layout changed between the two results.

The flat check now takes its constraints from a session of the top alone, on the top's
database with the slice's views and the top's extraction, in which the SDC is read as in
the block sign-off and written out with plain values and reference pins
(``scripts/flat_timing_ports.tcl``). The flat sessions read that SDC. Paths that cross
into the slices are timed flat as before. With parasitics the script stops without a
result when that session is not given (``-ports``) or writes nothing, and it was seen to
stop on both: without ``-ports``, and with a Liberty file given as the top's database.

========================  ================  ================  ================  ================
check                     A, before         A, after          B, before         B, after
========================  ================  ================  ================  ================
setup WNS at SS           +2.3 ps           +31.7 ps          -0.7 ps           +31.6 ps
hold WNS at FF            +8.1 ps           +8.1 ps           +1.8 ps           +1.8 ps
clk reference arrival     475.5 ps          446.1 ps          478.4 ps          446.1 ps
========================  ================  ================  ================  ================

After the change the worst setup path of both revisions is the top sign-off's own worst
path, so the flat check finds no path across the boundary tighter than the blocks' views
show. Revision B's hold margin at FF (+1.8 ps) is inside a slice, on a scan input of a
register that ECO 1 added (``u_slice3/u_scheduler/absent_q[11]``), 1.5 ps below the
slice's own sign-off (+3.3 ps).
