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

**Release 1.0, not signed off.** Release 1.0 is tag `v1.0` (commit `15fdbfb`). Its
figures come from one `make signoff` from a clean checkout of commit `d0f9efd`
(release_run_3, recorded in `runs/release_run_3.rst`). That run built both levels of
both revisions to GDS and ran the signoff command and the own checks on each. Later
commits change documents, run records, own checks and the benches, and none of them
changes a database. Every level was signed again on the new benches, the tops at commit
`8c6bfe1` (top_signoff_6, eco2_signoff_2) and the slices at `cbabf6c` (slice_signoff_6,
eco1_signoff_4), with the same verdicts and recorded figures. Both slices read SIGNOFF
PASS (`ffm_slice`, `ffm_slice_eco1`). Both tops read SIGNOFF OPEN (`ffm_top`,
`ffm_top_eco2`), because DRC fails on one rule of its deck, M4.W.3, which is a fault of
the command (a `tool:` row, below). Every other check passes. Every own check that ran
passes but the top's register-tree spread, 62.8 ps against 30 ps in both revisions,
which three attempts did not close. The run record lists which own checks ran on each
revision. Both open items stand in `signoff/pending`.

**Not yet rebuilt.** Commits from `326b1e3` on change the top's RTL (`in_ready` and
`out_valid` now close at the fourth `clk` edge of a core reset) and its shift-mode
constraints (`scan_en` is timed against both clocks), so the figures below, which are
those of release_run_3 at `d0f9efd`, describe the layout before those changes. The
slice is unchanged by them. Both tops must be built and signed again.

The RTL was frozen at commit `7d5c243`. After it, an RTL change needs a reason from a report,
a review finding or a failing test. Since then the top's RTL chains `scan_in[7:0]`
through the four slices, because the equivalence check and the RTL comparison found
the slices' scan inputs tied low in the RTL but driven by the chains in the netlist.

## Targets and measured results

Revision A is the base design and revision B carries the two ECOs (section Revision B).
Figures come from release_run_3 unless another run is named (`runs/runs.csv`, records in
`runs/*.rst`, sign-off figures in `runs/signoff.csv`). Timing is with extracted
parasitics, 5 % OCV and the specification's uncertainty, at SS 0.63 V 100 C (setup) and
FF (hold) unless named. Paths through the SRAMs rest on their typical-only views (10 %
derate) and are estimates, as are power and IR drop.

| target | specification | revision A | revision B |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS `ffm_slice` (29 checks) | PASS `ffm_slice_eco1` (30 checks) |
| sign-off, top | SIGNOFF PASS | OPEN `ffm_top`: 29 pass, DRC open (M4.W.3 tool row) | OPEN `ffm_top_eco2`: 30 pass, DRC open (M4.W.3 tool row) |
| core clock, slice | 0.943 ns, no negative slack, both modes, every corner | setup +43.7 ps, hold +5.2 ps, shift setup +5.7 ns | setup +42.3 ps, hold +3.3 ps |
| core clock, top | as above | setup +31.7 ps, hold +8.3 ps | setup +31.6 ps, hold +8.3 ps |
| flat timing across the levels (own check) | no negative slack | setup +31.7 ps, hold +8.1 ps | setup +31.6 ps, hold +1.8 ps |
| port-register skew, mode `func` | within 47.15 ps of the mean arrival | slice 31.2 ps, top 20.6 ps | slice 32.2 ps, top 20.6 ps |
| clock-pin slew at TT | 60 ps | slice 27.1 ps, top 46.4 ps | slice 36.1 ps, top 46.4 ps |
| top register tree (own target) | within 30 ps at SS | missed: 62.8 ps over 2,348 registers | missed: 62.8 ps over 2,349 registers |
| data slew | 320 ps | met at both levels | met at both levels |
| static IR drop | slice 1.0 %, top 2.0 % | slice 0.46 %, top 0.80 % (VSS) | slice 0.46 %, top 0.80 % (VSS) |
| power on the workload at TT | no limit | slice 80.1 mW, unit 369.1 mW | slice 80.2 mW, unit 369.4 mW |
| throughput, unit | 1.0 cycle per beat at most | 1.000000 (100 requests x 64 candidates) | 1.000000 |
| throughput, slice | 31 cycles per candidate at most | 28.878 (15th to 64th result) | 28.878 |
| slice size | about 22,000 cells, at most 44,000 | 22,948 at synthesis, LANES = 4 | 23,168 at synthesis |
| top size | about 12,000 cells, at most 24,000 | 8,239 at synthesis, 13,939 standard cells routed | 8,272 at synthesis, 13,951 routed |
| ECO cells | at most 1 % of the level's cells added or moved | | slice 216 of 228, top 56 of 82 |
| outlines | slice 2:1 at 46 % | slice 201.96 x 100.98 um (20,394 um2), placed at 46.15 %; top 423.92 x 263.96 um (111,898 um2) | unchanged |
| M6 reserved in the slice | a third of the tracks | 33.5 % in six bands between strap pairs | unchanged |
| channels between slices | at most 12 um | 9.96 um | unchanged |
| SLVT share | at most 35 % | slice 21.8 %, top 3.7 % | slice 21.8 %, top 3.7 % |
| scan | full scan, slice 8 chains, top 9 | slice 8 x 430-431 flops; top chains 0-7 of 2,013 to 2,018 flops through all four slices, chain 8 of 160 | slice 8 x 432-433; top chains 0-7 of 2,021 to 2,026, chain 8 of 160 |
| coverage | 90 % lines and branches | 100 % and 100 % at both levels | 100 % and 100 % at both levels |
| mutants | 26 of 30 and 14 of 20 | slice 30/30 and 18/20, top 27/30 and 20/20 | slice 30/30 and 18/20 (eco1_signoff_4), top 27/30 and 19/20 |

The scan, SLVT, flat-timing and register-tree rows are the own checks (`make checks`,
`make signoff-checks-b`), run on the final databases and the signoff command's
extractions. Utilization (46.15 % placed, 48.4 % routed with the tree and repair
buffers), channels, outline and reserved tracks were measured on revision A. The
revision B sign-off holds ports, pins, outline, placement and the clock tree to the
base, and the own check `make check-grid-frozen-slice check-grid-frozen-top` finds every
supply wire, via and pin shape of both ECO databases as in the base (run grid_frozen_1).

The signoff command's DRC runs the kit's deck on a sample of windows (47 of the slice's
231, 233 of the top's 1,161), and its LVS traces the GDS's metal and vias to the cells'
pins without extracting devices, since the kit has no LVS deck. At the top the slices
are traced to their pins and not inside. Other draws of windows and mutants
(review_drc_1, review_drc_2, review_mutants_1, `runs/review_draws.rst`) found no DRC marker beyond the
M4.W.3 tool row, in about 98 of the slice's 231 windows and 560 of the top's 1,161, and
one gap in the benches, which is now closed. Four further mutant draws on the new
benches found no other (review_mutants_3).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and its
generated cases, the full-size RTL of both levels (frozen), both self-checking
benches with coverage and mutants, constraints by mode (`func`, `shift`), synthesis,
scan insertion, stitching and reordering by clock leaf, floorplans, power grids
(the top's M7 grid over the slices brought its drop from 11.0 % in top_signoff_2 to
0.80 %), placement, clock trees and routing to GDS at both levels, both ECOs on the frozen
databases with their sign-off, the hand-off views of both revisions (`make handoff`,
runs handoff_A_1 and handoff_B_1), and the own checks in the table.

Open, each a row in `signoff/pending`:

- The top's register tree spreads 62.8 ps at SS against the 30 ps target (own check),
  in both revisions, after three attempts. They gave 106 ps (top_cts_4), 66.8 ps
  (clock_tree_1) and 62.8 ps (top_signoff_5). The ingress groups are clocked 12 ps
  early on purpose (clock_tree_1). The registers at the late end are those of the
  east landing buffer and the dispatcher's east bus, whose clock gates sit 100 um or
  more away. Port-register skew, hold and setup pass at every corner.
- The top's DRC reads the slices' banks without their LEF pins, so the slice grid's
  pads on them break M4.W.3 (a `tool:` row at `ffm_top` and `ffm_top_eco2`). Every
  marker lies on a bank pin (`make check-bank-pin-markers`, and in
  `make signoff-checks-b` for revision B), and the slice's own run of the same GDS
  passes.

Weaknesses that pass their checks:

- Hold margin in revision B's slices is thin: +3.3 ps in the slice's sign-off and
  +1.8 ps in flat timing, on scan inputs of registers that ECO 1 added.
- The top's chains 0 to 7 hold 2,013 to 2,018 flops (2,021 to 2,026 in revision B).
  Each level cuts its own chains within one flop, but a top chain passes four slice
  chains of 430 or 431 flops, so the whole chains differ by up to five. The longest
  sets the shift time, about 0.1 % over an even split.
- The top holds 2,140 hold buffers from the tree stage and 284 from global route
  (top_cts_8), against 4,847 and 957 before the tree was redesigned (top_cts_4,
  top_route_1). Of the 2,140, 64 % delay the ingress data inputs. The counts by class
  are in `runs/top_clock_regions.rst`.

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

On the revision B bench of the top, control mutant 100 (`beat_valid` stuck at 1 where the
slot manager loads `group_slot_q`) survives: the base run proved it equivalent, since
that register is read only after the next valid first beat loads it again, but the
revision B run did not decide it (`runs/eco2_top.rst`). A draw with another seed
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
| ECO 1 cells | at most 1 % of the first synthesis, 22,838 cells (228), added or moved | 216 added (195 of the patch with 17 registers, 21 repair cells), none moved | eco1_5 |
| ECO 2 cells | at most 1 % of the first synthesis, 8,239 cells (82), added or moved | 56 added (1 register), 44 gates removed, none moved, no repair cell | eco2_6 |
| equivalence, ECO database to the patched netlist | each ECO proven equivalent to its changed RTL | proved with `scan_en` at 0: slice 3,460 registers, 59 outputs and 688 macro inputs; top 2,509 registers, 100 outputs and 3,168 macro inputs | release_run_3 |
| equivalence, patched netlist to the patched RTL | as above | proved with `scan_en` at 0, the top in full, the slice but for 20 of 11,390 compare points (lane operand selects), which matched in 64 random runs of 20,000 cycles | release_run_3 |
| frozen items | ports, pins, outline, placement, clock tree, grid | unchanged at both levels but the named ECO cells; grid by the own check | release_run_3, grid_frozen_1 |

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
| `make checks` | the own checks: four-state reset check, lane bench, model tests, scan shift, flat timing, register-tree spread, SLVT, utilization, channels |
| `make signoff-checks-b` | the own checks of revision B: scan shift, flat timing, register-tree spread, SLVT, the bank-pin markers of its top's DRC, and each ECO database's supply grid against its base |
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
