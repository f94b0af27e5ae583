# Actinolite-CFR

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two and limits the peaks of their composite envelope by
peak windowing before the upconverters. It is one flat block (`cfr_top`) in
IHP SG13G2 at 122.88 MHz, with four window slots, ten SRAM macros, full scan
on 8 chains, an IEEE 1149.1 TAP and March C- memory BIST.

![Placed layout](runs/placed.png)

The picture is the placed design (run record `runs/03_first_placement.rst`):
slot tables at the north-west, delay macros on the east, skew macros on the
south edge, and the trim-fuse keep-out in the southeast corner.

The design is **not signed off**. It has been carried through detailed
placement; clock trees, routing and the full sign-off run are the next work.

## Targets

Figures are from commit `1e332fe` unless a row says otherwise. Slow corner
is 1.08 V, 125 C.

| target | specification | measured | source | state |
|---|---|---|---|---|
| throughput per band | 1,000 samples per 1,000 cycles | 1,000 | testbench `+test=workload`, sign-off bench | met |
| function against the model | every output sample | 10 of 10 runs pass | sign-off bench (Verilator), four-state simulator | met |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants | met |
| core clock in five modes | 8.138 ns, closed in every mode | func +0.853 ns WNS at placement, ideal clocks | `runs/03_first_placement.rst` | open: no clock tree or parasitics yet |
| setup / hold uncertainty | 0.25 ns / 50 ps | in every mode's constraints | sign-off early, five modes | met in the constraints |
| port budgets | band in 3.3, out 3.7, AXI 8.1, TAP and scan 20 ns | from the mean clock arrival | sign-off early, five modes | met in the constraints |
| starting utilisation | 52% | 51.98% | `make check-floorplan` | met |
| aspect ratio | 1.6:1 | 2,412.96 x 1,508.22 um | floorplan | met |
| keep-out | about 10%, southeast | 724.32 x 502.74 um, 10.0% | `make check-floorplan` | met |
| scan chains | 8, within 2% | 8 x 966, one lockup latch | `make check-floorplan` | met |
| placed netlist equals RTL | proof | equivalent (scan_en low) | `make equiv-placed` | met |
| static IR drop | 1.6% at full load (2% at 1.25x) | not measured | | open |
| cells | about 31,000 | 61,821 synthesised | `runs/01_slot_count.rst` | open: twice the plan |
| SRAM macros | 12 | 10 (SLOT_COUNT 4) | `runs/01_slot_count.rst` | changed by the size rule |
| BIST on the final netlist | March C- passes on every macro | passes on the placed netlist, all 10 macros | `make gate-bist` | open until the routed netlist |
| scan shift on the final netlist | every chain | 8 chains flushed on the placed netlist | `make scan-flush` | open until the routed netlist |
| no unknown control output after reset | four-state run | none on the RTL and the placed netlist | `make xcheck`, `make xcheck-rtl` | met so far |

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

- Clock trees, routing, GDS, parasitics and the sign-off run in all five
  modes at the slow and fast corners.
- Static IR drop with the ten supply taps at the full-load workload.
- The cell count is about twice the 31,000 of the plan (`runs/01_slot_count.rst`).
- Coverage is not yet measured.
