# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

**Release 1.6 is release 1.5 with seven defects mended and scan_en timed
in the scan modes.** A BIST start and a CTRL write of ENABLE can no longer
both be accepted at a run's start or end; TABLE_INVALID is set at the end
of every run, also one that a core reset stops, and a core reset alone
keeps it; BLOCK_COUNT changes in the cycle in which the block energies do;
a skew change from 0 no longer reads a tick as zero; a BIST start drops
the block in progress whatever part of it had left; every core flop that
the register file reads is cleared synchronously, so its decisions and
read data change only at clock edges; and a table write answered OKAY at
the start of a core reset has always been written. The scan outputs are
now gated by the test mode register instead of scan_en, since a
scan_en-gated output cannot meet the test protocol's 20 ns budgets in the
cycle in which scan_en changes. The changes, the runs that decided them
and the review of the mends are in `runs/17_release_1.6.rst` and
`doc/design_review.rst` (Release 1.6); each defect has a testbench run
that fails on release 1.5 (`doc/verification.rst`, Testbench).

**Release 1.6 is signed off at commit `babba79`** (run 37): `make
signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` from a clean
clone gave SIGNOFF PASS under the release bars with 31 checks passed,
the record check of run 36's 21 figures among them, and exited with 0
after 27 minutes. Its netlists and DEF are byte for byte those of run 36
and its GDS has the same size; its netlist checks, targets, hand-off views
and their check and the floorplan check passed, and the damaged views were
refused. The release bars leave out the kit's extra DRC rules for a block
of over 10,000 cells; run 36 ran them clean. This is release 1.6, and its views are in
`build/handoff/` after `make signoff`.

**The head is release 1.6's design with more tests, and its sign-off is
open on one check that the sign-off command could not serve.** The
directed run now ends with two cases that give every entry of the peak
detector's cap table, |k| = 0 to 21 on each side of 0, a capped peak, and
the sign-off faults include the cap table's entry of 13 labelled 14,
which that run catches (`bfc838c`, `884d314`; `doc/verification.rst`,
Cap table at every |k|). Run 38, `make signoff --release` from a clean
clone of `884d314`, passed 30 checks (record 21 of 21, faults 4 of 4,
coverage 98.9% of lines and 97.2% of branches) and failed the rtl check:
it read each unpacked array of the RTL as one flat vector
(`u_hbi[1].tap_i[175]`) and the final netlist's registers by element and
bit (`u_hbi[1].tap_i[10][15]`), so 2,026 registers on each side had no
partner and 676 behind them were left unproved. The RTL, constraints and
flow are run 37's, whose rtl check passed. That item is open in
`signoff/pending` with a `tool:` reason; `make equiv-final`, which proves
the final netlist equal to the RTL, stands in, and `make equiv-final-bad`
sees a planted inverter refused; `make signoff` runs both. Run 39, `make
signoff` at `2ca075b`, gave SIGNOFF OPEN with 30 checks passed and rtl
open, the kit's extra DRC rules clean, and make signoff, with `make
equiv-final` equivalent and the planted inverter refused, exited 0
after 108 minutes. Runs 38 and 39 built
netlists and DEF byte for byte alike, with every recorded figure equal to
run 36's (`runs/18_cap_table.rst`). CI (`.ci/run` with an empty HOME,
clean clone, THREADS=8) passed 8 of 8 steps at `53caa2f` in 9.5 minutes.

Run 36, `make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`
from a clean clone of `f206ca1`, gave SIGNOFF PASS with 30 checks passed;
its netlist checks, targets, hand-off views and their check, the refusal
of 13 damaged views and the floorplan check of the finished layout passed,
and make signoff exited with 0. Its figures are the ones below unless a
row says otherwise. The commits between `f206ca1` and `babba79` add
testbench runs with their make rules, documents, records and run 36's recorded figures, and leave the RTL, constraints and
flow as they were.

Release 1.5 (commit `9c1c1af`, run 32; `c2f85c3` with its records) was
release 1.4's function with 68 clock gates for power. Release 1.4 (commit
`acb2ee9`, run 27; `d3c12f0` with its records) was release 1.3 with
CTRL[1] SPLIT_HOLD added in metal only, and `make signoff` at `d3c12f0`
still builds releases 1.3 and 1.4. Release 1.3 (commit `c1bfe61`, run 22),
release 1.2 (commit `3a72779`, run 18), release 1.1 (commit `0d15614`, run
14) and release 1.0 (commit `b8932f9`, run 12) stay as they were signed
off, and `make signoff` from a clean clone of any of those commits builds
that release; none was rebuilt here.

![Routed layout with the clock gates](runs/clock_gates.png)

The picture is run 36's routed layout with the 67 clock gates in yellow and
the 2,760 flops behind them in orange: slot tables at the north-west,
delay macros on the east with the gain and output channel between them,
skew macros on the south edge, and the trim-fuse keep-out in the southeast
corner. The outline, keep-out, pins, supply taps, macro places,
spare grid and the 8 chains are release 1.5's.

## Release 1.6 against release 1.5

Release 1.5 is run 31 as its record gives it, release 1.6 is run 36.

| figure | release 1.5 (run 31) | release 1.6 (run 36) |
|---|---|---|
| power at full load, typical corner (mW) | 103.51 | 102.92 |
| power on the workload run (mW) | 95.99 | 95.64 |
| standard cells synthesised | 47,009 | 47,383 |
| standard-cell area as placed (um2) | 909,493 | 908,494 |
| worst setup slack, func, bist, tap (ns) | +0.900 | +0.723 |
| worst setup slack, scan modes (ns) | +17.14 (scan_en held) | +15.70 (scan_en timed) |
| worst hold slack, every mode (ns) | +0.088 | +0.084 |
| hold buffers added by the ECO | 127 | 57 |
| clk_core insertion and skew, slow corner (ns) | 1.563, 0.187 | 1.484, 0.148 |
| clock gates, flops behind them | 68, 2,760 | 67, 2,760 |
| static IR drop at 1.25 times full load, VDD and VSS | 0.590%, 0.393% | 0.58%, 0.39% |
| wire length (mm) | 2,468 | 2,490 |

The worst setup path is the gain's multiply of band 0, the path that has
bounded the block since release 1.1; the mends add no logic to it and its
slack moved with the placement. The block count's gate and the energies'
gate became one, hence 67 gates.

## Targets

Figures are from run 36, the recorded sign-off of release 1.6 at commit
`f206ca1` (`runs/17_release_1.6.rst`), unless a row says otherwise. The
slow corner is 1.08 V, 125 C and the fast one 1.32 V, -40 C; power is at
the typical corner.

| target | specification | measured | source | state |
|---|---|---|---|---|
| power at full load (since release 1.5) | at most 105.2 mW, 90% of release 1.4's 116.95 | 102.92 mW, both bands at full scale and every slot busy | sign-off power and its goal, `+test=full_load` | met |
| power on the workload run (since release 1.5) | at most 99.5 mW, 90% of release 1.4's 110.6 | 95.64 mW | `make targets` (workload power run) | met |
| standard-cell area as placed (since release 1.5) | not above release 1.4's 926,318 um2 | 908,494 um2 | `make targets`, sign-off placement | met |
| release 1.5's function with the defects mended | a run for each defect, failing on release 1.5 | 12 of 12 sign-off runs (19 tests, seven of them chained) pass on RTL and netlists; each defect's run fails on release 1.5's RTL; at `61db760` every port equalled release 1.5 at every edge of release 1.5's 12 runs, and since `f206ca1` table write responses come up to one clk_cfg cycle later | sign-off bench and gatesim, `make compare-release COMPARE_RELEASE=9c1c1af` | met |
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | sign-off bench, `+test=workload` | met |
| coverage | 90% of lines and branches | 98.9% lines (1,161 of 1,174), 97.2% branches (486 of 500), runs 38 and 39; every arm of the cap table reached | sign-off coverage | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (runs 37 to 39); the survivors are listed under open items | sign-off mutants, `doc/verification.rst` | met |
| sign-off faults | each caught | 4 of 4 (runs 38 and 39): the gain's saturation compare, port B read and taken at skew 0, the hold ignored by the split, the cap table's entry of 13 labelled 14 | sign-off faults | met |
| final netlist against the RTL | equal | sign-off's rtl check: 676 of 4,913 registers unproved, since 2,026 on each side had no partner by its reading of the arrays (runs 38 and 39). `make equiv-final`: equivalent (the final netlists of runs 38 and 39); `make equiv-final-bad` refused the planted inverter | sign-off rtl, `make equiv-final`, `make equiv-final-bad` | open (tool) |
| setup, func, bist, tap | slack >= 0 at 8.138 ns | +0.723 ns | sign-off slack | met |
| setup, scan modes | slack >= 0 at 40 ns | +15.70 ns, bounded by scan_en | sign-off slack | met |
| hold, every mode | slack >= 0, 50 ps uncertainty | +0.084 ns (fast corner) | sign-off slack | met |
| clock gate enables | setup and hold of every gate, every mode, both corners | +2.186 ns setup (slow), +0.286 ns hold (fast), 67 gates, from the ECO stage's timing; the test enables on scan_en as in the next row | sign-off slack (the gates' GATE pins) | met |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | every port timed against its budget in its modes, and met: sign-off sdc and slack. scan_en, which every mode held by case analysis until release 1.5, is timed in both scan modes against clk_core and clk_cfg: +15.70 ns setup (slow) and +0.570 ns hold (fast) at the scan flops' enables, +15.81 ns and +0.722 ns at the 67 clock gates' test enables (OpenSTA on sign-off's parasitics, `runs/17_release_1.6.rst`). scan_out is gated by test mode, since a scan_en gate put a 20 ns input and a 20 ns output on one path (-2.4 ns in run 33) | sign-off sdc, slack, clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off electrical | met |
| crossings | every crossing by a listed scheme | 16 of 16 items; no flop that a reset clears asynchronously reaches another domain's capture, apart from three declared synchronisers (synthesised and final netlists) | sign-off crossings, `make reset-crossing` | met |
| netlist structure | no latch, loop or unread input unless listed | the lockup latch and 16 unread data bits, listed | sign-off structure | met |
| static IR drop | 1.6% at full load (2% at 1.25x) | 0.462% VDD, 0.313% VSS in the full-load run; at 1.25x 0.58% VDD, 0.39% VSS | sign-off ir, `make targets` | met |
| routing, antennas, LVS | clean | clean | sign-off routing, antenna, lvs | met |
| DRC | clean, main and extra rules | 0 markers (sign-off notes that density is not checked and the macros are black boxes) | sign-off drc | met |
| die area at RTL freeze | 3,299,400 to 3,303,000 um2 (release 1.2) | 3,301,191.9 um2 | sign-off goals | met |
| cells, planned size | about 62,000 (corrected after trial synthesis; first estimate about 31,000) | 47,383 synthesised, 55,255 as placed with 828 spares | sign-off size, `make targets` | met |
| SRAM macros | 10 at SLOT_COUNT 4 (first estimate 12) | 10 | `runs/01_slot_count.rst` | met |
| clock tree, per clock | | slow corner: clk_core insertion 1.484 ns mean, skew 0.148 ns over 6,758 flops, memory clocks 1.186 ns; clk_cfg 1.515 ns, 0.033 ns over 219; tck 0.724 ns, 0.019 ns; 67 gates with 2,760 flops behind them | `make targets` (`make clock-report`) | recorded |
| flow against sign-off | 30 ps | not measured on release 1.6's layout. Extraction on run 31's layout: setup median 1.1 ps pessimistic (memory reads 0.4 ps optimistic, logic paths 49.3 ps pessimistic), up to 6.5 ps optimistic; hold within 6.1 ps. Global route: setup median 29.0 ps, up to 208 ps optimistic | `make correlation`, `runs/16_release_1.5.rst` | open: the global-route estimate, and the logic paths' pessimism |
| starting utilisation | 52% at RTL freeze, which fixed the outline | the kept outline holds the netlist at 51.16% after the scan swap, 51.57% with the spares (at most 52.5% in the frozen outline) | floorplan stage, `make check-floorplan` | met |
| aspect ratio, keep-out | 1.6:1, about 10% southeast | 2,298.24 x 1,436.40 um, keep-out 689.76 x 476.28 um, 10.0% | floorplan, `make check-floorplan` | met |
| scan chains | 8, within 2% | 4 x 860 and 4 x 861, one lockup latch; every gate's test enable on scan_en; scan_out gated by test mode | `make check-floorplan` | met |
| spare cells | about 1% of placed cells in a regular grid, off halos, keep-out and chains, usable in metal only | 46 groups, 598 gates and flops and 230 ties, all unused; farthest standard cell 283 um from each kind (300 planned) | `make check-floorplan`, `make check-floorplan-bad` | met |
| scan shift on the final netlist | every chain | 8 chains flushed, each out after its 860 or 861 cycles | `make scan-flush` | met |
| BIST on the final netlist | March C- passes on every macro | all 10 macros pass; a stuck bit is reported on its macro's bit alone | `make gate-bist`, `make gate-bist-fault` | met |
| no unknown control output after reset | four-state run | none, RTL and final netlist; CTRL reads 0 after power-up and after each reset, and the check refuses an expected 2 | `make xcheck`, `make xcheck-rtl`, `make xcheck-bad` | met |
| hand-off views | every view, checked against the layout and flat timing within 10 ps | all views in `build/handoff/`, the scan modes' models with scan_en's setup and hold arcs; 7,014 port checks over 5 modes and 3 corners, all within 7.0 ps, and 13 of 13 damaged views refused | `make signoff` (`make handoff`, `make check-views`, `make check-views-bad`) | met |

The specification's first estimate of about 31,000 cells and 12 macros was
made before any synthesis. Trial synthesis corrected it to about 62,000
cells and 10 macros at `SLOT_COUNT` 4 (Size, in the specification, with the
cells of each unit), release 1.1 brought it to 50,211, release 1.5 to
47,009 and release 1.6 to 47,383.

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
| `runs/16_release_1.5.rst` | runs 28 to 32: release 1.4's power by group, unit, register load, clock and memory (run 28), the RTL change by unit with its reasons, the first gated layouts, the cause of the flow's 36 ps, the recorded and release runs, before and after against release 1.4 with power by unit, path groups with the causes of each loss |
| `runs/17_release_1.6.rst` | runs 33 to 37: the scan-out path that stopped run 33, the checks that failed run 34 and their fixes, the recorded and release runs of release 1.6, scan_en's slack at the scan flops and clock gates, before and after against release 1.5 |
| `runs/18_cap_table.rst` | runs 38 and 39: release 1.6's design with the cap-arm cases and the fourth sign-off fault, the rtl check that failed and the equivalence that stands in for it, figures against run 36's record |

## Using it

The repository needs the machine's `signoff` command for sign-off, the team's
synthesis, layout, simulation and equivalence tools (see `tools/README.rst`),
Verilator, OpenROAD, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow
platform in `$FLOW_HOME`, and Python 3 with numpy and pytest. The formal
unit comparison (`make unit-equiv`) also needs SymbiYosys, Yosys and ABC.

The test command is

    make test

which runs the model's tests and every testbench run in Verilator. Other
targets:

| target | does |
|---|---|
| `make bench-four-state` | the testbench in the four-state simulator |
| `make compare-release` | every port of `cfr_top` at every rising clock edge of the 12 testbench runs, the folded RTL of release 1.4 (`COMPARE_RELEASE=b766f97`, the default) against the current RTL, with a summary in `build/compare/summary.txt`; `make compare-release-bad` shows the comparison refusing a planted one-bit change and damaged dumps |
| `make unit-equiv UNIT=cfr_peak`, `make unit-equiv-all` | formal comparison of a unit of `rtl/` with its copy at the folded release (`FORMAL_RELEASE=b766f97`, `formal/`), port for port and cycle for cycle from a common reset; only PROVED passes. `make unit-equiv-bad` must see five planted faults refused |
| `make slot-probe`, `make slot-probe-four-state` | the workload and full-load runs with a probe in the RTL, whose count of cycles with every slot playing must equal the testbench's |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make synth-units` | the same synthesis with every unit kept, and the table of area by unit (`build/synth_units/units.inc`) |
| `make reset-crossing`, `make reset-crossing-bad` | checks that no flop which a reset clears asynchronously reaches a capture point of another clock domain in the synthesised netlist, apart from three declared synchronisers (`scripts/reset_crossing.py`); the bad case must see a planted crossing refused |
| `make layout-cells` | the cells that the layout added to the synthesised netlist, by kind |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make equiv-final`, `make equiv-final-bad` | the final netlist, ECO buffers and spares included, against the RTL, in place of sign-off's rtl check while that is open; the bad case must see a copy with one output buffer made an inverter refused |
| `make early` | sign-off's early checks of the placed layout, every mode |
| `make check-floorplan` | outline, utilisation with and without the spares, keep-out, pins, macros, layers, chains, the spare groups against their plan, and the power run's supply sources against the grid's taps (`PLACED_DEF=build/pnr/eco.def` holds the finished layout to it); `make check-floorplan-bad` must see eight damaged copies of the placed spares refused |
| `make signoff-function` | sign-off of lock, design, bench and mutants |
| `make xcheck-rtl`, `make scan-flush`, `make gate-bist`, `make gate-bist-fault` | the project's own simulations (`tools/checks.mk`); `make netlist-checks` runs all of them on the final netlist |
| `make ci` | the steps that CI runs (`.ci/run`): test, reset-crossing, reset-crossing-bad, signoff-function, place, equiv-placed, early, check-floorplan |
| `make cts`, `route`, `finish`, `eco`, `eco-gds` | the layout stages after placement; the ECO's layout is the one handed over |
| `make signoff` | everything from a clean checkout: synthesis, layout, a sign-off timing run of the finished layout for the ECO's parasitics, the ECO and its GDS, the sign-off run, the workload power run on the same layout, the netlist checks, the targets, the hand-off views with their check and the refusal of damaged views, and the floorplan check of the finished layout (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars; `SIGNOFF_JOBS` sets the sign-off run's jobs) |
| `make handoff`, `make check-views` | the hand-off views of the signed-off layout in `build/handoff/` (GDS, LEF, a timing model and constraints per mode and corner, netlists, SPEF, chain order, manifest), and their check against each other, the layout and flat timing; `make check-views-bad` shows the check refusing damaged views |
| `make correlation` | the flow's timing of sign-off's worst endpoints against sign-off's, on the finished layout |
| `make closure-record`, `make congestion-map` | worst path of each path group by mode, corner and stage, and the global-route congestion map (`tools/closure.mk`) |
| `make targets`, `make targets-bad` | figures that sign-off does not judge: cells and standard-cell area as placed, the workload run's power, each rail's drop at 1.25 times load, insertion delay and skew per clock and corner (after a whole sign-off run, whose SPEF files it uses); the bad case must see a workload run over its limit refused |
| `make power-runs`, `make power-report`, `make power-plan` | the full-load and workload power runs of the finished layout (sign-off's power check, each in its own folder), the power by group, unit, register load, clock and memory (`scripts/power_report.py`), and the power plan's estimate (`scripts/power_plan.py`, measures in `scripts/power_measures.tsv`); `make power-report-bad` and `make power-plan-bad` must see a cut table refused |
| `make picture`, `make spare-picture`, `make gate-picture` | a picture of the ECO's layout, and ones with the spare groups or the clock gates and their flops picked out |
| `make spare-table` | the spare groups of the ECO's layout with their places and flop clocks, for the integration notes (`doc/spare_groups.inc`) |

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
| `formal/` | miters and scripts of the formal unit comparison with an earlier release |
| `constraints/` | SDC by mode |
| `flow/` | layout stage scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |

## Open items

- A reset of both sides together clears TABLE_INVALID, as at power-up,
  so a chip-level reset during or after a BIST run allows ENABLE on tables
  that hold March C- data unless software writes the table first, as the
  power-up sequence does (design review F3). Setting the bit at power-up
  instead would refuse ENABLE until the table is written after every
  power-up, which the register runs showed to be a change visible to
  software; it was not made.
- TABLE_INVALID can stay unknown after power-up if rst_cfg_n and
  rst_core_n overlap by less than two clk_cfg cycles; the integration notes
  require that overlap (F4).
- In the two cycles before IDLE clears at a core reset's start, a disabled
  engine that is finishing windows can still show IDLE, and a BIST start
  accepted there is stopped by the reset and sets TABLE_INVALID with the
  tables intact (F5, the specification).
- In clk_cfg the configuration registers' clock gates read the write
  channel's address, data and state registers, which rst_cfg_n clears
  asynchronously, so a register reset that asserts in the cycle that
  accepts a write can reach a gate's latch between clock edges. Both are
  in the register reset's own domain, and the registers take their reset
  values two clk_cfg edges later; the reset-crossing check lists it as
  information (`doc/verification.rst`, Reset crossings).
- The unit comparison's reference is release 1.4's folded RTL. The units
  mended in release 1.6 (skew line, peak detector, monitors, split
  controller, register file, BIST controller) differ from it by design,
  and the comparison was not run on release 1.6; the other seven units'
  source is unchanged since release 1.5, where they were proved (the
  slots stayed undecided).
- `make compare-release` at the head refuses to run, since the testbench
  replaced lines of release 1.5's (the scan_out monitor). The comparison
  with release 1.5 was made with release 1.5's testbench in a scratch
  tree: every port equal at `61db760`, and since `f206ca1` the table write
  responses move by up to one clk_cfg cycle.
- The hand-written miters of the release 1.0 comparison left the head with
  the general comparison; against release 1.0 the monitor now times out
  and the split controller ends in ERROR (its hold port is new). Commit
  `b766f97` still holds them, with the monitor proved and the split
  controller undecided.
- Mutants of the sign-off draw that survive: the delay line's write
  pointer without a reset and slot 3's table read enable (both argued to
  change no output), the divider's saturation bit 8 (no input reaches it,
  by an exhaustive search), and bist_end's reset inverted, which differs
  only in whether a skew word written in the one cycle between func_off's
  fall and the fill restart counts as written, which the specification
  does not say (`doc/verification.rst`, Mutants).
- Sign-off's rtl check is open (`signoff/pending`, a `tool:` row): in runs
  38 and 39 it read each unpacked array of the RTL as one flat vector and
  the final netlist's registers by element and bit, so 2,026 registers on
  each side had no partner and 676 were unproved. `make equiv-final`
  stands in. The release bars allow nothing open, so the head is not a
  release; release 1.6 stays as signed off at `babba79`.
- Coverage is 98.9% of lines and 97.2% of branches. No run takes the
  TAP's Exit2-DR to Shift-DR step or the instruction register's
  Capture-IR to Exit1-IR, Pause-IR and Exit2-IR path, a register access
  in its issue state while the core is in reset, a read waiting in its
  issue state or held without rready, or the BIST controller's default
  state arm (`doc/verification.rst`, Coverage).
- The locked testbench's weaknesses stay listed: a second mutant draw
  (`--seed 2`) of release 1.4 left seven survivors in release 1.3's logic,
  and `split_hold` holds the split only while k climbs, so a hold against a
  step toward band 0 is not simulated (`doc/verification.rst`, Split hold).
- Sign-off's equivalence of RTL and netlist passed with a note that 712 of
  22,705 compare points, the rounded outputs of the gain multipliers, rest
  on 20,000 random cycles, not on a proof. The synthesis flow's own
  equivalence check (`make equiv`, and `make equiv-placed` in CI) proves the
  whole netlist.
- At each BIST start the output `tdata` reads zero for four cycles in which
  `tvalid` is already low, where release 1.0 showed the samples that the
  start drops. No transfer differs, and the testbench runs do not reach it.
- The first register cycle after rst_cfg_n is two register cycles wide
  through the reset's synchroniser; the interface now says so, and the
  locked testbench was not changed for it.
- The clock gates cost about 0.3 ns of clk_core insertion delay against
  release 1.4 and raised the flops' skew at the slow corner (0.148 ns in
  run 36, 0.118 ns in release 1.4). The band port group lost 0.25 to 0.37
  ns of setup in release 1.5, keeping 1.55 ns or more, for the causes given
  in `runs/16_release_1.5.rst`; the path groups were not compared again.
- The flow's timing was not correlated with sign-off's on release 1.6's
  layout. On run 31's, the flow's extraction read the deep logic paths about 50 ps pessimistic
  and the memory reads within 2 ps, so the median of the worst 100 endpoints
  depends on their mix (35.6 ps on run 26, 1.1 ps on run 31). Its short
  nets read heavier than sign-off's; a scale fitted to them would make long
  nets optimistic, so the scale stays (`runs/16_release_1.5.rst`).
- The global-route estimate reads setup 29 ps optimistic at the median and
  up to 208 ps on run 31's layout, so the pre-ECO repairs keep their 0.12 ns
  aim and the ECO with sign-off's SPEF closes the rest.
- The power plan's measures not taken (the BIST controller, the registers
  of the SRAM wrappers that only BIST reads, about 1.5 mW together) are
  listed in the specification (Power) for a later release.
- The starting utilisation of the kept outline is 51.08% without the spares
  and 51.50% with them, since release 1.5's netlist is smaller than the one
  that fixed the outline.
- The split check's closing note prints 0 for the largest |k| read under
  Verilator 5.046, whose liveness pass folds the figure to a constant
  (1 and 21 with `-fno-life` and in the four-state simulator).
- The router's timer takes the inputs of a gate that carry one signal as
  switching together, and sign-off's does not. Only the hand-off sessions
  turn that off, so the layout stages read hold differently from sign-off.
- The full-load run's input is white across the band, so its power is an
  upper bound of traffic power; the testbench takes full scale as within
  0.1 dB of 1.0, since the specification gives no rated level.
