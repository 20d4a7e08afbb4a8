Top power grid and IR drop
==========================

Run ``top_signoff_2`` read a static drop of 7.9 % on VDD and 11.0 % on VSS at the
top, against 2.0 %:

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 7.72e-02 V
   Percentage drop  : 11.02 %
   u_slice2,VSS,M1,106.0200,51.4600,0.077161
   u_slice3,VSS,M1,317.9400,51.4600,0.072662
   M6,315.4700,83.8440,M6,317.9400,83.8440,1.680e-02

Diagnosis. The four worst nodes are the slices' own supply nodes, at each slice's
centre. The IR analysis ties a block's current to the centre of each of its supply
pin shapes, and the slice's LEF gave each M6 strap as one shape, 200 um long. So each
slice's 114.6 mA entered at seven points a rail on its centre line, and the largest
currents in the whole grid run along the slice's own straps from the centre to the
nearest M7 strap of the top (16.8 mA over 2.47 um of a 0.544 um strap, 1.7 ohm).
VSS was worse because its nearest M7 strap lay 2.47 um from the centre line and
VDD's 1.38 um.

Probes. The sign-off command's IR script (``ir/VSS.tcl`` of that run: the same
powers, resistances and feed points) was run on copies of the routed top with the
grid removed and rebuilt by pdngen from a changed ``pdn.tcl``, and with the slice's
LEF as it was or with its supply pins in segments. Feed points are where the chip's
M8 straps cross each M7 strap of the rail, every 40 um.

=================================================  ==========  ========  ========
top grid                                           slice pins  VDD       VSS
=================================================  ==========  ========  ========
M7 every 10.8 um, spine M5 every 5.4 um (run)      one shape   7.93 %    11.02 %
M7 every 2.7 um, spine M5 every 2.7 um             one shape             4.97 %
M7 every 10.8 um, spine M5 every 5.4 um            16 pieces   1.72 %    1.75 %
M7 every 2.7 um, spine M5 every 5.4 um             16 pieces   1.39 %    0.99 %
M7 every 2.7 um, spine M5 every 2.7 um             16 pieces   0.75 %    0.86 %
M7 every 2.7 um, spine M5 every 2.7 um             V5 pieces   0.74 %    0.86 %
=================================================  ==========  ========  ========

Fix. The slice's abstract gives each supply strap as the stretches that its V5 vias
feed (1,078 pieces, ``flow/ffm_slice/abstract.tcl``), and the top's grid has an M7
strap of each rail every 2.7 um and M5 pairs every 2.7 um in the spine
(``flow/ffm_top/pdn.tcl``). The worst node of both rails then lies in the spine's west
end among the ingress registers (6.0 mV on VSS at x = 12.7 um), not on a slice.
The rebuilt top's own figure is in ``runs/signoff.csv``.

Not checked here: the probes kept the first routed top's signal wiring, which the new
straps overlap, so they show the drop only; routing and DRC are judged on the rebuilt
top. pdngen puts seven V6 cuts at each crossing of two 0.544 um straps, in one row;
at 0.2 mA a crossing they add about 0.2 mV.
