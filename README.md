# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

**Release 1.4 is release 1.3 with one function added in metal only:
CTRL[1] SPLIT_HOLD**, which stops the split controller from stepping while
the engine goes on reducing peaks, so that a predistortion capture
downstream sees fixed weights (`doc/interface.rst`, Split hold). The fix is
a scripted stage on release 1.3's finished database (`eco/`, plan in
`eco/notes.rst`): it rewires nine spare cells of one group and reroutes 25
nets below TopMetal1. No cell is added, removed, moved or resized, and the
masks that change are Metal2 to Metal5 and Via1 to Via4. The RTL, model and
testbench changes are patches that make applies to a copy, so
`git diff c1bfe61 -- rtl tb model constraints flow` is empty.

**Release 1.4 is signed off at commit `acb2ee9`** (run 27): `make signoff
THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release` from a clean clone gave
SIGNOFF PASS under the release bars for both `cfr_eco` (release 1.4, 32
checks passed, the record check against run 26's figures and its three
faults among them) and `cfr` (release 1.3, 31 checks passed). Its
netlists and DEF files of both releases are byte for byte those of run 26,
and its GDS files have the same sizes with 2,676 bytes different. The netlist checks of both releases, the fix's
floorplan check and mask comparison with their failing cases, and both
releases' hand-off views with their check passed, and the damaged views of
release 1.4 were refused; the whole `make signoff` took 87 minutes and
exited with 0. This is release 1.4, and its views are in
`build/eco/handoff/` after `make signoff`.

`make signoff` builds release 1.3, checks that its netlist and ECO DEF
equal those that release 1.3 signed off (`eco/release_1.3.sha256`), builds
the fix on it, and signs off both: `cfr` (release 1.3) and `cfr_eco`
(release 1.4), each with the netlist checks and hand-off views. Commit
`c1bfe61` still builds release 1.3 alone. Figures below are from run 26,
`make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` from a
clean clone of commit `47d23b2` (`runs/15_release_1.4.rst`), unless a row
says otherwise.

![Routed layout](runs/routed.png)

The picture is the routed layout of release 1.3 after the ECO of run 21
(`runs/14_release_1.3.rst`): slot tables at the north-west, delay macros on
the east with the gain and output channel between them, skew macros on the
south edge, and the trim-fuse keep-out in the southeast corner. The spare
groups are picked out in `runs/spares.png`. Release 1.4 has the same cells
in the same places; its 25 rerouted nets are picked out in green, with the
nine used spares in magenta, in `runs/split_hold_fix.png` and, closer, in
`runs/split_hold_fix_zoom.png` (run 26).

![Nets of the fix](runs/split_hold_fix.png)

Release 1.3 (release 1.2 with spare cells for metal-only fixes) was signed
off at commit `c1bfe61` (run 22). Release 1.2 (commit `3a72779`, run 18),
release 1.1 (commit `0d15614`, run 14) and release 1.0 (commit `b8932f9`,
run 12) stay as they were signed off, and `make signoff` from a clean clone
of any of those commits builds that release; none was rebuilt here.

The RTL is release 1.1's, frozen at commit `ca69168`: a change to it needs
a reason from a report, a review finding or a failing test, written in its
commit and in `runs/`. The outline is fixed at 2,298.24 x 1,436.40 um
(3,301,192 um2), the outline that this netlist needs at 52% starting
utilisation, which the locked limits hold as a goal.

## Release 1.4 against release 1.3

Both columns are from run 26. Slacks at the new paths are the worst over
every mode at the flops that the new nets reach (sign-off's SPEF); "not
timed" marks the spare flop, whose inputs release 1.3 tied. The table is
written by `make eco-compare` (`eco/eco_compare.py`) from both sign-off
reports and the mask comparison:

| figure | release 1.3 (run 26) | release 1.4 (run 26) |
|---|---|---|
| spare gates and flops used | 0 | 9 |
| spare gates and flops left | 598 | 589 |
| cells added, removed, moved, resized |  | 0, 0, 0, 0 |
| nets rerouted |  | 25 |
| masks changed |  | Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5 |
| worst setup slack, every mode (ns) | 0.721 | 0.721 |
| worst hold slack, every mode (ns) | 0.086 | 0.086 |
| setup slack at `spare_c04_r05_flop_1/D`, slow corner (ns) | not timed | 4.254 (tap) |
| hold slack at `spare_c04_r05_flop_1/D`, fast corner (ns) | not timed | 0.317 (scan_shift) |
| setup slack at `spare_c04_r05_flop_1/SCD`, slow corner (ns) | not timed | 15.182 (bist) |
| hold slack at `spare_c04_r05_flop_1/SCD`, fast corner (ns) | not timed | 0.215 (scan_shift) |
| setup slack at `u_regs.limit1[14]$_SDFFE_PP0P_/SCD`, slow corner (ns) | 15.208 (bist) | 15.256 (bist) |
| hold slack at `u_regs.limit1[14]$_SDFFE_PP0P_/SCD`, fast corner (ns) | 0.209 (scan_shift) | 0.199 (scan_shift) |
| setup slack at `u_regs.s_axil_rdata[1]$_DFFE_PP0P_/D`, slow corner (ns) | 4.429 (bist) | 4.056 (bist) |
| hold slack at `u_regs.s_axil_rdata[1]$_DFFE_PP0P_/D`, fast corner (ns) | 0.322 (scan_shift) | 0.322 (scan_shift) |
| setup slack at `u_split.step_allowed[1]$_DFF_PP0_/D`, slow corner (ns) | 5.389 (tap) | 5.086 (tap) |
| hold slack at `u_split.step_allowed[1]$_DFF_PP0_/D`, fast corner (ns) | 0.227 (func) | 0.226 (func) |
| power at full load, typical corner (mW) | 116.95 | 116.95 |
| static IR drop on VDD at 1.25 times full load (%) | 0.638 | 0.638 |
| static IR drop on VSS at 1.25 times full load (%) | 0.434 | 0.434 |
| DRC | PASS | PASS |
| LVS | PASS | PASS |
| wire length (mm) | 2541.223 | 2542.195 |

The plan was reviewed before the recorded layout run by a reader given only
the requirements and the plan (D1 to D8 in `doc/design_review.rst`). The
new testbench run and eight hand mutants of the new lines are described in
`doc/verification.rst` (Split hold); the chain order and test protocol are
renewed (`doc/test_protocol.rst`), and the integration notes list the
spares used and left (`doc/integration.rst`, Split hold fix).

## Release 1.3 against release 1.2 (run 21)

The same netlist, synthesised again byte for byte, gains 46 groups of spare
cells (Spare cells in `doc/specification.rst`): two inverters, a buffer, two
nand2, two nor2, an and2, an or2, a mux2, an xnor2 and two reset scan flops
each, with their ties, on a grid of 11 x 7 places off the macro halos and
the keep-out. Inputs are tied low in the group, outputs are open, and each
flop is a clock tree leaf on the clock and reset of its neighbours, with its
scan enable tied low so that it stays off the chains. A review of the first
plan found eight faults (C1 to C8 in `doc/design_review.rst`), and the plan
was revised before the recorded run. The floorplan check holds the layout to
the plan. Figures of release 1.2 are from run 17, those of release 1.3 from
run 21:

| figure | release 1.2 | release 1.3 | change |
|---|---|---|---|
| spare gates and flops, spare ties | 0, 0 | 598, 230 | |
| starting utilisation after the scan swap, without and with the spares | 51.88% | 51.88%, 52.30% | |
| standard cells as placed | 57,026 | 57,849 | +1.4% |
| standard-cell area as placed (um2) | 911,368 | 926,318 | +1.6% |
| repair buffers and gates before the ECO | 4,467 | 4,530 | +1.4% |
| clock tree buffers | 1,402 | 1,423 | +1.5% |
| hold buffers before the ECO, added by the ECO | 732, 46 | 624, 29 | |
| wire length (mm) | 2,527 | 2,541 | +0.6% |
| global route overflow after repair (gcell edges) | 17 | 21 | |
| worst setup slack, every mode (ns) | +0.675 | +0.721 | |
| worst hold slack, every mode (ns) | +0.084 | +0.086 | |
| power at full load, typical corner (mW) | 115.9 | 116.9 | +0.9% |
| power on the workload run, typical corner (mW) | 109.6 | 110.6 | +0.9% |
| static IR drop at full load, VDD and VSS | 0.505%, 0.329% | 0.511%, 0.347% | |
| static IR drop at 1.25 times full load, VDD and VSS | 0.63%, 0.41% | 0.64%, 0.43% | |
| clk_core insertion and skew, slow corner (ns) | 1.319, 0.115 | 1.261, 0.118 | |
| clk_cfg insertion and skew, slow corner (ns) | 1.365, 0.024 | 1.229, 0.029 | |
| tck insertion and skew, slow corner (ns) | 0.468, 0.010 | 0.469, 0.010 | |

The placed counts include no antenna diodes. Four path-group rows lose more
than 0.1 ns against release 1.2, each with 0.82 ns of slack or more; the
run record gives each cause. The fast corner's clock figures are in the
record's generated table.

The testbench gained one run, `changes`, which takes s_b * r above one on
each band under a capped window and changes the skew after a core reset.
It catches the gain's saturation-compare mutant that had survived since
release 1.0, and a skew-line mutant that the verification notes had wrongly
called unobservable. Both stand as faults in the sign-off configuration.
The testbench's diff against release 1.2 only adds lines.

## Targets

Figures are from run 26, the recorded sign-off of release 1.4 (`cfr_eco`)
and release 1.3 (`cfr`) at commit `47d23b2` (`runs/15_release_1.4.rst`),
unless a row says otherwise; where the two differ, both are given. Timing,
power, drop, DRC and LVS of the two are in the table above. The slow corner
is 1.08 V, 125 C and the fast one 1.32 V, -40 C.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | sign-off bench, `+test=workload` | met |
| function against the model | every output sample | 12 of 12 runs pass, RTL and both netlists, in both releases; release 1.4's split run goes on into `split_hold` | sign-off bench and gatesim | met |
| coverage | 90% of lines and branches | 98.7% lines, 96.4% branches (release 1.4: 1,102 of 1,117 lines, 479 of 497 branches) | sign-off coverage | met |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 in both releases; no mutant of the draw falls in release 1.4's new lines, and all 8 hand mutants of them are caught | sign-off mutants, `doc/verification.rst` | met |
| sign-off faults | each caught | 2 of 2: the gain's saturation compare and port B reading at skew 0; release 1.4 3 of 3, with the hold ignored by the split | sign-off faults | met |
| metal-only fix (release 1.4) | cells added, removed, moved, resized 0; nets rerouted at most the plan's 25; ports, pins, outline, base layers, clock tree, TopVia1 to TopMetal2 frozen | 0, 0, 0, 0; 25; every frozen item 0 changes | sign-off frozen and goals of `cfr_eco` | met |
| masks of the fix | the plan's Metal2 to Metal5 and Via1 to Via4 | those eight; Metal1, TopVia1, TopMetal1 and every base layer equal in the GDS | `make eco-masks`, `make eco-masks-bad` | met |
| setup, func, bist, tap | slack >= 0 at 8.138 ns | +0.721 ns | sign-off slack | met |
| setup, scan modes | slack >= 0 at 40 ns | +16.50 ns | sign-off slack | met |
| hold, every mode | slack >= 0, 50 ps uncertainty | +0.086 ns (fast corner) | sign-off slack | met |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | within budget | sign-off sdc, clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off electrical | met |
| crossings | every crossing by a listed scheme | 14 of 14 items | sign-off crossings | met |
| netlist structure | no latch, loop or unread input unless listed | the lockup latch and 16 unread data bits, listed | sign-off structure | met |
| static IR drop | 1.6% at full load (2% at 1.25x) | 0.511% VDD, 0.347% VSS in the full-load run; at 1.25x 0.64% VDD, 0.43% VSS | sign-off ir, `make targets` | met |
| power at full load | | 116.9 mW at the typical corner (32.4 mW in the macros), both bands at full scale and every slot busy; 110.6 mW on the workload run | sign-off power, `+test=full_load` | recorded |
| routing, antennas, LVS | clean | clean | sign-off routing, antenna, lvs | met |
| DRC | clean, main and extra rules | 0 markers (sign-off notes that density is not checked and the macros are black boxes) | sign-off drc | met |
| die area at RTL freeze | 3,299,400 to 3,303,000 um2 (release 1.2) | 3,301,191.9 um2 | sign-off goals | met |
| cells, planned size | about 62,000 (corrected after trial synthesis; first estimate about 31,000) | 50,211 synthesised, 57,849 as placed with 828 spares | sign-off size, `make targets` | met |
| area recovery of release 1.1 | synthesised standard-cell area at most 805,000 um2, 10% below release 1.0's 894,458 | 747,794 um2 (-16.4%) | `make synth`, `make synth-units` | met |
| SRAM macros | 10 at SLOT_COUNT 4 (first estimate 12) | 10 | `runs/01_slot_count.rst` | met |
| clock tree, per clock | | slow corner: clk_core insertion 1.261 ns mean, skew 0.118 ns over 6,754 flops, memory clocks 0.31 ns early; clk_cfg 1.229 ns, 0.029 ns over 218; tck 0.469 ns, 0.010 ns | `make targets` (`make clock-report`) | recorded |
| flow against sign-off | 30 ps | extraction on run 26's layouts, release 1.3 and the fix alike: setup up to 5.4 ps optimistic, median 35.6 ps pessimistic, p10 100 ps pessimistic; hold within 10.4 ps. Global route (release 1.3): median 7.6 ps, up to 254 ps optimistic | `make correlation`, `make eco-correlation`, `runs/15_release_1.4.rst` | open: the global-route estimate, and the extraction's pessimism |
| starting utilisation | 52% at RTL freeze, which fixed the outline | 51.88% after the scan swap, 52.30% with the spares (380 rows; 379 would give 52.16%) | floorplan stage, `make check-floorplan` | met |
| aspect ratio, keep-out | 1.6:1, about 10% southeast | 2,298.24 x 1,436.40 um, keep-out 689.76 x 476.28 um, 10.0% | floorplan, `make check-floorplan` | met |
| scan chains | 8, within 2% | release 1.4: 6 x 860, 1 x 861 (chain 3, with the new flop) and 1 x 859, one lockup latch (release 1.3: 7 x 860, 1 x 859) | `make check-floorplan`, `make eco-check-floorplan` | met |
| spare cells | about 1% of placed cells in a regular grid, off halos, keep-out and chains, usable in metal only | 46 groups, 598 gates and flops (1.05% of release 1.2's 57,026) and 230 ties; release 1.4 uses 9 of one group and leaves 589; unused inputs tied, outputs open, flops on their clock and reset; farthest standard cell 284 um from each kind (300 planned); 8 of 8 damaged layouts refused, and release 1.4's layout refused with a used spare listed as unused | `make check-floorplan`, `make check-floorplan-bad`, `make eco-check-floorplan`, `make eco-check-floorplan-bad` | met |
| scan shift on the final netlist | every chain | 8 chains flushed in both releases (release 1.4's chain 3 out after 861 cycles) | `make scan-flush`, `make eco-scan-flush` | met |
| BIST on the final netlist | March C- passes on every macro | all 10 macros pass in both releases; a stuck bit is reported on its macro's bit alone | `make gate-bist`, `make gate-bist-fault`, `make eco-gate-bist`, `make eco-gate-bist-fault` | met |
| no unknown control output after reset | four-state run | none, RTL and final netlist, in both releases; release 1.4's CTRL reads 0 after power-up and after each reset, and the check refuses an expected 2 | `make xcheck`, `make xcheck-rtl`, `make eco-xcheck`, `make eco-xcheck-rtl`, `make eco-xcheck-bad` | met |
| hand-off views | every view, checked against the layout and flat timing within 10 ps | release 1.4: all views written from the fix's layout into `build/eco/handoff/`, 6,954 port checks over 5 modes and 3 corners, all within 2.7 ps, and 13 of 13 damaged views refused; release 1.3's views pass the same check | `make signoff` (`make handoff`, `make check-views`, `make check-views-bad` with the fix's folders) | met |

The specification's first estimate of about 31,000 cells and 12 macros was
made before any synthesis. Trial synthesis corrected it to about 62,000
cells and 10 macros at `SLOT_COUNT` 4 (Size, in the specification, with the
cells of each unit), and release 1.1 brought it to 50,211. The
area recovery row is release 1.1's target, measured by `make synth` on the
same RTL.

## Records

The run table is `runs/runs.rst`. The latest records:

| record | what it holds |
|---|---|
| `runs/07_correlation.rst` | the flow's timing against sign-off's on the same layout, the causes of the gap (via resistance, corners, extraction engines, estimates), before and after |
| `runs/08_closure.rst` | run 10: worst path of each path group by mode and stage, the ECO's buffers, the congestion map, the load of the power run, SIGNOFF PASS against the limits with the die area goal |
| `runs/09_release.rst` | runs 11 and 12, the release runs of release 1.0: verdict, netlist checks, targets, hand-off views and their check |
| `runs/10_area.rst` | release 1.0's area by unit at synthesis and the cells that its layout added, by kind |
| `runs/11_area_recovery.rst` | the area recovery of release 1.1: units before and after, trials not taken, the checks of the function |
| `runs/12_release_1.1.rst` | runs 13 and 14: release 1.1's layout, sign-off and release run, before and after against release 1.0, path groups against release 1.0 with the causes of each loss, closure record |
| `runs/13_release_1.2.rst` | runs 15 to 17: release 1.2's floorplan trials at global route, its layout and sign-off run, before and after against release 1.1, path groups against release 1.1 with the causes of each loss, closure record, the port and formal comparisons with release 1.0 |
| `runs/14_release_1.3.rst` | runs 19 to 22: the spare-cell trials, release 1.3's layout and sign-off run, the spares against the plan, before and after against release 1.2, path groups against release 1.2 with the causes of each loss, closure record, the testbench's new run and mutants |
| `runs/15_release_1.4.rst` | runs 23 to 27: the metal-only fix of release 1.4, its development runs, the recorded and release runs of both releases, before and after against release 1.3 with the masks, the fix's netlist, floorplan and hand-off checks, correlation on the fixed layout |

## Using it

The repository needs the machine's `signoff` command for sign-off, the team's
synthesis, layout, simulation and equivalence tools (see `tools/README.rst`),
Verilator, OpenROAD, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow
platform in `$FLOW_HOME`, and Python 3 with numpy and pytest. The formal
unit comparison (`make unit-equiv`) also needs SymbiYosys, Yosys and ABC.

The test command is

    make test

which runs the model's tests and every testbench run in Verilator, for release 1.3 and for release 1.4's patched copy. Other
targets:

| target | does |
|---|---|
| `make bench-four-state` | the testbench in the four-state simulator |
| `make compare-release` | every port of `cfr_top` at every rising clock edge of the 12 testbench runs, release 1.0's RTL (`COMPARE_RELEASE=b8932f9`) against the current RTL, with a summary in `build/compare/summary.txt`; `make compare-release-bad` shows the comparison refusing a planted one-bit change and damaged dumps |
| `make unit-equiv UNIT=cfr_monitor` (or `cfr_split`), `make unit-equiv-all` | formal comparison of a changed unit with its release 1.0 copy (`formal/`); only PROVED passes. `make unit-equiv-bad` must see four planted faults refused |
| `make slot-probe`, `make slot-probe-four-state` | the workload and full-load runs with a probe in the RTL, whose count of cycles with every slot playing must equal the testbench's |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make synth-units` | the same synthesis with every unit kept, and the table of area by unit (`build/synth_units/units.inc`) |
| `make layout-cells` | the cells that the layout added to the synthesised netlist, by kind |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make early` | sign-off's early checks of the placed layout, every mode |
| `make check-floorplan` | outline, utilisation with and without the spares, keep-out, pins, macros, layers, chains, the spare groups against their plan, and the power run's supply sources against the grid's taps (`PLACED_DEF=build/pnr/eco.def` holds the finished layout to it); `make check-floorplan-bad` must see eight damaged copies of the placed spares refused |
| `make signoff-function` | sign-off of lock, design, bench and mutants |
| `make xcheck-rtl`, `make scan-flush`, `make gate-bist`, `make gate-bist-fault` | the project's own simulations (`tools/checks.mk`); `make netlist-checks` runs all of them on the final netlist |
| `make ci` | the steps that CI runs (`.ci/run`): test, signoff-function, eco-signoff-function (lock, design and bench of `cfr_eco`), place, equiv-placed, early, check-floorplan |
| `make cts`, `route`, `finish`, `eco`, `eco-gds` | the layout stages after placement; the ECO's layout is the one handed over |
| `make signoff` | everything from a clean checkout: release 1.3's synthesis and layout, a sign-off timing run of its finished layout for the ECO's parasitics, its ECO and GDS; the check against release 1.3's digests, the fix of release 1.4 and its GDS; both sign-off runs side by side (`cfr`, `cfr_eco`) with the mask comparison; then each release's netlist checks and hand-off views with their check, and the fix's floorplan check (119 minutes for run 26 and 87 for run 27 at `THREADS=10 SIGNOFF_JOBS=7`, 77 and 41 of them in the two sign-off runs, most of that DRC; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make handoff`, `make check-views` | the hand-off views of the signed-off layout in `build/handoff/` (GDS, LEF, a timing model and constraints per mode and corner, netlists, SPEF, chain order, manifest), and their check against each other, the layout and flat timing; `make check-views-bad` shows the check refusing damaged views |
| `make correlation` | the flow's timing of sign-off's worst endpoints against sign-off's, on the finished layout |
| `make closure-record`, `make congestion-map` | worst path of each path group by mode, corner and stage, and the global-route congestion map (`tools/closure.mk`) |
| `make targets` | figures that sign-off does not judge: cells as placed, each rail's drop at 1.25 times load, insertion delay and skew per clock and corner (after a whole sign-off run, whose SPEF files it uses) |
| `make picture`, `make spare-picture` | a picture of the ECO's layout, and one with the spare groups picked out |
| `make spare-table` | the spare groups of the ECO's layout with their places and flop clocks, for the integration notes (`doc/spare_groups.inc`) |

Release 1.4's own targets (`tools/eco.mk`) work on the patched copy in
`build/eco/` and on the fix's layout in `build/eco/pnr/`:

| target | does |
|---|---|
| `make eco-source`, `make eco-model-test`, `make eco-bench`, `make eco-bench-four-state` | the patched copy of the RTL, model and testbench, the patched model's tests, and the 12 testbench runs on the patched RTL (`make test` runs both releases' tests) |
| `make eco-synth` | synthesis of the patched RTL, the netlist that equivalence compares the fix with |
| `make eco-layout`, `make eco-gds-fix` | the fix on release 1.3's finished database (first checking it against `eco/release_1.3.sha256`), its database, DEF, netlist and GDS |
| `make eco-netlist-checks`, `make eco-xcheck-bad` | scan flush, four-state reset with CTRL read back, gate-level BIST with and without a stuck bit, on the fix's netlist; the reset check refusing a wrong CTRL value |
| `make eco-check-floorplan`, `make eco-check-floorplan-bad` | the floorplan check with the used spares listed, and its failure when a used spare is listed as unused |
| `make eco-masks`, `make eco-masks-bad` | the two releases' GDS compared layer by layer, and the comparison refusing the fix when Metal5 is left out of the plan |
| `make eco-compare`, `make eco-correlation`, `make eco-picture` | the before-and-after table, the flow's timing against sign-off's on the fix's layout, and the pictures of the changed nets (after `make signoff`) |
| `make eco-release-digests` | rewrites `eco/release_1.3.sha256` from a rebuild of release 1.3 |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, test protocol, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, vector generator and its tests |
| `tests/cases/` | generated vectors (written by `model/gen_cases.py`) |
| `tb/` | the self-checking testbench |
| `compare/` | the port dump that the comparison with an earlier release binds into `cfr_top` |
| `formal/` | miters and scripts of the formal unit comparison with release 1.0 |
| `constraints/` | SDC by mode |
| `flow/` | layout stage scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |

## Open items

- The split controller's formal comparison with release 1.0 is undecided:
  no engine proves it, and the bounded check stalls at step 28, the first
  block's compare (`doc/verification.rst`, Comparisons with release 1.0).
  The monitor is proved. The gain stage with its delay line has no formal
  comparison. Every port of the block is compared with release 1.0 at every
  clock edge of the 12 testbench runs by `make compare-release`.
- Two mutants of the sign-off draw survive, both in the control draw and
  both argued to change no output: the delay line's write pointer without
  a reset, and slot 3's table read enable (`doc/verification.rst`,
  Mutants).
- Sign-off's equivalence of RTL and netlist passed with a note that 719 of
  22,700 compare points, the rounded outputs of the gain multipliers (which
  multiply and round in one stage), rest on 20,000 random cycles, not on a
  proof. The synthesis flow's own equivalence check (`make equiv`, and
  `make equiv-placed` in CI) proves the whole netlist.
- At each BIST start the output `tdata` reads zero for four cycles in which
  `tvalid` is already low, where release 1.0 showed the samples that the
  start drops. No transfer differs, and the testbench runs do not reach it.
- Release 1.4's `split_hold` run holds the split only while k climbs; a
  hold against a step toward band 0 is not simulated (both directions read
  the one stage that the fix gates). The first register cycle after
  rst_cfg_n, in which a read follows a write presented with it, is two
  register cycles wide through the reset's synchroniser, while the
  interface counts from the release at the pin.
- A second mutant draw of the fix's sign-off (`--seed 2`) leaves seven
  survivors in release 1.3's logic, listed in `doc/verification.rst`
  (Split hold); the frozen testbench was not extended for them.
- Sign-off's frozen comparison counts the Metal1 pads of the fix's new
  Via1 cuts as Metal1 shapes, so Metal1 is not among its frozen layers,
  although the GDS comparison finds the Metal1 mask unchanged.
- The split check's closing note prints 0 for the largest |k| read under
  Verilator 5.046, whose liveness pass folds the figure to a constant
  (1 and 21 with `-fno-life` and in the four-state simulator). The SPLIT
  values themselves are checked in both; the frozen testbench and its
  rules are not changed for it (`doc/verification.rst`, Not covered).
- The flow's extraction reads setup 35.6 ps pessimistic at the median on
  release 1.3's and 1.4's finished layouts (run 26), against about 0 on run
  17's; the cause has not been looked into.
- The global-route estimate reads long nets light (median 12.5 ps, up to
  179 ps optimistic on run 17's layout, not measured again on run 21's), so
  the pre-ECO repairs keep their 0.12 ns aim and the ECO with sign-off's
  SPEF closes the rest. The repair round on our own extraction after
  detailed routing is still only a plan (`runs/07_correlation.rst`).
- Four path-group rows lose 0.12 to 0.22 ns against release 1.2, each with
  0.82 ns of slack or more, for the causes given in
  `runs/14_release_1.3.rst`. No repair acts above the 0.12 ns aim.
- The starting utilisation is 51.88% without the spares and 52.30% with
  them, not exactly 52%, since the die is a whole number of rows.
- The router's timer takes the inputs of a gate that carry one signal as
  switching together, and sign-off's does not. Only the hand-off sessions
  turn that off, so the layout stages read hold differently from sign-off.
- The full-load run's input is white across the band, so its 116.9 mW is an
  upper bound of traffic power; the testbench takes full scale as within
  0.1 dB of 1.0, since the specification gives no rated level.
- The magnitude and interpolator candidates of the area plan saved 24,698
  and 27,376 um2 in trials but change the block's latency or double the
  tap lines' toggling, and were not taken (`runs/11_area_recovery.rst`).
