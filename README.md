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

![Routed top (top_eco_9, made by scripts/layout_picture.py): four slices (R0, MY, MX, R180) around the spine, landing-buffer macros at its ends, top logic between them](doc/images/ffm_top_routed.png)

**Not signed off.** Both slices read SIGNOFF PASS (`ffm_slice`, `ffm_slice_eco1`). Both tops
read SIGNOFF OPEN (`ffm_top`, `ffm_top_eco2`), because DRC fails on one rule of its deck,
M4.W.3, which is a fault of the command (a `tool:` row, below), and every other check
passes. Every own check passes but the top's register-tree spread, 38.6 ps against 30 ps
in revision A and 38.5 ps in revision B, which four attempts did not close. Both open items stand in
`signoff/pending`.

The figures come from a rebuild of both levels of both revisions at four threads
(`runs/reset_scan_rebuild.rst`). It followed two changes to the top: `in_ready` and
`out_valid` now close at the fourth `clk` edge of a core reset (`326b1e3`), and
`scan_en` is timed in shift against both clocks (`b6279cf`, `5f8793f`). The top's
final stage was then built again, with the routed-database ECO stage balancing every
register group of `clk` (`1f91768`, `runs/top_register_tree.rst`). Revision A's top
was built and signed at commit `1f91768` (top_eco_9, top_signoff_8), and the revision B
top (ECO 2 on it, eco2_8) at the same commit (eco2_signoff_4). The stage's script has
since lost only a procedure that nothing called (`dccc07e`). The slices, whose inputs
did not change, were rebuilt and signed at `1a94e3f` and `67f170b` (slice_signoff_7,
eco1_signoff_5) with the figures of release_run_3. Each stage ran with the committed
make targets in the build tree, not as one `make signoff` from a clean clone. Release 1.0 (tag `v1.0`,
commit `15fdbfb`, figures of release_run_3 at `d0f9efd`) predates these changes.

The RTL was frozen at commit `7d5c243`. After it, an RTL change needs a reason from a report,
a review finding or a failing test. Since then the top's RTL chains `scan_in[7:0]`
through the four slices, because the equivalence check and the RTL comparison found
the slices' scan inputs tied low in the RTL but driven by the chains in the netlist,
and its port registers clear one edge ahead of a core reset, because the bench's
reset check, once brought to the fourth edge, failed on them.

## Targets and measured results

Revision A is the base design and revision B carries the two ECOs (section Revision B).
Figures come from the rebuild (slice_signoff_7, eco1_signoff_5, top_signoff_8,
eco2_signoff_4, the own checks of checks_8 and checks_b_7) unless another run is named (`runs/runs.csv`, records in
`runs/*.rst`, sign-off figures in `runs/signoff.csv`). Timing is with extracted
parasitics, 5 % OCV and the specification's uncertainty, at SS 0.63 V 100 C (setup) and
FF (hold) unless named. Paths through the SRAMs rest on their typical-only views (10 %
derate) and are estimates, as are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS `ffm_slice` (29 checks) | PASS `ffm_slice_eco1` (30 checks) |
| sign-off, top | SIGNOFF PASS | OPEN `ffm_top`: 28 pass, DRC open (M4.W.3 tool row) | OPEN `ffm_top_eco2`: 29 pass, DRC open (M4.W.3 tool row) |
| core clock, slice | 0.943 ns, no negative slack, both modes, every corner | setup +43.7 ps, hold +5.2 ps, shift setup +5.7 ns | setup +42.3 ps, hold +3.3 ps |
| core clock, top | as above | setup +6.3 ps, hold +8.7 ps | setup +6.2 ps, hold +6.2 ps |
| flat timing across the levels (own check) | no negative slack, both modes | func setup +6.3 ps, hold +8.1 ps; shift `scan_en` setup +3.03 ns, hold +8.4 ps (into the slices +44.0 ps) | func setup +6.2 ps, hold +2.6 ps; shift `scan_en` setup +3.02 ns, hold +8.4 ps (into the slices +42.2 ps) |
| port-register skew, mode `func` | within 47.15 ps of the mean arrival | slice 31.2 ps, top 19.4 ps | slice 32.2 ps, top 19.3 ps |
| clock-pin slew at TT | 60 ps | slice 27.1 ps, top 30.4 ps | slice 36.1 ps, top 30.4 ps |
| top register tree (own target) | within 30 ps at SS | missed: 38.6 ps over 2,348 registers | missed: 38.5 ps over 2,349 registers |
| data slew | 320 ps | met at both levels | met at both levels |
| static IR drop | slice 1.0 %, top 2.0 % | slice 0.46 %, top 0.79 % (VSS) | slice 0.46 %, top 0.79 % (VSS) |
| power on the workload at TT | no limit | slice 80.1 mW, unit 367.8 mW | slice 80.2 mW, unit 368.1 mW |
| throughput, unit | 1.0 cycle per beat at most | 1.000000 (100 requests x 64 candidates) | 1.000000 |
| throughput, slice | 31 cycles per candidate at most | 28.878 (15th to 64th result) | 28.878 |
| short requests, unit | the bounds of *Ruapehu-FFM interface*, section Flow control | 20.0, 37.5, 38.5, 43.5, 46.5, 61.5 and 77.0 cycles a request for 0, 1, 2, 3, 4, 6 and 8 candidates | the same (bench run of the revision B sources) |
| slice size | about 22,000 cells, at most 44,000 | 22,948 at synthesis, LANES = 4 | 23,168 at synthesis |
| top size | about 12,000 cells, at most 24,000 | 8,355 at synthesis, 13,733 standard cells routed | 8,369 at synthesis, 13,742 routed |
| ECO cells | at most 1 % of the level's cells added or moved | | slice 216 of 228, top 60 of 82 |
| outlines | slice 2:1 at 46 % | slice 201.96 x 100.98 um (20,394 um2), placed at 46.15 %; top 423.92 x 263.96 um (111,898 um2) | unchanged |
| M6 reserved in the slice | a third of the tracks | 33.5 % in six bands between strap pairs | unchanged |
| channels between slices | at most 12 um | 9.96 um | unchanged |
| SLVT share | at most 35 % | slice 21.8 %, top 3.2 % | slice 21.8 %, top 3.2 % |
| scan | full scan, slice 8 chains, top 9 | slice 8 x 430-431 flops; top 9 chains, chains 0-7 through all four slices and the longest of 2,018 flops, chain 8 of 160 | slice 8 x 432-433; top 9 chains, the longest of 2,026 flops, chain 8 of 160 |
| coverage | 90 % lines and branches | 100 % and 100 % at both levels | 100 % and 100 % at both levels |
| mutants | 26 of 30 and 14 of 20 | slice 30/30 and 18/20, top 27/30 and 20/20 | slice 30/30 and 18/20, top 27/30 and 20/20 |

The scan, SLVT, flat-timing and register-tree rows are the own checks (`make checks`,
`make signoff-checks-b`), run on the final databases and the signoff command's
extractions. Utilization (46.15 % placed, 48.4 % routed with the tree and repair
buffers), channels, outline and reserved tracks were measured on revision A. The
revision B sign-off holds ports, pins, outline, placement and the clock tree to the
base, and the own check `make check-grid-frozen-slice check-grid-frozen-top` compares
every supply wire, via and pin shape of both ECO databases with the base (part of
`make signoff-checks-b`).

The signoff command's DRC runs the kit's deck on a sample of windows (47 of the slice's
231, 233 of the top's 1,161), and its LVS traces the GDS's metal and vias to the cells'
pins without extracting devices, since the kit has no LVS deck. At the top the slices
are traced to their pins and not inside. Other draws of windows and mutants on the
release 1.0 databases (review_drc_1, review_drc_2, review_mutants_1 to 3,
`runs/review_draws.rst`) found no DRC marker beyond the M4.W.3 tool row, in about 98 of
the slice's 231 windows and 560 of the top's 1,161, and one gap in the benches, which is
now closed. They were not repeated on the rebuilt top.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and its
generated cases, the full-size RTL of both levels (frozen), both self-checking
benches with coverage and mutants, constraints by mode (`func`, `shift`, with
`scan_en` timed in shift against both clocks), synthesis,
scan insertion, stitching and reordering by clock leaf, floorplans, power grids
(the top's M7 grid over the slices brought its drop from 11.0 % in top_signoff_2 to
0.79 %), placement, clock trees and routing to GDS at both levels, both ECOs on the frozen
databases, the own checks in the table, and the hand-off views of both revisions
(`make handoff`, handoff_A_3 and handoff_B_3). CI (`.ci/run`) builds revision B's
sources from the patches and runs the function checks of all four configurations.

Open, each a row in `signoff/pending`:

- The top's register tree spreads 38.6 ps at SS against the 30 ps target (own check,
  checks_8), after four attempts: 106 ps (top_cts_4), 66.8 ps (clock_tree_1), 62.8 ps
  (top_signoff_5) and 38.6 ps with the ECO stage balancing every register group on the
  routed tree (top_eco_9). Revision B reads 38.5 ps. The tree stage balances on
  placement estimates, and the ECO stage's edits on the routed tree land up to 15 ps
  from their prediction, because a resized or added buffer is placed and routed
  again. The control receiver's two registers stay at the early end and the west
  landing buffer's and west ingress registers at the late end
  (`runs/top_register_tree.rst`). Port-register skew, hold and setup pass at every corner.
- The top's DRC reads the slices' banks without their LEF pins, so the slice grid's
  pads on them break M4.W.3 (a `tool:` row at `ffm_top` and `ffm_top_eco2`). Every
  marker lies on a bank pin (`make check-bank-pin-markers`, and in
  `make signoff-checks-b` for revision B), and the slice's own run of the same GDS
  passes.

Weaknesses that pass their checks:

- The top's setup margin is thin: +6.3 ps at SS (revision B +6.2 ps), from `out_ready`
  (0.47 ns input delay) through two hold buffers into the skid buffer's result
  registers. Their clock group came 22 ps after the mean before the ECO stage's
  balance, which gave this path its margin, and now arrives with the mean.
- Hold margin in revision B's slice is thin: +3.3 ps in its sign-off, on scan inputs of
  registers that ECO 1 added. Revision B's flat timing reads +2.6 ps of hold.
- Each level cuts its own chains within one flop, but a top chain passes four slice
  chains of 430 or 431 flops, so the top's chains 0 to 7 differ by up to five flops.
  The longest, 2,018 flops, sets the shift time, about 0.1 % over an even split.
- The rebuilt top holds 1,949 hold buffers from the tree stage, 294 from global
  route and 42 from its ECO stage (top_eco_9), against 4,847 and 957 before the tree was
  redesigned (top_cts_4, top_route_1). The counts by class for the earlier tree are in
  `runs/top_clock_regions.rst`.

The bench misses these mutants of the default draw, each for the reason given:

- The order FIFO's write-pointer wrap bit stuck at 0 (top). Only the bypass for a push
  into an empty FIFO reads it, and the entry that the head then takes instead was
  written 64 candidates earlier. Candidates go to the slices in strict rotation, so
  that entry names the same slice.
- The merger's skid-room term with `!skid_empty` stuck at 1 (top). The merger then
  waits a cycle longer before it takes a result while another is on its way into an
  empty skid buffer. Results come a cycle later, with the same values and order, and
  the specification leaves their latency free.
- The handshake copy's load enable inverted (top). The copy then follows the live
  value in every cycle but one, so a capture takes a newer value. Zero-delay
  simulation cannot show the torn capture that this would allow in silicon.
- A lane's product valid flag without reset (slice). The stages before it clear it
  during any reset of two cycles or more.

Control mutant 100 of the top (`beat_valid` stuck at 1 where the slot manager loads
`group_slot_q`) is equivalent, since that register is read only after the next valid
first beat loads it again (proved in top_signoff_8, and in eco2_signoff_4, `runs/eco2_top.rst`). A draw with another seed
(review_mutants_1) found a mutant that the top's bench missed, a request slot whose
candidate count wraps when a candidate joins in the cycle another leaves. Each case
began with a core reset, which freed the slot again. The stall test now sends three
short requests after each phase and case, which need every request slot back, and
catches it (review_mutants_2). The slice's bench never made that cycle at all, and its
random test now does (slice_signoff_6). That draw's other survivors are equivalent, for
the reasons in the record.

## Revision B

Revision B carries two functional ECOs on the frozen revision A databases, specified
in *Ruapehu-FFM interface*, section Revision B: ECO 1 (tag bit 4 of a request field
marks it absent, slice) and ECO 2 (one candidate slot per slice held for a new
request's first candidate, top). `make eco1` and `make eco2` apply the patches in
`eco/` to a copy of the sources, resynthesize, copy the changed cones into the routed
base, place them beside their logic with every other cell locked, route the touched
nets, repair hold and slew on extracted parasitics and write fill and GDS again.
Each has its own sign-off configuration (`signoff/ffm_slice_eco1.toml`,
`signoff/ffm_top_eco2.toml`) with a `[frozen]` table whose start is the base database.

| revision B item | bound | measured | run |
|---|---|---|---|
| ECO 1 cells | at most 1 % of the first synthesis, 22,838 cells (228), added or moved | 216 added (195 of the patch with 17 registers, 21 repair cells), none moved | eco1_6 |
| ECO 2 cells | at most 1 % of the first synthesis, 8,239 cells (82), added or moved | 60 added (59 of the patch with 1 register, 1 hold buffer), 51 gates removed, none moved | eco2_8, eco2_signoff_4 |
| equivalence, ECO database to the patched netlist | each ECO proven equivalent to its changed RTL | proved with `scan_en` at 0: slice 3,460 registers, 59 outputs and 688 macro inputs; top 2,509 registers, 100 outputs and 3,168 macro inputs | eco1_signoff_5, eco2_signoff_4 |
| equivalence, patched netlist to the patched RTL | as above | proved with `scan_en` at 0, the slice but for 20 of 3,563 register next states (lane operand selects), which matched in 64 random runs of 20,000 cycles; the top in full | eco1_signoff_5, eco2_signoff_4 |
| frozen items | ports, pins, outline, placement, clock tree, grid | unchanged at both levels but the named ECO cells (0 changes in every item); grid by the own check | eco1_signoff_5, eco2_signoff_4, checks_b_7 |

Records: `runs/eco1_slice.rst`, `runs/eco2_top.rst`.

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
| `make signoff` | both levels of both revisions from a clean checkout to GDS, `signoff run` at each, then the own checks on the final databases. Each level's signoff run overlaps the next build. It takes about five hours at four threads. |
| `make handoff REVISION=A` (or `B`) | hand-off views of each level: GDS, LEF, Liberty and SPEF at each corner, netlist, stand-alone SDC for each mode |
| `make checks` | the own checks: four-state reset check, lane bench, model tests, scan shift, flat timing in both modes, register-tree spread, SLVT, utilization, channels |
| `make signoff-checks-b` | the own checks of revision B: scan shift, flat timing in both modes, register-tree spread, SLVT, the bank-pin markers of its top's DRC, and each ECO database's supply grid against its base |
| `make ci` | what CI runs (`.ci/run`, which runs the steps in three lanes with a log each): function checks of both levels in both revisions (the revision B sources made from `eco/`, failing on a hunk that needs an offset), the slice through placement with its floorplan check, and `signoff --early` at both levels |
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
