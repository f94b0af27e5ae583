# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed layout](runs/routed.png)

The picture is the routed design of the first sign-off run
(`runs/04_first_signoff.rst`): slot tables at the north-west, delay macros on
the east, skew macros on the south edge, and the trim-fuse keep-out in the
southeast corner.

The design is **not signed off**. The first full sign-off run on the routed
layout passed 24 checks and failed six (structure, crossings, DRC, slack,
electrical and record), listed in `signoff/pending` and below.

## Targets

Figures are from the sign-off run of commit `036ea6d` (`make signoff`,
record `runs/04_first_signoff.rst`) unless a row says otherwise. The slow
corner is 1.08 V, 125 C and the fast one 1.32 V, -40 C.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | sign-off bench, `+test=workload` | met |
| function against the model | every output sample | 10 of 10 runs pass, RTL and both netlists | sign-off bench and gatesim | met |
| coverage | 90% of lines and branches | 98.5% lines, 96.1% branches | sign-off coverage | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants | met |
| setup, func, bist, tap | slack >= 0 at 8.138 ns | -0.036 ns, one BIST compare path | sign-off slack | open (pending) |
| setup, scan modes | slack >= 0 at 40 ns | +17.05 ns | sign-off slack | met |
| hold, every mode | slack >= 0, 50 ps uncertainty | +0.085 ns (fast corner) | sign-off slack | met |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | within budget | sign-off sdc, clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | 2 macro output pins over (76 and 68 fF against 64) | sign-off electrical | open (pending) |
| crossings | every crossing by a listed scheme | TAP capture of the fail bits not qualified | sign-off crossings | open (pending) |
| static IR drop | 1.6% at full load (2% at 1.25x) | 0.47% VDD, 0.32% VSS | sign-off ir | met |
| routing, antennas, LVS | clean | clean | sign-off routing, antenna, lvs | met |
| DRC | clean, main and extra rules | one marker, TM1.b beside a north tap bar | sign-off drc | open (pending) |
| power at the workload | | 102 mW at the typical corner (26 mW in the macros) | sign-off power | recorded |
| starting utilisation | 52% | 51.98% | `make check-floorplan` | met |
| aspect ratio, keep-out | 1.6:1, about 10% southeast | 2,412.96 x 1,508.22 um, keep-out 10.0% | floorplan | met |
| scan chains | 8, within 2% | 8 x 966, one lockup latch | `make check-floorplan` | met |
| scan shift on the final netlist | every chain | 8 chains flushed | `make scan-flush` | met |
| BIST on the final netlist | March C- passes on every macro | all 10 macros pass | `make gate-bist` | met |
| no unknown control output after reset | four-state run | none, RTL and final netlist | `make xcheck`, `make xcheck-rtl` | met |
| cells | about 31,000 | 61,920 synthesised, 69,233 as placed | `make targets`, `runs/01_slot_count.rst` | open (pending): twice the plan |
| netlist structure | no latch, loop or unread input unless listed | the lockup latch was not listed in this run; it is listed now | sign-off structure | open until the next run |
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
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make equiv-placed` | the placed netlist against the RTL |
| `make early` | sign-off's early checks of the placed layout, every mode |
| `make check-floorplan` | utilisation, keep-out, pins, macros, layers and chains |
| `make signoff-function` | sign-off of lock, design, bench and mutants |
| `make xcheck-rtl`, `make scan-flush`, `make gate-bist` | the project's own simulations (`tools/checks.mk`) |
| `make ci` | all of the above that CI runs (`.ci/run`) |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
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

- One setup miss of 36 ps on a BIST compare path and two macro output pins
  over their capacitance limit. A trial of the ECO stage on the routed
  database fixed both, with slack, electrical, clock and routing checks
  passing on its layout (`runs/05_eco_trial.rst`), but `make signoff` does
  not take the ECO's views yet.
- One DRC marker (TopMetal1 spacing beside a north supply tap bar), which
  the grid stage must avoid as it already does above the keep-out.
- `runs/signoff.csv` for the sign-off command's record check is not written
  yet.
- The TAP's capture of the BIST fail bits must be qualified by the
  synchronised done flag (a one-line RTL change, then a full rebuild).
- The lockup latch is now listed for the structure check, which failed on it
  in the recorded run.
- The cell count is about twice the 31,000 of the plan.
- RTL freeze has not been declared, so the outline still follows the netlist.
