# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed layout](runs/routed.png)

The picture is the routed layout after the ECO of the sign-off run at commit
`7352750` (run 9, `runs/06_freeze_signoff.rst`): slot tables at the north-west,
delay macros on the east, skew macros on the south edge, and the trim-fuse
keep-out in the southeast corner.

**Signed off: SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable) from `make signoff` at commit `7352750`,
on the ECO's layout, in all five modes at the slow, typical and fast
corners. One target of the specification is missed: the cell count, about
twice the 31,000 of the plan (listed in `signoff/pending`).

The RTL is frozen (commit `90f4b89`, the BIST status gating over the TAP):
an RTL change from now on needs a reason from a report, a review finding
or a failing test, written in its commit and in `runs/`. The outline is
fixed at 2,412.96 x 1,508.22 um (3,639,275 um2).

## Targets

Figures are from the sign-off run at commit `7352750` (`make signoff`,
record `runs/06_freeze_signoff.rst`, run 9 of `runs/runs.rst`; run 8 at
`567f14f` gave the same figures within 1%) unless a row
says otherwise. The slow corner is 1.08 V, 125 C and the fast one 1.32 V,
-40 C.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | sign-off bench, `+test=workload` | met |
| function against the model | every output sample | 10 of 10 runs pass, RTL and both netlists | sign-off bench and gatesim | met |
| coverage | 90% of lines and branches | 98.5% lines, 96.1% branches | sign-off coverage | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants | met |
| setup, func, bist, tap | slack >= 0 at 8.138 ns | +0.303 ns | sign-off slack | met |
| setup, scan modes | slack >= 0 at 40 ns | +17.33 ns | sign-off slack | met |
| hold, every mode | slack >= 0, 50 ps uncertainty | +0.108 ns (fast corner) | sign-off slack | met |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | within budget | sign-off sdc, clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over | sign-off electrical | met |
| crossings | every crossing by a listed scheme | 14 of 14 items | sign-off crossings | met |
| netlist structure | no latch, loop or unread input unless listed | the lockup latch and 16 unread data bits, listed | sign-off structure | met |
| static IR drop | 1.6% at full load (2% at 1.25x) | 0.46% VDD, 0.31% VSS; at 1.25x 0.58% VDD, 0.39% VSS | sign-off ir, `make targets` | met |
| routing, antennas, LVS | clean | clean | sign-off routing, antenna, lvs | met |
| DRC | clean, main and extra rules | 0 markers | sign-off drc | met |
| power at the workload | | 100.8 mW at the typical corner (25.9 mW in the macros) | sign-off power | recorded |
| clock tree, per clock | | slow corner: clk_core insertion 1.390 ns mean, skew 0.189 ns over 7,516 flops, memory clocks 0.29 ns early; clk_cfg 1.254 ns, 0.028 ns; tck 0.545 ns, 0.028 ns | `make targets` (`make clock-report`) on run 9's layout with its SPEF | recorded |
| starting utilisation | 52% | 52.00% | floorplan stage, `make check-floorplan` | met |
| aspect ratio, keep-out | 1.6:1, about 10% southeast | 2,412.96 x 1,508.22 um, keep-out 10.0% | floorplan | met |
| scan chains | 8, within 2% | 8 x 966, one lockup latch | `make check-floorplan` | met |
| scan shift on the final netlist | every chain | 8 chains flushed | `make scan-flush` | met |
| BIST on the final netlist | March C- passes on every macro | all 10 macros pass; a stuck bit is reported on its macro's bit alone | `make gate-bist`, `make gate-bist-fault` | met |
| no unknown control output after reset | four-state run | none, RTL and final netlist | `make xcheck`, `make xcheck-rtl` | met |
| cells | about 31,000 | 61,701 synthesised (sign-off's count), 69,077 as placed | `make targets`, `runs/01_slot_count.rst` | open (pending): twice the plan |
| SRAM macros | 12 | 10 (SLOT_COUNT 4) | `runs/01_slot_count.rst` | changed by the size rule |

## Using it

The repository needs the machine's `signoff` command for sign-off, the team's
synthesis, layout, simulation and equivalence tools (see `tools/README.rst`),
Verilator, OpenROAD, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the flow
platform in `$FLOW_HOME`, and Python 3 with numpy and pytest.

The test command is

    make test

which runs the model's tests and every testbench run in Verilator. Other
targets:

| target | does |
|---|---|
| `make bench-four-state` | the testbench in the four-state simulator |
| `make slot-probe`, `make slot-probe-four-state` | the workload and full-load runs with a probe in the RTL, whose count of cycles with every slot playing must equal the testbench's |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make early` | sign-off's early checks of the placed layout, every mode |
| `make check-floorplan` | utilisation, keep-out, pins, macros, layers and chains |
| `make signoff-function` | sign-off of lock, design, bench and mutants |
| `make xcheck-rtl`, `make scan-flush`, `make gate-bist`, `make gate-bist-fault` | the project's own simulations (`tools/checks.mk`); `make netlist-checks` runs all of them on the final netlist |
| `make ci` | the steps that CI runs (`.ci/run`): test, signoff-function, place, equiv-placed, early, check-floorplan |
| `make cts`, `route`, `finish`, `eco`, `eco-gds` | the layout stages after placement; the ECO's layout is the one handed over |
| `make signoff` | everything from a clean checkout: synthesis, layout, a sign-off timing run of the finished layout for the ECO's parasitics, the ECO, GDS, the whole sign-off run, the netlist checks and the targets script (about 93 minutes at `THREADS=12`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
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
| `constraints/` | SDC by mode |
| `flow/` | layout stage scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the team's tools |
| `runs/` | run table and records |

## Open items

- The cell count is about twice the 31,000 of the plan (61,701 synthesised,
  69,077 as placed). The locked limits give sign-off 62,000 as the planned
  size, so its size check passes where the specification is missed; the row
  stands in `signoff/pending` under the targets script.
- The block has 10 SRAM macros, not the plan's 12: SLOT_COUNT is 4 by the
  size rule (`runs/01_slot_count.rst`).
