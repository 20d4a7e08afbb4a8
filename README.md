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

![Routed top (top_eco_5, made by scripts/layout_picture.py): four slices (R0, MY, MX, R180) around the spine, landing-buffer macros at its ends, top logic between them](doc/images/ffm_top_routed.png)

**Status: not signed off.** `make signoff` ran end to end from a clean clone of commit
`3bd2f24` (release_run_2, 4 h 26 min at four threads) and rebuilt the slice and the top
byte-identical to the build tree. Revision A: the slice reads SIGNOFF PASS (29 checks)
and the top SIGNOFF OPEN with 29 checks passed, setup +31.7 ps SS, hold +8.3 ps FF,
port-register skew 20.6 ps, clock-pin slew 46.4 ps TT, IR 0.80 %; its only open row is
the `tool:` DRC row M4.W.3. Revision B: ECO 1 reads SIGNOFF PASS (30 checks). ECO 2
stopped in that run on a pin without an access point (DRT-1231); with the fix of commit
`78b59ef` `make eco2` built revision B's top (eco2_6), and its full signoff run
(eco2_signoff_1) passed 29 checks with DRC open only on the same M4.W.3 tool row as the
base top. Flat timing now takes the port budgets' reference registers from the top's own
session (`runs/flat_timing_reference.rst`): +31.7 ps in revision A, +31.6 ps in revision B.
A clean `make signoff` of both revisions (release_run_3) is under way; release 1.0 is open.
What is open stands in `signoff/pending`.

RTL freeze: commit `7d5c243`. After it, an RTL change needs a reason from a report,
a review finding or a failing test. Since then the top's RTL chains `scan_in[7:0]`
through the four slices, because the equivalence check and the RTL comparison found
the slices' scan inputs tied low in the RTL but driven by the chains in the netlist.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` (records in `runs/*.rst`,
sign-off figures in `runs/signoff.csv`): both levels from the clean `make signoff` of commit
`3bd2f24` (release_run_2), whose databases are byte-identical to those of
slice_signoff_5 and top_signoff_5. Timing is with
extracted parasitics, 5 % OCV and the specification's uncertainty, at SS 0.63 V 100 C
(setup) and FF (hold) unless named. Paths through the landing-buffer macros rest on
their typical-only view (10 % derate) and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 0.943 ns, no negative slack, both modes, every corner | setup +43.7 ps SS, hold +5.2 ps FF, shift setup +5.7 ns | release_run_2 |
| core clock, top | as above | setup +31.7 ps SS, hold +8.3 ps FF | release_run_2 |
| port-register skew | within 47.15 ps of the mean arrival | slice 35.5 ps, top 20.6 ps | release_run_2 |
| clock-pin slew at TT | 60 ps | slice 27.1 ps, top 46.4 ps | release_run_2 |
| top register tree | within 30 ps at SS (own target) | missed: 62.8 ps over 2,348 registers after three attempts (106, 66.8, 62.8 ps) | `make check-clock-tree` (release_run_2) |
| data slew | 320 ps | met at both levels | release_run_2 |
| static IR drop | slice 1.0 %, top 2.0 % | slice 0.46 %, top 0.80 % worst rail (11.0 % in top_signoff_2) | release_run_2 |
| flat timing across the levels | no negative slack | setup +31.7 ps SS, hold +8.1 ps FF (+2.3 ps setup in release_run_2, before the port reference change) | `make check-flat-timing` (checks_b_4 record) |
| power | no limit | slice 80.1 mW on its workload; unit 369.1 mW with four slices (estimate: the macros have typical-only views) | release_run_2 |
| throughput, unit | 1.0 cycle per beat at most | 1.000000 (100 requests x 64 candidates, in_ready never fell) | top bench, +test=workload |
| throughput, slice | 31 cycles per candidate at most | 28.878 (15th to 64th result; 31 in steady state) | slice bench, +test=workload |
| slice size | about 22,000 cells, at most 44,000 | 22,948 at synthesis, LANES = 4 | release_run_2 |
| top size | about 12,000 cells, at most 24,000 | 8,239 after synthesis; 13,939 placed standard cells routed | release_run_2 |
| outlines | slice 2:1 at 46 % | slice die 201.96 x 100.98 um (20,394 um2), placed at 46.15 %; top die 423.92 x 263.96 um (111,898 um2) | `make check-utilization` |
| M6 reserved in the slice | a third of the tracks | 33.5 % in six bands between strap pairs | `make slice-check` |
| channels between slices | at most 12 um | 9.96 um | `make check-channels` |
| SLVT share | at most 35 % | slice 21.8 %, top 3.7 % (routed) | `make check-slvt-slice check-slvt-top` (release_run_2) |
| scan | full scan, slice 8 chains, top 9 | shift simulation passes through every chain of the routed netlists: slice 8 x 430-431 flops, top chains 0-7 of 2,013 to 2,018 flops through all four slices, chain 8 of 160 hclk flops | `make check-scan-slice check-scan-top` |
| coverage | 90 % lines and branches | 100 % and 100 % at both levels | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | slice 30/30 and 18/20, top 27/30 and 20/20 | release_run_2 |
| ECO 1 bound | at most 1 % of 22,838 cells added or moved (228) | 216 added, none moved | eco1_signoff_3 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and its
generated cases, the full-size RTL of both levels (frozen), both self-checking
benches with coverage and mutants, constraints by mode (`func`, `shift`), synthesis,
scan insertion, stitching and reordering by clock leaf, floorplans, power grids
(the top's M7 grid over the slices brought its drop from 11.0 % to 0.79 %),
placement, clock trees and routing to GDS at both levels, and the own checks in the
table. `make signoff` ran end to end from a clean checkout at commit `3bd2f24`
(release_run_2, `runs/release_run_2.rst`) and rebuilt both levels byte-identical to
the build tree.

Open, each a row in `signoff/pending` unless named otherwise:

- The top's register tree spreads 62.8 ps at SS against the 30 ps target (own check),
  after three attempts; port-register skew, hold and setup pass at every corner.
- The top's DRC reads the slices' banks without their LEF pins, so the slice grid's
  pads on them break M4.W.3 (a `tool:` row; every marker lies on a bank pin:
  `make check-bank-pin-markers`; the slice's own run of the same GDS passes).
- Revision B: its top (eco2_signoff_1) has the same M4.W.3 tool row as the base top.
  `make handoff REVISION=B` passed every read-back check (handoff_B_1), and the own
  checks of revision B (checks_b_4) pass but the register-tree spread (62.8 ps, as in A).
  A clean `make signoff` of both revisions and release 1.0 are open.
  `make handoff REVISION=A` passed every read-back check (handoff_A_1).
- Hold buffers of the top: 2,140 after the tree and 284 at global route (4,847 and
  about 5,200 in all before), 64 % of them on the ingress data inputs; by class in
  `runs/top_clock_regions.rst`.

The mutants that survive change nothing that the specification lets a port show:
the order FIFO's pointer wrap bit and the merger's skid-room term (candidates go
to slices strictly in rotation), the handshake copy's load enable (zero-delay
simulation cannot show a torn capture), and a lane's product valid flag without
reset (the stages before it clear it during any reset of two cycles or more).

## Revision B

Revision B carries two functional ECOs on the frozen revision A databases, specified
in *Ruapehu-FFM interface*, section Revision B: ECO 1 (tag bit 4 of a request field
marks it absent, slice) and ECO 2 (one candidate slot per slice held for a new
request's first candidate, top). `make eco1` and `make eco2` apply the patches in
`eco/` to a copy of the sources, resynthesize, copy the changed cones into the routed
base, place them beside their logic with every other cell locked, route the touched
nets, repair hold and slew on extracted parasitics and write fill and GDS again.
Each has its own sign-off configuration (`signoff/ffm_slice_eco1.toml`,
`signoff/ffm_top_eco2.toml`).

| revision B item | bound | measured | run |
|---|---|---|---|
| ECO 1, slice | SIGNOFF PASS | SIGNOFF PASS ffm_slice_eco1 (eco1_signoff_3, on eco1_5), 29 checks: setup +42.3 ps SS, hold +3.3 ps FF, port skew 38.2 ps, clock slew 36.1 ps, IR 0.46 %, 80.2 mW; equivalence to the resynthesized RTL proved; ports, pins, outline, placement and clock tree unchanged; mutants 30/30 and 20/20 on the revision B bench | eco1_signoff_3 |
| ECO 1 cells | at most 1 % of 22,838 (228) added or moved | 216 added (195 of the patch with 17 registers, 21 repair cells), none moved | eco1_signoff_3 |
| ECO 1 scan | chains within one flop | 8 chains of 432 and 433 flops, shift simulation PASS | `make signoff-checks-b` (scan only) |
| ECO 2, top | SIGNOFF PASS, at most 82 cells | 56 added (1 register), 44 gates removed; 29 checks pass, DRC open only on the M4.W.3 tool row (`ffm_top_eco2` row in `signoff/pending`): setup +31.6 ps SS, hold +8.3 ps FF, port skew 20.6 ps, clock slew 46.4 ps, IR 0.80 %, mutants 27/30 and 19/20 | eco2_signoff_1 |

## Building

The project needs the installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`,
platform asap7), OpenROAD, Yosys with its built-in slang front end, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make slice`, `make slice-place`, `make slice-cts`, ... | the slice's flow and its views (LEF, Liberty a corner per session, GDS, netlist, SPEF, SDC) under `build/ffm_slice` |
| `make top`, `make top-place`, `make top-cts`, ... | the top's flow on the slice's views under `build/ffm_top`, with the ECO on the routed database in its final stage |
| `make eco1`, `make eco2` | revision B: ECO 1 on the routed slice, ECO 2 on the routed top with the ECO 1 slice, under `build/eco` |
| `make signoff` | both levels of both revisions from a clean checkout to GDS, `signoff run` at each, then the own checks on the final databases; each level's signoff run overlaps the next build; about five hours at four threads |
| `make handoff REVISION=A` (or `B`) | hand-off views of each level: GDS, LEF, Liberty and SPEF at each corner, netlist, stand-alone SDC for each mode |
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
