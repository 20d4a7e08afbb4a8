# Ruapehu-FFM

Ruapehu-FFM is the field-aware factorization interaction unit of an ad-ranking
inference accelerator. It takes one 512-bit beat per cycle (one feature's fifteen
INT8 vectors and a tag), lands the beats in a 128-beat buffer, scores every ad
candidate over its 120 field pairs in four hardened slices, and returns INT32
scores in arrival order on a 64-bit stream. Registers sit behind AHB-Lite on a
500 MHz fabric clock. The kit is ASAP7 and the flow is OpenROAD-flow-scripts with
our own Tcl hooks. The design has two levels: `ffm_slice` (sixteen 256x32 banks
and four lanes, hardened and placed four times) and `ffm_top` (landing buffer of
four 64x256 macros, dispatcher, merger, registers and clock crossings).

![Placed slice: sixteen banks along the north edge, logic band below, pins at the east end of the south edge](doc/images/ffm_slice_placed.png)

The placed top (`doc/images/ffm_top_placed.png`) has the four slices around a spine that holds the landing-buffer halves at its ends and the top logic at its centre.

**Status: the slice reads SIGNOFF PASS; the unit is not signed off.** Both levels are placed on their designed floorplans,
and both benches, coverage and mutants pass. The slice is routed to GDS, and its
full `signoff run` passes every design check: slack in both modes at every corner
(setup +34.6 ps at SS, hold +6.8 ps at FF), clocks, electrical, IR drop 0.46 %,
DRC deck, LVS and routing. The top's tree, routing and sign-off are still open.

## Targets and measured results

Figures come from commit `a06231f` and the runs named in `runs/runs.csv`. Timing figures are at SS 0.63 V 100 C with 5 % OCV and
the specification's uncertainty, with ideal clocks before the tree.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 0.943 ns (1.06 GHz) | slice placed WNS 0.000 ns, TNS 0; top placed, its own paths +0.085 ns (paths at slice pins wait for the slice's clock-tree views) | slice_place_1, top_place_2 |
| slice clock tree | sign-off clocks bar: port registers within 47 ps of the mean | own tree: setup +0.017 ns at SS, hold +0.015 ns, port registers within 27 ps (SS) and 19 ps (FF) of the mean, placement parasitics; global route: setup +0.001 ns, hold +0.012 ns, no overflow | slice_cts_3, slice_grt_1 |
| slice sign-off timing | no negative slack, both modes, every corner | setup +0.035 ns at SS, hold +0.007 ns at FF, shift setup +5.7 ns; port-register skew 35 ps (bar 47), clock slew 27.7 ps (bar 60) | slice_signoff_1 |
| slice IR drop | 1.0 % | 0.46 % (80.2 mW on the workload) | slice_signoff_1 |
| flat hold across levels | no negative slack | placed netlists -0.017 ns before hold repair; not yet run on SPEF | flat_place_1 |
| throughput, unit | 1.0 cycle per beat at most | 1.000000 (100 requests x 64 candidates, in_ready never fell) | top bench, +test=workload |
| throughput, slice | 31 cycles per candidate at most | 28.878 (15th to 64th result; 31 in steady state) | slice bench, +test=workload |
| slice size | about 22,000 cells, at most 44,000 | 22,838 at the first synthesis, LANES = 4 | slice_synth_1 |
| top size | about 12,000 cells, at most 24,000 | 8,228 after synthesis, 11,811 placed | top_place_2 |
| slice floorplan | 2:1 at 46 % | 201.96 x 100.98 um, 45.84 % | `make check-utilization` |
| M6 reserved in the slice | a third of the tracks | 33.5 % in six bands between strap pairs | `make slice-check` |
| channels between slices | at most 12 um | 9.96 um | `make check-channels` |
| SLVT share | at most 35 % | slice 24.9 %, top 11.2 % (placed) | `make check-slvt-slice check-slvt-top` |
| scan | full scan, slice 8 chains, top 9 | every flop on a chain; shift simulation passes through all chains, top chains through all four slices | `make check-scan-slice check-scan-top` |
| static IR drop, top | 2.0 % | not measured yet | open |
| coverage | 90 % lines and branches | 100 % and 100 % at both levels | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | slice 30/30 and 18/20, top 27/30 and 20/20 | `signoff --only mutants` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and its
generated cases, the full-size RTL of both levels, both self-checking benches with
coverage and mutants, the constraints by mode (`func`, `shift`) at both levels,
synthesis, scan insertion and stitching, floorplans, power grids and placement at
both levels, and the own checks listed in the table. `signoff --early` passes on
the placed slice and on the top's synthesized netlist.

Open, each also a row in `signoff/pending`:

- Nothing at the slice: its full run at commit `cb924c8` reads SIGNOFF PASS (29
  checks passed). Its hold margin is thin (+6.8 ps at bank address pins), and the
  flat timing across the levels may read a few ps worse.
- The top's clock tree (setting each slice clock pin early by the slice's
  insertion delay of 250, 192 and 159 ps at SS, TT and FF), routing and full
  `signoff run`, the top's IR drop, and flat timing on extracted parasitics.
- The two ECOs, which follow the base sign-off.

The mutants that survive change nothing that the specification lets a port show:
the order FIFO's pointer wrap bit and the merger's skid-room term (candidates go
to slices strictly in rotation), the handshake copy's load enable (zero-delay
simulation cannot show a torn capture), and a lane's product valid flag without
reset (the stages before it clear it during any reset of two cycles or more).

## Building

The project needs the installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`,
platform asap7), OpenROAD, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make slice-place`, `make slice-cts`, ... | the slice's flow stages under `build/ffm_slice` |
| `make top-place` | the top's flow on the slice's views under `build/ffm_top`; before the slice is routed, `make slice-views-placed` and then `make top-place top-timing TOP_SLICE_VIEWS=build/ffm_slice/abstract_placed` |
| `make checks` | the own checks: four-state reset check, lane bench, model tests, scan shift, flat timing, SLVT, utilization, channels |
| `make ci` | what CI runs (`.ci/run`): function checks of both levels, the slice through placement with its floorplan check, and `signoff --early` at both levels |
| `signoff run signoff/ffm_slice.toml` | the full sign-off of a level (from the project root) |

Each stage is redone only when the content of its inputs changes. `build/` may be
a link to a cache folder; a clean checkout rebuilds everything from the committed
files. Layout pictures are made by `scripts/layout_picture.py`.

## Documents

- `doc/plan.rst`: the design plan with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, stream rules, resets and figures.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and the records of runs that decided something.
