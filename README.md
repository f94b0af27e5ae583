# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed layout](runs/routed.png)

The picture is the routed layout of release 1.2 after the ECO of run 17
(`runs/13_release_1.2.rst`): slot tables at the north-west, delay macros on
the east with the gain and output channel between them, skew macros on the
south edge, and the trim-fuse keep-out in the southeast corner.

**Release 1.2 (the outline of release 1.1's netlist) is signed off at
commit `3a72779`** (run 18). `make signoff THREADS=10
SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS under the
release bars (30 checks passed, the record check against run 17's figures
among them; frozen, rebuilt, levels and faults not applicable), and the
netlist checks, the targets script and the check of the hand-off views
passed. Its netlist and ECO DEF are byte for byte those of run 17 (commit
`78a2e6b`, `--record`), whose figures this README gives.

Release 1.1 (commit `0d15614`, run 14) and release 1.0 (commit `b8932f9`,
run 12) stay as they were signed off, and `make signoff` from a clean clone
of either commit builds that release; neither was rebuilt here.

The RTL is release 1.1's, frozen at commit `ca69168`: a change to it needs
a reason from a report, a review finding or a failing test, written in its
commit and in `runs/`. The outline is fixed at 2,298.24 x 1,436.40 um
(3,301,192 um2), the outline that this netlist needs at 52% starting
utilisation, which the locked limits hold as a goal.

## Release 1.2 against release 1.1

The same netlist, synthesised again byte for byte, fills 9.3% less die
(Floorplan and Power grid in `doc/specification.rst`, and
`runs/13_release_1.2.rst`). A review of the floorplan plan showed that the
gain and output channel would lose 45 um of height. The first trial (run
15) put the fullest gcells there, so the lower delay pair now stands one
row above the keep-out, where a halo kept nothing away (run 16). Figures of
release 1.1 are from run 13, those of release 1.2 from run 17:

| figure | release 1.1 | release 1.2 | change |
|---|---|---|---|
| die (um) | 2,412.96 x 1,508.22 | 2,298.24 x 1,436.40 | |
| die area (um2) | 3,639,275 | 3,301,192 | -9.3% |
| starting utilisation after the scan swap | 47.04% | 51.88% | |
| standard cells as placed | 56,997 | 57,026 | +0.1% |
| repair buffers and gates before the ECO | 4,736 | 4,467 | -5.7% |
| clock tree buffers | 1,393 | 1,402 | |
| hold buffers before the ECO, added by the ECO | 672, 52 | 732, 46 | |
| wire length (mm) | 2,539 | 2,527 | -0.5% |
| global route overflow after repair (gcell edges) | 44 | 17 | |
| worst setup slack, every mode (ns) | +0.737 | +0.675 | |
| worst hold slack, every mode (ns) | +0.089 | +0.084 | |
| power at full load, typical corner (mW) | 116.2 | 115.9 | -0.2% |
| power on the workload run, typical corner (mW) | 109.8 | 109.6 | -0.2% |
| static IR drop at full load, VDD and VSS | 0.482%, 0.356% | 0.505%, 0.329% | |
| static IR drop at 1.25 times full load, VDD and VSS | 0.60%, 0.44% | 0.63%, 0.41% | |
| clk_core insertion and skew, slow corner (ns) | 1.410, 0.127 | 1.319, 0.115 | |
| clk_cfg insertion and skew, slow corner (ns) | 1.358, 0.024 | 1.365, 0.024 | |
| tck insertion and skew, slow corner (ns) | 0.394, 0.015 | 0.468, 0.010 | |

The placed counts include no antenna diodes. Fifteen path-group rows lose
more than 0.1 ns against release 1.1, each at 0.67 ns of slack or more; the
run record gives each cause. The fast corner's clock figures are in the
record's generated table.

## Targets

Figures are from run 17, release 1.2's layout and sign-off run (commit
`78a2e6b`, `runs/13_release_1.2.rst`), unless a row says otherwise. The
slow corner is 1.08 V, 125 C and the fast one 1.32 V, -40 C.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | sign-off bench, `+test=workload` | met |
| function against the model | every output sample | 11 of 11 runs pass, RTL and both netlists | sign-off bench and gatesim | met |
| coverage | 90% of lines and branches | 98.7% lines, 96.4% branches | sign-off coverage | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants | met |
| setup, func, bist, tap | slack >= 0 at 8.138 ns | +0.675 ns | sign-off slack | met |
| setup, scan modes | slack >= 0 at 40 ns | +16.53 ns | sign-off slack | met |
| hold, every mode | slack >= 0, 50 ps uncertainty | +0.084 ns (fast corner) | sign-off slack | met |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | within budget | sign-off sdc, clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off electrical | met |
| crossings | every crossing by a listed scheme | 14 of 14 items | sign-off crossings | met |
| netlist structure | no latch, loop or unread input unless listed | the lockup latch and 16 unread data bits, listed | sign-off structure | met |
| static IR drop | 1.6% at full load (2% at 1.25x) | 0.505% VDD, 0.329% VSS in the full-load run; at 1.25x 0.63% VDD, 0.41% VSS | sign-off ir, `make targets` | met |
| power at full load | | 115.9 mW at the typical corner (32.4 mW in the macros), both bands at full scale and every slot busy; 109.6 mW on the workload run | sign-off power, `+test=full_load` | recorded |
| routing, antennas, LVS | clean | clean | sign-off routing, antenna, lvs | met |
| DRC | clean, main and extra rules | 0 markers (sign-off notes that density is not checked and the macros are black boxes) | sign-off drc | met |
| die area at RTL freeze | 3,299,400 to 3,303,000 um2 (release 1.2) | 3,301,191.9 um2 | sign-off goals | met |
| cells, planned size | about 62,000 (corrected after trial synthesis; first estimate about 31,000) | 50,211 synthesised, 57,026 as placed | sign-off size, `make targets` | met |
| area recovery of release 1.1 | synthesised standard-cell area at most 805,000 um2, 10% below release 1.0's 894,458 | 747,794 um2 (-16.4%) | `make synth`, `make synth-units` | met |
| SRAM macros | 10 at SLOT_COUNT 4 (first estimate 12) | 10 | `runs/01_slot_count.rst` | met |
| clock tree, per clock | | slow corner: clk_core insertion 1.319 ns mean, skew 0.115 ns over 6,667 flops, memory clocks 0.28 ns early; clk_cfg 1.365 ns, 0.024 ns; tck 0.468 ns, 0.010 ns | `make targets` (`make clock-report`) | recorded |
| flow against sign-off | 30 ps | extraction: worst setup endpoint within 9 ps optimistic, median 0.4 ps pessimistic; hold within 4 ps. Global route: median 12.5 ps, up to 179 ps optimistic | `make correlation`, `runs/07_correlation.rst`, `runs/13_release_1.2.rst` | open for the global-route estimate |
| starting utilisation | 52% at RTL freeze, which fixed the outline | 51.88% after the scan swap (380 rows; 379 would give 52.16%) | floorplan stage, `make check-floorplan` | met |
| aspect ratio, keep-out | 1.6:1, about 10% southeast | 2,298.24 x 1,436.40 um, keep-out 689.76 x 476.28 um, 10.0% | floorplan, `make check-floorplan` | met |
| scan chains | 8, within 2% | 7 x 860 and 1 x 859, one lockup latch | `make check-floorplan` | met |
| scan shift on the final netlist | every chain | 8 chains flushed | `make scan-flush` | met |
| BIST on the final netlist | March C- passes on every macro | all 10 macros pass; a stuck bit is reported on its macro's bit alone | `make gate-bist`, `make gate-bist-fault` | met |
| no unknown control output after reset | four-state run | none, RTL and final netlist | `make xcheck`, `make xcheck-rtl` | met |
| hand-off views | every view, checked against the layout and flat timing within 10 ps | all 39 views written; 6,954 port checks over 5 modes and 3 corners, all within 2.5 ps; 13 of 13 damaged views refused (run 17's views) | `make handoff`, `make check-views`, `make check-views-bad` | met |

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
| `make compare-release` | every port of `cfr_top` at every rising clock edge of the 11 testbench runs, release 1.0's RTL (`COMPARE_RELEASE=b8932f9`) against the current RTL, with a summary in `build/compare/summary.txt`; `make compare-release-bad` shows the comparison refusing a planted one-bit change and damaged dumps |
| `make unit-equiv UNIT=cfr_monitor` (or `cfr_split`), `make unit-equiv-all` | formal comparison of a changed unit with its release 1.0 copy (`formal/`); only PROVED passes. `make unit-equiv-bad` must see four planted faults refused |
| `make slot-probe`, `make slot-probe-four-state` | the workload and full-load runs with a probe in the RTL, whose count of cycles with every slot playing must equal the testbench's |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make synth-units` | the same synthesis with every unit kept, and the table of area by unit (`build/synth_units/units.inc`) |
| `make layout-cells` | the cells that the layout added to the synthesised netlist, by kind |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make early` | sign-off's early checks of the placed layout, every mode |
| `make check-floorplan` | outline, utilisation, keep-out, pins, macros, layers, chains, and the power run's supply sources against the grid's taps |
| `make signoff-function` | sign-off of lock, design, bench and mutants |
| `make xcheck-rtl`, `make scan-flush`, `make gate-bist`, `make gate-bist-fault` | the project's own simulations (`tools/checks.mk`); `make netlist-checks` runs all of them on the final netlist |
| `make ci` | the steps that CI runs (`.ci/run`): test, signoff-function, place, equiv-placed, early, check-floorplan |
| `make cts`, `route`, `finish`, `eco`, `eco-gds` | the layout stages after placement; the ECO's layout is the one handed over |
| `make signoff` | everything from a clean checkout: synthesis, layout, a sign-off timing run of the finished layout for the ECO's parasitics, the ECO, GDS, the whole sign-off run, the netlist checks, the targets script, and the hand-off views with their check (71 minutes for run 17, 35 for run 18, 73 for run 13 and 46 for run 14 at `THREADS=10`, most of it in DRC; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make handoff`, `make check-views` | the hand-off views of the signed-off layout in `build/handoff/` (GDS, LEF, a timing model and constraints per mode and corner, netlists, SPEF, chain order, manifest), and their check against each other, the layout and flat timing; `make check-views-bad` shows the check refusing damaged views |
| `make correlation` | the flow's timing of sign-off's worst endpoints against sign-off's, on the finished layout |
| `make closure-record`, `make congestion-map` | worst path of each path group by mode, corner and stage, and the global-route congestion map (`tools/closure.mk`) |
| `make targets` | figures that sign-off does not judge: cells as placed, each rail's drop at 1.25 times load, insertion delay and skew per clock and corner (after a whole sign-off run, whose SPEF files it uses) |
| `make picture` | a picture of the ECO's layout |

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
  clock edge of the 11 testbench runs by `make compare-release`.
- The testbench and its vectors are fixed since release 1.1, so they were
  not extended for the new arithmetic. One surviving mutant of the sign-off
  draw changes an output: bit 16 of the gain's saturation compare of
  s_b * r, which only a weight step under a capped window reaches and no
  vector has (`doc/verification.rst`, Mutants).
- Sign-off's equivalence of RTL and netlist passed with a note that 718 of
  22,702 compare points, the rounded outputs of the gain multipliers (which
  multiply and round in one stage), rest on 20,000 random cycles, not on a
  proof. The synthesis flow's own equivalence check (`make equiv`, and
  `make equiv-placed` in CI) proves the whole netlist.
- At each BIST start the output `tdata` reads zero for four cycles in which
  `tvalid` is already low, where release 1.0 showed the samples that the
  start drops. No transfer differs, and the 11 testbench runs do not reach
  it.
- The global-route estimate reads long nets light (median 12.5 ps, up to
  179 ps optimistic on run 17's layout), so the pre-ECO repairs keep their
  0.12 ns aim and the ECO with sign-off's SPEF closes the rest. The setup
  repairs before the ECO
  did not grow at the denser outline (4,467 cells against 4,736), so the
  repair round on our own extraction after detailed routing is still only
  a plan (`runs/07_correlation.rst`).
- Fifteen path-group rows lose 0.10 to 0.19 ns against release 1.1, each
  with 0.67 ns of slack or more, for the causes given in
  `runs/13_release_1.2.rst`. No repair acts above the 0.12 ns aim.
- The starting utilisation is 51.88%, not exactly 52%, since the die is a
  whole number of rows.
- The router's timer takes the inputs of a gate that carry one signal as
  switching together, and sign-off's does not. Only the hand-off sessions
  turn that off, so the layout stages read hold differently from sign-off.
- The full-load run's input is white across the band, so its 115.9 mW is an
  upper bound of traffic power; the testbench takes full scale as within
  0.1 dB of 1.0, since the specification gives no rated level.
- The magnitude and interpolator candidates of the area plan saved 24,698
  and 27,376 um2 in trials but change the block's latency or double the
  tap lines' toggling, and were not taken (`runs/11_area_recovery.rst`).
