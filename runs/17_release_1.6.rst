Release 1.6: interlocks, status and scan_en
===========================================

Release 1.6 mends seven defects of release 1.5 in the RTL and times
scan_en in the scan modes. Each defect has a testbench run that fails on
release 1.5's RTL (``c2f85c3``) and passes now (the verification plan,
Testbench). This record keeps the runs that decided the release. All of
them are ``make signoff THREADS=10 SIGNOFF_JOBS=10`` from a clean clone,
with the build folder linked under ``/var/cache``.

The RTL change
--------------

=========================================  ===========================================================
change                                     what it mends
=========================================  ===========================================================
BLOCK_COUNT and ERROR0 .. SIGNAL1 behind   the count moved about seven cycles after the energies, so
one clock gate enabled by block_done       equal counts could bracket halves of two blocks
start needs ENABLE clear in its cycle;     a BIST start and a CTRL write of ENABLE could both be
ENABLE refused while the controller        accepted around the start's edge
accepts a start or has left idle
TABLE_INVALID set at the edge at which     ENABLE was accepted one cycle after a run's end, and a run
func_off falls, also when a core reset     cut by a core reset left the tables overwritten with the
stops the run; kept by a reset of one      bit clear
side alone
zero-skew choice carried with the read     a skew change from 0 read one or two ticks as zero
monitors and block counter take the        a block cut by a BIST start with 10 to 15 samples out was
output valid masked by BIST_ACTIVE         counted with samples that never left
every core flop the register file reads    the asynchronous core reset could reach the gate latch of
cleared by core_sreset; request            a register and bresp differently, or mix rdata bits
synchroniser without reset
table write acknowledged at the edge at    found by the review of the mends (F1): with IDLE cleared
which the macro wrapper registers it       synchronously, a write at a core reset's start was answered
                                           OKAY but not written
=========================================  ===========================================================

``make compare-release COMPARE_RELEASE=9c1c1af`` at ``61db760`` found every
port equal to release 1.5 at every edge of the 12 runs of that time, so
none of those runs had reached a defect. With the table write's
acknowledgement one core cycle later (``f206ca1``) the write responses move
by up to one clk_cfg cycle, and the comparison with release 1.5's
testbench then differs from the first table write on in 11 of the 12 runs;
the testbench's own checks pass.

``make reset-crossing`` finds no flop that the core reset clears
asynchronously on a path into a clk_cfg capture; on release 1.5's netlist
it finds 54 (the verification plan, Reset crossings).

Run 33: scan_en timed, stopped at global route
-----------------------------------------------

The first layout of the mended RTL and of scan modes with scan_en free
(``61db760``, 47,439 cells by synthesis) stopped at the route stage's own
check:

.. code-block:: text

   scan_capture_slow      setup   -2.398 ns, TNS   -17.779; hold    0.193 ns, TNS     0.000
   scan_shift_slow        setup   -2.398 ns, TNS   -17.779; hold    0.193 ns, TNS     0.000
   Error: pnr_stage.tcl, 6 timing at global route too far off to route in detail: setup -2.398 ns, hold 0.101 ns

Every failing path ran from scan_en through the scan-out gate to
scan_out (``scan_en (in) 21.513 ... scan_out_gate_5/X 23.074 ...
scan_out[5] 23.479``, required 21.080). With a 20 ns input budget and a
20 ns output budget in a 40 ns cycle, any logic from scan_en to scan_out
fails, and the test protocol could not give the first bit after capture
at 20 ns when scan_en rises at 20 ns. The scan outputs are now gated by
the TAP's test mode register (``1e0c528``): they show the last cell of
their chain in shift and capture and stay 0 outside test mode. The
equivalence drops scan_out on both sides, and the floorplan check wants
the gate on test_mode; it refused the scan_en-gated stitching of this run
on all 8 chains.

Run 34: first whole run
-----------------------

``c3ff223`` with ``--record``. The layout closed (setup +0.812 ns, hold
+0.074 ns, 103.58 mW), and sign-off failed four checks:

.. code-block:: text

   FAIL  gatesim      fail final/test=tap: ... BENCH ERROR scan_out is not zero outside shift
   FAIL  exceptions   fail paths: 1 of 22 exceptions match no path in any mode: set_false_path at constraints/cfr_tap.sdc:22
   FAIL  constrained  fail output_delay/tap: 8 outputs have no set_output_delay: scan_out[0], ...
   FAIL  faults       error split_hold_ignored: patch exited with 1 ...; fail skew_read_at_zero: no item of bench:run/test=changes went from pass to fail

* The testbench's monitor still held scan_out to 0 whenever scan_en was
  low. It now follows test mode from the testbench's own TAP operations
  (``a9cd5e9``) and passed at gate level on this run's final netlist.
* In the tap mode test mode is free, so scan_out moves, and the false path
  to it matched no path because scan_out has no delay there. The tap mode
  now holds the scan-out gates closed (``efe8389``). On this layout
  ``signoff run --only constrained,exceptions,sdc,slack,clocks`` then
  passed. That commit's message calls this layout run 33's.
* The split fault's context line had changed, and the skew fault no longer
  reached a port, since a tick issued at skew 0 no longer takes port B's
  data. Both faults follow the RTL now (``46b288c``), and their runs
  refuse them.

Run 35, at ``efe8389``, rebuilt the same layout (the same slack, power and
area) and failed gatesim alone, since the monitor's change came after it.
Its netlist checks, targets, views and floorplan check passed.

Run 36: the recorded run
------------------------

``f206ca1`` (the mends, F1 included) with ``--record``: SIGNOFF PASS with
30 checks passed, and make signoff exited 0 after the netlist checks,
targets, hand-off views, the refusal of 13 damaged views and the floorplan
check of the finished layout.

.. code-block:: text

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS standard-cell area as placed 908,494 um2, at most 926,318 um2
   PASS power on the workload run 95.64 mW, at most 99.5 mW
   PASS static IR drop on VDD at 1.25 times full load 0.58% (0.462% in the power run), at most 2.0%
   PASS static IR drop on VSS at 1.25 times full load 0.39% (0.313% in the power run), at most 2.0%
   scan flush: PASS; xcheck: PASS; gate BIST: PASS; check-views: PASS; 13 of 13 damaged cases refused

The worst setup path is the gain's multiply of band 0
(``u_delay[0].out_q[7]`` to ``u_gain[0].rounded_q[15]``, +0.723 ns), the
path that has bounded the block since release 1.1; the mends add no logic
to it, and its slack moved with the new placement (+0.900 ns in run 31).
The scan modes now read +15.70 ns of setup, bounded by scan_en at the scan
flops (+17.14 ns in run 31, when scan_en was held).

scan_en against the scan flops and the clock gates, from an OpenSTA query
of sign-off's ``final.odb`` and SPEF in each scan mode (``report`` of the
worst path from scan_en, the same in shift and capture):

=========================================  ==============  ==============
endpoints                                  setup, slow     hold, fast
=========================================  ==============  ==============
scan enables of the scan flops             +15.70 ns       +0.570 ns
test enables of the 67 clock gates         +15.81 ns       +0.722 ns
=========================================  ==============  ==============

The hand-off models of both scan modes carry setup and hold arcs of
scan_en against clk_core and clk_cfg, and ``make check-views`` held them
to flat timing with the other arcs.

Run 37: the release run
-----------------------

``babba79`` (run 36's RTL, constraints and flow, with the ``bist_release``
and ``table_reset`` runs and run 36's recorded figures) with
``--release``: SIGNOFF PASS under the release bars with 31 checks passed,
and make signoff exited 0 after 27 minutes. Its netlists and DEF are byte
for byte run 36's, and its GDS has the same size.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   PASS  mutants      ... 28 of 30 caught ...; ... 18 of 20 caught ...
   PASS  coverage     ... 98.211 % ..., 1153 of 1174 covered; 95.6 % ..., 478 of 500 covered
   PASS  drc          3 of 3 items passed; note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels

The surviving mutants are the divider's saturation bit 8, bist_end's reset
inverted, and the two control mutants of earlier releases (the
verification plan, Mutants).

Before and after
----------------

Release 1.5's figures are run 31's as its release record gives them;
release 1.6's are run 36's.

=====================================================  ====================  ====================
figure                                                 release 1.5 (run 31)  release 1.6 (run 36)
=====================================================  ====================  ====================
power at full load, typical corner (mW)                103.51                102.92
power on the workload run (mW)                         95.99                 95.64
standard cells synthesised                             47,009                47,383
standard-cell area as placed (um2)                     909,493               908,494
worst setup slack, func, bist, tap (ns)                +0.900                +0.723
worst setup slack, scan modes (ns)                     +17.14                +15.70
worst hold slack, every mode (ns)                      +0.088                +0.084
hold buffers added by the ECO                          127                   57
clk_core insertion and skew, slow corner (ns)          1.563, 0.187          1.484, 0.148
clk_cfg insertion and skew, slow corner (ns)           1.589, 0.037          1.515, 0.033
clock gates, flops behind them                         68, 2,760             67, 2,760
static IR drop at 1.25 times full load, VDD and VSS    0.590%, 0.393%        0.58%, 0.39%
wire length (mm)                                       2,468                 2,490
=====================================================  ====================  ====================

Not run on this release: the correlation of the flow's timing with
sign-off's (``make correlation``), the power report by unit and the unit
comparison (``make unit-equiv-all``), whose reference is release 1.4's
folded RTL and which the mended units no longer equal by design.
