# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

**Release 1.5 is release 1.4's function on new base layers, with 11.5%
less power at full load and 13.2% less on the workload run.** The RTL clocks
2,760 of its 6,935 registers through 68 clock gates written in the RTL,
each by the load condition that its registers already had: the peak
detector's divider stages by their valid bits, the interpolators' tap lines
by the input tick, the split controller's arithmetic from one block end to
the next step, the register file's counters, block energies and
configuration registers by their events and writes, and the skew and delay
lines' counters and stages. Every port behaves cycle for cycle as in release
1.4. The plan with its estimate and the measures weighed and not taken is in
`doc/specification.rst` (Power), its review in `doc/design_review.rst`
(E1 to E7), and the runs in `runs/16_release_1.5.rst`.

**Release 1.5 is signed off at commit `9c1c1af`** (run 32): `make
signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` from a clean
clone gave SIGNOFF PASS under the release bars with 31 checks passed, the
record check of run 31's 21 figures and the power goal among them, and
exited with 0 after 50 minutes. Its netlists and DEF are byte for byte
those of run 31 and its GDS has the same size with 2,658 bytes different;
its netlist checks, targets, hand-off views and their check and the
floorplan check passed, and the damaged views were refused. The release
bars leave out the kit's extra DRC rules for a block of over 10,000 cells;
run 31 ran them clean. This is release 1.5, and its views are in
`build/handoff/` after `make signoff`. The commits after `9c1c1af` change
only documents, records, the formal comparison's scripts and
`tools/README.rst`; `9c1c1af` itself also removed the old hand-written
miters of the release 1.0 comparison, which the next commit replaces.

Run 31, `make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`
from a clean clone of `86b4205`,
gave SIGNOFF PASS with 30 checks passed, the power goal of 105.2 mW among
them; its figures are the ones below unless a row says otherwise. Its
netlist checks and targets passed, and its hand-off views were written and
checked. Its last step, the floorplan check, still held the
utilisation after the scan swap to 52 +/- 0.5%, which the smaller netlist
in the kept outline misses (51.08%); the check now holds a kept outline to
at most 52.5% (commit `049949a`), and run 31's layout passes it.

Release 1.4 (commit `acb2ee9`, run 27; `d3c12f0` with its records) was
release 1.3 with CTRL[1] SPLIT_HOLD added in metal only, and `make signoff`
at `d3c12f0` still builds releases 1.3 and 1.4. Release 1.3 (commit
`c1bfe61`, run 22), release 1.2 (commit `3a72779`, run 18), release 1.1
(commit `0d15614`, run 14) and release 1.0 (commit `b8932f9`, run 12) stay
as they were signed off, and `make signoff` from a clean clone of any of
those commits builds that release; none was rebuilt here. Release 1.4's
RTL, model and testbench patches were folded into the source at `1a01874`
(`b766f97` with its make rules), the reference that release 1.5 is compared
with.

![Routed layout with the clock gates](runs/clock_gates.png)

The picture is run 31's routed layout with the 68 clock gates in yellow and
the 2,760 flops behind them in orange: slot tables at the north-west,
delay macros on the east with the gain and output channel between them,
skew macros on the south edge, and the trim-fuse keep-out in the southeast
corner. The outline, keep-out, pins, supply taps, macro places,
spare grid and the 8 chains are release 1.4's.

## Release 1.5 against release 1.4

Release 1.4 is run 26's layout of the metal-only fix (its workload power
measured again on that layout at `d3c12f0`), release 1.5 is run 31. The
full table, power by unit at both loads and the path groups with the cause
of each loss are in `runs/16_release_1.5.rst`.

| figure | release 1.4 (run 26) | release 1.5 (run 31) | change |
|---|---|---|---|
| power at full load, typical corner (mW) | 116.95 | 103.51 | -11.5% |
| flip-flops / clock tree / macros / logic at full load (mW) | 51.10 / 12.47 / 32.41 / 20.96 | 41.91 / 12.11 / 32.41 / 17.09 | |
| power on the workload run (mW) | 110.62 | 95.99 | -13.2% |
| clock gates, flops behind them | 4, 416 | 68, 2,760 | |
| clock tree buffers | 1,423 | 1,566 | +10.0% |
| standard cells synthesised, as placed | 50,190, 57,849 | 47,009, 54,963 | -6.3%, -5.0% |
| standard-cell area as placed (um2) | 926,318 | 909,493 | -1.8% |
| worst setup slack, every mode (ns) | +0.721 | +0.900 | |
| worst hold slack, every mode (ns) | +0.086 | +0.088 | |
| hold buffers before the ECO, added by the ECO | 624, 29 | 733, 127 | |
| static IR drop at 1.25 times full load, VDD and VSS | 0.638%, 0.434% | 0.590%, 0.393% | |
| clk_core insertion and skew, slow corner (ns) | 1.261, 0.118 | 1.563, 0.187 | |
| clk_cfg insertion and skew, slow corner (ns) | 1.229, 0.029 | 1.589, 0.037 | |
| wire length (mm) | 2,542 | 2,468 | -2.9% |
| scan chains | 6 x 860, 861, 859 | 8 x 860 | |

## Targets

Figures are from run 31, the recorded sign-off of release 1.5 at commit
`86b4205` (`runs/16_release_1.5.rst`), unless a row says otherwise. The
slow corner is 1.08 V, 125 C and the fast one 1.32 V, -40 C; power is at
the typical corner.

| target | specification | measured | source | state |
|---|---|---|---|---|
| power at full load (release 1.5) | at most 105.2 mW, 90% of release 1.4's 116.95 | 103.51 mW (-11.5%), both bands at full scale and every slot busy | sign-off power and its goal, `+test=full_load` | met |
| power on the workload run (release 1.5) | at most 99.5 mW, 90% of release 1.4's 110.6 | 95.99 mW (-13.2%; release 1.4 on its own layout 110.62) | `make targets` (workload power run) | met |
| standard-cell area as placed (release 1.5) | not above release 1.4's 926,318 um2 | 909,493 um2 (-1.8%) | `make targets`, sign-off placement | met |
| function of release 1.4, cycle for cycle | every port equal | 12 of 12 runs pass on RTL and netlists; every port equal to the folded RTL (`b766f97`) at every edge of the 12 runs; unit comparison proved for 10 units, undecided for the peak detector, slots and split controller | sign-off bench and gatesim, `make compare-release`, `make unit-equiv-all` | met, with 3 units undecided |
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | sign-off bench, `+test=workload` | met |
| coverage | 90% of lines and branches | 98.1% lines (1,150 of 1,172), 95.0% branches (474 of 499) | sign-off coverage | met |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; both mutants of the draw in the new logic caught | sign-off mutants, `doc/verification.rst` | met |
| sign-off faults | each caught | 3 of 3: the gain's saturation compare, port B reading at skew 0, the hold ignored by the split | sign-off faults | met |
| setup, func, bist, tap | slack >= 0 at 8.138 ns | +0.900 ns | sign-off slack | met |
| setup, scan modes | slack >= 0 at 40 ns | +17.14 ns | sign-off slack | met |
| hold, every mode | slack >= 0, 50 ps uncertainty | +0.088 ns (fast corner) | sign-off slack | met |
| clock gate enables | setup and hold of every gate, every mode, both corners | +1.668 ns setup (slow), +0.296 ns hold (fast), 68 gates | sign-off slack (the gates' GATE pins) | met |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | within budget | sign-off sdc, clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off electrical | met |
| crossings | every crossing by a listed scheme | 14 of 14 items | sign-off crossings | met |
| netlist structure | no latch, loop or unread input unless listed | the lockup latch and 16 unread data bits, listed | sign-off structure | met |
| static IR drop | 1.6% at full load (2% at 1.25x) | 0.472% VDD, 0.314% VSS in the full-load run; at 1.25x 0.59% VDD, 0.39% VSS | sign-off ir, `make targets` | met |
| routing, antennas, LVS | clean | clean | sign-off routing, antenna, lvs | met |
| DRC | clean, main and extra rules | 0 markers (sign-off notes that density is not checked and the macros are black boxes) | sign-off drc | met |
| die area at RTL freeze | 3,299,400 to 3,303,000 um2 (release 1.2) | 3,301,191.9 um2 | sign-off goals | met |
| cells, planned size | about 62,000 (corrected after trial synthesis; first estimate about 31,000) | 47,009 synthesised, 54,963 as placed with 828 spares | sign-off size, `make targets` | met |
| SRAM macros | 10 at SLOT_COUNT 4 (first estimate 12) | 10 | `runs/01_slot_count.rst` | met |
| clock tree, per clock | | slow corner: clk_core insertion 1.563 ns mean, skew 0.187 ns over 6,753 flops, memory clocks 1.254 ns; clk_cfg 1.589 ns, 0.037 ns over 220; tck 0.538 ns, 0.012 ns; 68 gates with 2,760 flops behind them | `make targets` (`make clock-report`) | recorded |
| flow against sign-off | 30 ps | extraction on run 31's layout: setup median 1.1 ps pessimistic (memory reads 0.4 ps optimistic, logic paths 49.3 ps pessimistic), up to 6.5 ps optimistic; hold within 6.1 ps. Global route: setup median 29.0 ps, up to 208 ps optimistic | `make correlation`, `runs/16_release_1.5.rst` | open: the global-route estimate, and the logic paths' pessimism |
| starting utilisation | 52% at RTL freeze, which fixed the outline | the kept outline holds release 1.5's smaller netlist at 51.08% after the scan swap, 51.50% with the spares (at most 52.5% in the frozen outline) | floorplan stage, `make check-floorplan` | met |
| aspect ratio, keep-out | 1.6:1, about 10% southeast | 2,298.24 x 1,436.40 um, keep-out 689.76 x 476.28 um, 10.0% | floorplan, `make check-floorplan` | met |
| scan chains | 8, within 2% | 8 x 860, one lockup latch; every gate's test enable on scan_en | `make check-floorplan` | met |
| spare cells | about 1% of placed cells in a regular grid, off halos, keep-out and chains, usable in metal only | 46 groups, 598 gates and flops and 230 ties, all unused; farthest standard cell 288 um from each kind (300 planned) | `make check-floorplan`, `make check-floorplan-bad` | met |
| scan shift on the final netlist | every chain | 8 chains flushed, each out after 860 cycles | `make scan-flush` | met |
| BIST on the final netlist | March C- passes on every macro | all 10 macros pass; a stuck bit is reported on its macro's bit alone | `make gate-bist`, `make gate-bist-fault` | met |
| no unknown control output after reset | four-state run | none, RTL and final netlist; CTRL reads 0 after power-up and after each reset, and the check refuses an expected 2 | `make xcheck`, `make xcheck-rtl`, `make xcheck-bad` | met |
| hand-off views | every view, checked against the layout and flat timing within 10 ps | all views in `build/handoff/`, 6,954 port checks over 5 modes and 3 corners, all within 5.2 ps, and 13 of 13 damaged views refused | `make signoff` (`make handoff`, `make check-views`, `make check-views-bad`) | met |

The specification's first estimate of about 31,000 cells and 12 macros was
made before any synthesis. Trial synthesis corrected it to about 62,000
cells and 10 macros at `SLOT_COUNT` 4 (Size, in the specification, with the
cells of each unit), release 1.1 brought it to 50,211 and release 1.5 to
47,009.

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

- The unit comparison with the folded RTL is undecided for three gated
  units: the peak detector (bounded check clean for 22 cycles), the slots
  and the split controller (TIMEOUT). Their gated stages hold values that
  the folded copy replaces in every cycle, so no register corresponds one
  to one; an invariant tying each stage to its partner while its valid bit
  is set was not written. Every port of the block is equal to the folded
  RTL at every clock edge of the 12 testbench runs (`make compare-release`),
  and the other ten units are proved (`doc/verification.rst`, Unit
  comparison with the folded release).
- The hand-written miters of the release 1.0 comparison left the head with
  the general comparison; against release 1.0 the monitor now times out
  and the split controller ends in ERROR (its hold port is new). Commit
  `b766f97` still holds them, with the monitor proved and the split
  controller undecided.
- Two mutants of the sign-off draw survive, both in the control draw and
  both argued to change no output: the delay line's write pointer without
  a reset, and slot 3's table read enable (`doc/verification.rst`,
  Mutants). No mutant of the draw left a gate open.
- Coverage fell to 98.1% of lines and 95.0% of branches: the cap table's
  arms for |k| = 11 to 16, 18 and 19 in the peak detector are reached only
  with a local peak at those |k|, which no run of the locked testbench has,
  so the cap there is not checked at a peak.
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
- The clock gates cost 0.30 ns of clk_core insertion delay and raised the
  flops' skew from 0.118 to 0.187 ns at the slow corner; the ECO added 127
  hold buffers (29 in release 1.3). The band port group loses 0.25 to 0.37
  ns of setup against release 1.4 in every mode, keeping 1.55 ns or more,
  for the causes given in `runs/16_release_1.5.rst`.
- The flow's extraction reads the deep logic paths about 50 ps pessimistic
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
