Release 1.5: power recovery
===========================

Release 1.5 keeps release 1.4's function and lowers its power by clock
gates written into the RTL (the plan is in the specification, Power).
This record keeps the runs that decided it.

Power of release 1.4's function (run 28)
----------------------------------------

Release 1.4's RTL, model and testbench patches were folded into the
source at commit ``1a01874`` (``b766f97`` with the make rules), and run 28
laid that RTL out with release 1.4's scripts (``make eco-gds THREADS=8``,
17 minutes from synthesis to GDS). Synthesis gave 50,200 cells, 6,935 of
them registers. The pre-ECO timing run read setup +0.738 ns and hold
+0.060 ns. Both power runs then ran on the ECO's layout, each as
``signoff run signoff/cfr.toml --only power`` with its own output folder
(``make power-runs``):

====================  =========  ========
figure                full load  workload
====================  =========  ========
power_mw              117.15     110.76
sequential            50.91      48.08
clock tree            12.52      12.35
macros                32.41      30.47
combinational         21.31      19.86
====================  =========  ========

This is 0.2 mW above release 1.4's own layout (116.95 mW, run 26), from a
new placement and tree of almost the same netlist. The tables below are
written by ``make power-report`` from these two runs. Combinational cells
are given to the unit of the registers or macros that they drive. The load
fraction of a register is the fraction of cycles in which its output
changes, a lower bound of the cycles in which it loads.

.. include:: 16_power_run28.inc

Three things stand out. Every macro is enabled exactly in the cycles whose
data the function uses, so the macros' 32.4 mW cannot be cut by enables.
1,959 registers change in under 1% of the cycles and still draw 9.5 mW,
mostly clock pin power. And the registers that load every second cycle
(the interpolators' tap lines, the skew line's pointer and stages) or only
for a local peak (the divider) load the same value or a value that nobody
reads in the other cycles.

The RTL change
--------------

The plan was reviewed before the RTL changed (E1 to E7 in the design
review). Each unit's change is a commit of its own, with its reason from
run 28's power report:

=========================================  ===========================================================  ==================
change                                     reason in run 28 (full load)                                 estimated saving
=========================================  ===========================================================  ==================
divider pipeline of ``cfr_peak``           5.14 mW in stages that load in every cycle, although a       4.15 mW
                                           local peak comes in 40% of the cycles (3.6% on the
                                           workload)
tap lines and even sample of ``cfr_hbi``   5.18 mW in 800 registers that load every second cycle or     2.66 mW
                                           less through a hold multiplexer
pointer, zero-skew stages, output and      0.90 mW and 0.41 mW in registers that load at ticks, and     0.77 mW with the
fill count of ``cfr_skew``                 a full fill count                                            delay line's count
fill count and window stages of            the four stages of h load the same value in every cycle      0.42 mW
``cfr_delay``                              (0.36 mW)
excess stages of ``cfr_slot``              0.92 mW in 192 registers behind the slots' datapath gate,    1.10 mW
                                           which is open in every cycle at full load
mantissas and shared multiplier of         1.27 mW in 207 registers and 0.87 mW in the 37x16            2.38 mW
``cfr_split``                              multiplier, for one result a block
energies, counters and configuration of    1.80 mW in 411 registers that held through multiplexers      1.99 mW
``cfr_regs``
=========================================  ===========================================================  ==================

The 12 testbench runs passed on the whole change before the commits
(``make bench``), and ``make compare-release`` against ``b766f97`` found
every port equal at every edge of the 12 runs on the final RTL. The units
were not simulated one commit at a time.

First gated layout (run 29)
---------------------------

Run 29 laid out an earlier version of the gated RTL, before the review,
with release 1.4's scripts: it zeroed the divisor multipliers' operands,
gated the skew input register, and left out the slots' excess stages and
the fill counts. It read 105.36 mW at full load and 97.33 mW on the
workload, 11.79 mW (10.1%) below run 28 at full load and 0.16 mW over the
limit of 105.2. Its flip-flops fell by 7.8 mW and its combinational logic
by 4.1 mW, but the clock tree did not fall at all (12.59 mW against 12.52):
the tree builder gave each gate a tree of its own and hung the gates on
inner nets of the root's tree, which took the clk_core tree from 1,335 to
1,698 buffers. The estimate had counted a leaf buffer's share for every
gated register.

Gated RTL with release 1.4's scripts (run 30)
---------------------------------------------

Run 30 laid out the final RTL (commit ``84fa30d``) with release 1.4's
scripts, 21 minutes to GDS at 6 threads, and ran both power runs on it:

====================================  =========  =========  ========  ========
figure                                run 28     run 30     change    limit
====================================  =========  =========  ========  ========
power at full load (mW)               117.15     103.27     -11.8%    105.2
power on the workload (mW)            110.76     95.86      -13.5%    99.5
flip-flops, full load (mW)            50.91      42.01
combinational, full load (mW)         21.31      17.06
clock tree buffers and gates (mW)     12.52      11.80
macros (mW)                           32.41      32.41
synthesised cells, area (um2)         50,190     47,009
                                      750,917    724,862
standard-cell area as placed (um2)    n/m        910,154              926,318
clock gates                           4          68
clk_core tree buffers                 1,335      1,689
pre-ECO setup, hold (ns)              +0.738     +0.906
                                      +0.060     +0.066
====================================  =========  =========  ========  ========

(n/m: not measured.) The saving, 13.9 mW at full load and 14.9 mW on the
workload, is within 0.3 mW of the plan's estimate of 13.6 and 15.0. The
divider, the split controller and the register file lost most of their
power (u_peak 7.58 to 3.55 mW, u_split 3.15 to 0.53, u_regs 2.46 to 0.96),
and each interpolator 1.3 mW. The scan flush (8 chains of 860), the
four-state reset with CTRL read back, its refusal of a wrong value, and
gate-level BIST with and without a stuck bit passed on run 30's final
netlist.

Flow timing against sign-off: the 36 ps at the median
------------------------------------------------------

On run 26's layouts the flow's extraction read setup 35.6 ps pessimistic at
the median of sign-off's worst 100 endpoints, where run 17 had read about
0. ``make correlation`` on runs 26, 28 and 30 (the last with
``PNR_RESULTS`` and ``PRE_ECO_OUT`` pointed at run 30's folders) gave
(flow less sign-off, ps):

=======================  ======  ======  ======  ====
layout, extraction       mean    p10     median  max
=======================  ======  ======  ======  ====
run 26, setup            -34.5   -100.6  -35.6   +5.3
run 28, setup            -19.8   -59.1   -2.9    +5.9
run 30, setup            -17.9   -58.4   -0.7    +7.4
run 30, hold             -0.8    -4.4    -0.2    +3.8
=======================  ======  ======  ======  ====

The extraction did not change. The worst 100 endpoints hold two kinds of
path: memory reads (a macro to its ``*_dout_q`` flop), which the flow reads
within a few ps of sign-off, and deep logic paths of about 34 stages in the
monitors, gain, split controller and slots, which it reads 50 to 60 ps
pessimistic on every layout. The median falls in whichever kind fills more
than half of the 100:

=======  ========================================  ==============================================
layout   logic endpoints, their median (ps)        memory-read endpoints, their median (ps)
=======  ========================================  ==============================================
run 26   54, -61.6                                 46, +1.9
run 28   44, -51.8                                 56, +0.6
run 30   38, -49.5                                 62, +1.7
=======  ========================================  ==============================================

With sign-off's own SPEF read into the flow's session, the logic paths read
-0.5 ps at the median, so the difference is in the parasitics, not in the
timer. On the logic paths the whole difference is cell delay (+45 ps on run
30, +58 ps on run 26), from loads about 1.7% heavier a stage, while the
wire delays agree within 0.2 ps. The flow's extraction reads short nets
heavier than sign-off's (1.163 times below 2 fF, 1.090 at 2 to 5 fF, 1.009
above 50 fF, 1.049 over all nets on each of the three layouts), about 0.09
fF a pin plus 0.6% of the net. The corner scale of 1.066 in the flow's
settings matches the whole-die total, which is why long nets and memory
reads agree. Via resistance (total 9.73 against 9.77 Mohm), the clock path
and CRPR (+0.2 and -2.8 ps on the logic paths), the spare cells, the
coupling capacitance and the extractor's options were each measured and
ruled out.

A scale fitted to the nets below 20 fF (slow 1.048, fast 0.823) brings the
median within 30 ps on all three layouts, but makes paths on long nets up
to 31.4 ps optimistic and leaves the logic paths 23 to 40 ps pessimistic.
The flow keeps 1.066, which errs on the pessimistic side, and the
correlation is read by kind of endpoint. The ECO repairs on sign-off's own
SPEF, so the layout does not depend on this scale.

Recorded sign-off (run 31)
--------------------------

Run 31 is ``make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
from a clean clone of ``86b4205``, the final RTL with the layout scripts that
place each gate at its flops' centre. It took 95 minutes: 16 from synthesis
to the ECO's GDS, 62 in the sign-off run (DRC 62 of them, the rest in
parallel) and 13 in the workload run, the netlist checks, targets and
views.

The placement stage moved the 68 gates by 87 um on average to the centre of
their flops. The tree builder gave them 641 buffers in their own trees, at
most 7 loads a net, and hung them 0.34 to 0.82 ns ahead of their flops at
the slow corner. The global route left 23 gcell edges over their adjusted
capacity by one track each after repair, all with free tracks, the router
no violation, and the ECO added 127 hold buffers.

::

  PASS  slack        105 of 105 items passed, 392 s
  PASS  power        5 of 5 items passed, 811 s
  PASS  ir           2 of 2 items passed, 1017 s
  PASS  drc          3 of 3 items passed, 3720 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 36 s
  SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record
  figures: power_mw=95.989                          (workload run)
  PASS standard-cell area as placed 909,493 um2, at most 926,318 um2
  PASS power on the workload run 95.99 mW, at most 99.5 mW
  PASS static IR drop on VDD at 1.25 times full load 0.59% (0.472% in the power run), at most 2.0%
  PASS static IR drop on VSS at 1.25 times full load 0.39% (0.314% in the power run), at most 2.0%
  targets: 0 missed
  targets-bad: the workload run over its limit was refused

Its goals were the die area and throughput of the locked limits and the
new goal of at most 105.2 mW at full load, which it met at 103.51 mW. Setup
slack was +0.900 ns and hold slack +0.088 ns over every mode. The gates'
enables, timing endpoints of their own, had +1.668 ns of setup at the slow
corner (the product stage's gate behind the local-peak compare) and +0.296
ns of hold at the fast corner, over the five modes.

The scan flush (8 chains of 860), the four-state reset with CTRL read back
and its refusal of an expected 2, and gate-level BIST with and without a
stuck bit passed on the final netlist. The hand-off views passed their check
(6,954 port checks over the five modes at three corners, within 5.2 ps of
flat timing), and 13 of 13 damaged views were refused.

``make signoff`` then ended with an error from its last step: the floorplan
check still held the utilisation after the scan swap to 52 +/- 0.5%, which
the smaller gated netlist in the kept outline misses (51.08%). The check was
changed at ``049949a`` to hold a kept outline to at most 52.5%, as release
1.1 had done with release 1.0's outline, and on run 31's finished layout it
passes every item. The release run builds with the changed check.

Correlation on run 31's layout (``make correlation``, ps, flow less
sign-off):

=========================  =====  ======  ======  ======  ======
extraction                 ends   mean    p10     median  max
=========================  =====  ======  ======  ======  ======
setup                      100    -14.9   -57.8   -1.1    +6.5
setup, memory reads        66     +0.5    -1.6    +0.4    +6.5
setup, logic               34     -44.9   -74.8   -49.3   -5.3
hold                       100    -2.3    -6.1    -1.9    +3.5
=========================  =====  ======  ======  ======  ======

At global route the flow reads setup 29.0 ps optimistic at the median and
up to 208 ps optimistic, and hold 30.3 ps optimistic at the median, which is
why the pre-ECO repairs keep their aim of 0.12 ns above the clock.

Release 1.5 against release 1.4
-------------------------------

Release 1.4 is run 26's layout of the metal-only fix, with its sign-off run
(``cfr_eco``) at full load and a workload power run of the same
configuration on the same layout, made for this comparison at ``d3c12f0``
(110.62 mW). Release 1.5 is run 31. The table is written by
``scripts/release_compare.py`` from both sign-off reports, the workload runs,
the layout folders and the closure records; release 1.4's stages before the
fix are release 1.3's, whose layout it carries.

.. include:: 16_release_compare.inc

The synthesised netlist lost 3,181 cells (6.3%), mostly the enable
multiplexers that the gates replace, and the placed area fell 1.8%. The
clock trees grew by 143 buffers and their insertion delay by 0.30 ns on
clk_core at the slow corner, since each gate hangs ahead of its flops with
a tree of its own below it. The skew over all flops rose from 0.118 to
0.187 ns, and the ECO added 127 hold buffers where release 1.3's added 29.
Worst setup and hold slack both improved.

Power by group and unit at both loads, release 1.4 (run 26) and then
release 1.5 (run 31), written by ``scripts/power_report.py``. The unit
tables give each unit's flops, logic, macros and gates, and the clock trees
by clock:

.. include:: 16_power_run26.inc

.. include:: 16_power_run31.inc

Path groups against release 1.4
-------------------------------

Worst slack of each path group by mode at the final stage (sign-off's
parasitics), from the closure records of both layouts (``make
closure-record``; release 1.4's from run 26's databases):

.. include:: 16_group_compare.inc

Five rows lose more than 0.1 ns, all of them the band port group's setup.
In func, tap and the two scan modes the worst path is
``u_gain[0].valid_delay[1]`` to ``m_axis_b0_tvalid``, a register straight
to an output port with the specification's output delay of 3.7 ns. The loss
appears at the clock tree stage. With ideal clocks at placement the path had 2.228 ns in release 1.5
against 2.272 in release 1.4, and after the tree 1.445 against 1.818 ns:
the launching flop's clock arrives later by the growth of clk_core's
insertion delay (1.261 to 1.563 ns mean at the slow corner), and an output
path has no capture clock in the block to take the same delay back. The
group keeps 1.598 ns in func and 1.552 ns in tap, and the hand-off
constraints carry the new latency.

In bist the worst band path is an input, ``s_axis_b0_tvalid`` to the skew
line's input register ``u_skew[0].held_data[23]`` (2.146 against 2.513 ns;
release 1.4's worst was the same path of band 1). This loss is there
already at placement with ideal clocks (2.458 against 2.762 ns), so it is in
the path itself. Timed on both final layouts with ideal clocks, the data
arrives at 5.266 ns in release 1.5 against 4.540 ns: the input buffer now
drives 0.120 pF (0.017 pF before), a repair buffer on the accept signal
another 0.143 pF, and the synthesised select of the register's multiplexer
has one more level (an or2_2 of 0.363 ns). The larger loads are longer
wires from the west-edge pin to the skew line's input logic in the new
placement. The path keeps 2.146 ns. Every other group gained or lost less
than 0.1 ns; the gains of 0.14 to 0.65 ns come from the smaller netlist and
its shorter wires.

Release run (run 32)
--------------------

Run 32 is ``make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``
from a clean clone of ``9c1c1af``, which holds run 31's recorded figures and
the changed floorplan check. It exited with 0 after 50 minutes:

::

  PASS  drc          3 of 3 items passed, 1324 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 30 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels
  targets: 0 missed
  check-views: PASS
  13 of 13 damaged cases refused
  PASS: 0 check(s) failed                            (floorplan check)

Its synthesised netlist, final netlist and ECO DEF are byte for byte run
31's, and its GDS has the same size with 2,658 bytes different (the
header's dates). Power, slack, area and drop are run 31's to the last digit
(103.51 mW, +0.900 and +0.088 ns, 909,493 um\ :sup:`2`), and the workload
run read 95.99 mW again. Under the release bars sign-off left out the kit's
extra DRC rules ("this is a release of over 10,000 cells"); run 31 ran them
on the same GDS and found none. The scan flush, the four-state reset with
its refusal, gate-level BIST with and without a stuck bit, the views'
check (6,954 port checks within 5.2 ps) and the floorplan check passed.
