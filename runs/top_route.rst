Top routing and the first full sign-off runs
============================================

``top_route_1`` routed the tree of ``top_cts_4`` (``make top-final``, 43.5 minutes at
four threads): global route without overflow (M2 23.8 %, M4 26.2 %, M6 21.8 %, M7 0.4 %
of the resources), 957 more hold buffers at global route, detailed route from 3,425
violations after the first pass to 0 after the fourth. The flow's final report on the
extracted parasitics gave setup +26.7 ps at SS and hold -5.5 ps at FF; 24,285 instances
with taps and filler left out of the count of 91,016.

A full ``signoff run signoff/ffm_top.toml`` of it (26.5 minutes at ``-j 6``) gave:

.. code-block:: text

   PASS lock, size, design, coverage, bench, mutants, goals
   fail hold/func/FF: -0.000841 ns, scan_in[2] to u_merger.taken_result[42]$_DFF_P_/SI; 3 of 8152 endpoints
   fail port_skew/func/SS/clk: 0.0473 ns (at most 0.04715), u_ingress.data_west[222]$_DFF_P_/CLK
   fail port_skew/func/FF/clk: 0.05097 ns (at most 0.04715); 38 of 580 port registers over
   fail slew/func/TT: 61.519 ps (at most 60), u_dispatcher.bus_valid[3]$_SDFF_PP0_/CLK; 2 of 2508 pins
   fail slew/func/SS: 16 pins over; worst _07079_/Y 0.3654 ns (at most 0.32)
   fail macros: 32 of 3168 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   fail synth/test=workload: fails from seed1, seed2, ones: ffm_result_queue.sv:124: result queue overflow
   fail rule/M4.W.3: 6998 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   error drop/VDD: power.sources: ['M7', 397.008, 20.0] lies on no wire of VDD

LVS, routing, grid, placement, macros, crossings, antenna, structure, constraints,
exceptions and power passed (their pending rows had nothing left under them).

Diagnosis, item by item:

- Port skew. The ingress west data registers sit at the late end of the tree, 47 to
  51 ps after the mean register arrival. The placement estimate at the tree had put
  them 20 ps earlier against the mean, so the balance at the tree alone does not hold.
- Gate-level runs. Every run stops at the first clock edge (472 ps): the slice's
  simulation assertions are gated by its reset register, which in the top's runs
  powers up at a random value before the top's reset reaches the slices. The
  assertions now wait for a first reset (RTL, slice, simulation code only; the
  synthesized netlist is unchanged).
- Macro inputs. The slices' scan inputs are tied low in the RTL and driven by the
  top's chains in the layout. ``[[inserted]]`` takes ports only, so these pins of a
  hardened block cannot be named: a tool limitation, listed with the scan shift
  simulation through all four slices standing in.
- M4.W.3. Every marker lies on an M4 pin of a slice bank: the slice's grid lands
  on the bank pins with 0.216 x 0.096 um pads, and the top's run, unlike the slice's,
  does not put the banks' LEF pins into the slices' GDS. The slice's own run of the
  same GDS passes. A tool limitation, listed; ``scripts/check_bank_pin_markers.py``
  stands in (9,108 markers in the marker files, all on the 11,840 bank pins).
- IR drop. The feed points had been written from the placed database, where an
  extra M7 strap reached the east edge; they are written again from the routed one.

``top_route_2`` is the same flow with the early port registers delayed at the tree
(``port_clock.tcl``). It reached setup +18.4 ps and hold -16.0 ps in the final
report, and a partial sign-off (slack, clocks, electrical) gave port skew 59.3 ps
at SS with 139 port registers over the bar, all late ones at the west end of the
spine, a clock slew of 82 ps at TT on one dispatcher register, and nine data pins
over the slew limit. The balance therefore moves to an ECO on the routed database
(``final_eco.tcl``), which works on the extracted arrivals.

ECO on the routed top (``top_eco_1``)
--------------------------------------

``final_eco.tcl`` on ``top_route_2``, one round, 26 minutes (detailed route of the
touched nets and their neighbours 2,294 -> 160 -> 133 -> 6 -> 0 violations):

.. code-block:: text

   [INFO FLW-0983] ECO: clk mean register arrival 517.9 ps at the slow corner; port registers from -26.4 to +65.7 ps of it; 11 late groups to tap higher, 0 late registers without a tap, 11 early groups
   [INFO FLW-0985] ECO: worst hold slack -16.0 ps
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 14 nets.
   [INFO RSZ-0046] Found 272 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 207 hold buffers.
   [INFO FLW-0988] ECO: 4319 cells beside the new ones
   [INFO FLW-0986] ECO: 250 new cells, 1853 nets to route again

The final report on the new extraction gave setup +19.3 ps and hold -12.2 ps, and
the measurement of a second round put the port registers at -17.1 to +51.1 ps of the
mean (from -26.4 to +65.7). Two things fell short. The hold repair saw the rerouted
nets without parasitics and called them met (+10.2 ps), which extraction did not
confirm; and a late group fed from one level up still arrives late where the whole
west end of the tree is late, while 168 registers found no level that helps. The
second round then stopped on a clock pin without a net (``invalid command name
"NULL"`` at the late-group taps), so the flow runs one round, and the second round,
with parasitics estimated on the rerouted nets, is open work.

Full sign-off of the routed top after the ECO (``top_signoff_2``)
------------------------------------------------------------------

``signoff run signoff/ffm_top.toml --record`` on the database of ``top_eco_1`` at
commit ``9d36bbb`` (17.6 minutes at ``-j 10``), with the slice's own run at the frozen
RTL (``slice_signoff_3``, SIGNOFF PASS) under ``build/signoff/ffm_slice``:

.. code-block:: text

   fail hold/func/FF: -0.008364 ns (at least 0), scan_in[2] to u_merger.taken_result[42]$_DFF_P_/SI; 1 of 8152 endpoints miss
   fail hold/func/SS: -0.000813 ns (at least 0), in_data[439] to u_ingress.data_east[183]$_DFF_P_/D; 1 of 8152 endpoints miss
   fail port_skew/func/SS/clk: 0.048791 ns (at most 0.04715), u_ingress.data_east[22]$_DFF_P_/CLK at 0.532, mean 0.4832; 8 of 580 port registers over
   fail slew/func/TT: 61.211 ps (at most 60), u_ingress.data_west[228]$_DFF_P_/CLK; 10 of 2508 pins over
   fail slew/func/SS: 10 pins over; worst _07079_/Y 0.3532 ns (at most 0.32), _06883_/Y 0.3517 ns (at most 0.32)
   fail drop/VDD: 7.935 % (at most 2), 55.5 mV at u_slice2 (106.02, 52.324)
   fail drop/VSS: 11.023 % (at most 2), 77.2 mV at u_slice2 (106.02, 51.46)
   fail macros: 32 of 3168 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   fail rule/M4.W.3: 7284 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN ffm_top (not signed off): 22 passed; open: equiv, rtl, ir, drc, slack, clocks, electrical

Setup +10.2 ps at SS; power 368.3 mW on the workload (the macros' share is from
typical-only views, an estimate). Against ``top_signoff_1`` the ECO brought port
skew from 51.0 ps (38 registers over at FF) to 48.8 ps (8 at SS), the gate-level runs
pass, and the feed points now all lie on the grid. Clock slew rose from 61.5 ps on
2 pins to 61.2 ps on 10, at the registers behind the ECO's tap buffers.
``scripts/check_bank_pin_markers.py`` puts all 9,430 M4.W.3 markers of this run on
the slices' bank pins.

The static drop is the largest miss. The slices take their current from the top's
M7 straps (0.544 um every 10.8 um) through the vias onto their seven M6 pin straps a
rail, fed from M8 every 40 um; the worst point is at the middle of a south slice.
The next floorplan change is more metal and vias over the slices.
