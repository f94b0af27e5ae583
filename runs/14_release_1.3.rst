Release 1.3: spare cells for metal-only changes
===============================================

Release 1.3 is release 1.2 with spare cells placed for a later fix in metal
only, and with the testbench run that the gain's saturation compare had
lacked. The RTL is that of ``ca69168``, and ``make synth`` gave run 13's
netlist again, byte for byte (sha256 ``46d1d844``). The outline, pins,
keep-out, taps and macro places are those of release 1.2. The spare-cell
plan (Spare cells, in the specification) was written and reviewed before the
layout run that decided it, and revised after the review (findings C1 to C8
of the design review).

Spare-cell trials (runs 19 and 20)
----------------------------------

Run 19 built the first plan: 50 groups of 12 cells with a plain reset flop
whose reset was tied high, on an 11 x 8 grid. It was stopped in its whole
sign-off run once the review had shown that a fix flop could not get its
reset without breaking the fanout limit (C4) and would stay off the scan
chains (C5). Before that its pre-ECO slack and electrical checks had passed
(setup +0.849 ns, hold +0.052 ns before the ECO), and so had 10 checks of
the whole run, equivalence, structure, bench and placement among them.
Equivalence and structure needed no entry for the spares.

Run 20 built the revised plan at commit ``52833e5``: 46 groups of 13 cells
with two scan flops each, every flop on the clock and reset of its
neighbours. It reached the finished layout (slack after the clock tree
+0.993 ns, hold +0.100 ns, 21 overflowing gcell edges after repair) and was
stopped in its pre-ECO timing run when the testbench's new run landed, so
that the recorded run would hold both. Its layout is the same as run 21's
up to the finished database.

==============================================  ====================  ====================
figure                                          run 19                run 21
==============================================  ====================  ====================
groups, cells each                              50, 12 + 4 ties       46, 13 + 5 ties
spare flops                                     50 sg13g2_dfrbpq_1    92 sg13g2_sdfrbpq_1
flop reset                                      tied high             the clock's reset
starting utilisation with the spares            52.18%                52.30%
farthest standard cell from a group             288 um                284 um
slack after the clock tree, setup / hold        +0.962 / +0.100 ns    +0.993 / +0.100 ns
global route overflow after repair (edges)      22                    21
==============================================  ====================  ====================

Layout and sign-off (run 21)
----------------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``9bb8af9`` ended in SIGNOFF PASS after 66 minutes, 49 of them in
DRC:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 715 s
   PASS  lvs          12 of 12 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 2934 s
   PASS  faults       2 of 2 items passed, 26 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... synth_cells=50211 die_area_um2=3.3012e+06 cell_area_um2=9.2632e+05
   wire_length_um=2.5412e+06 power_mw=116.95 setup_slack_ns=0.72077 hold_slack_ns=0.086046

The netlist checks passed on the ECO's netlist: the scan flush of 8 chains
(7 of 860 cells and one of 859, the same order as in release 1.2, one
lockup latch), BIST on all 10 macros and with a stuck bit, and the
four-state reset on the netlist and on the RTL. The targets script passed
(57,849 logic cells as placed, drop at 1.25 times full load 0.64% on VDD
and 0.43% on VSS), and so did the check of the hand-off views, whose
netlists, GDS and SPEF hold the spares. ``make check-views-bad`` on run
21's views refused every damaged case.

Equivalence with the synthesised netlist proved its 6,934 registers, 108
outputs and 1,712 macro inputs; the spares add no compare point. The RTL
check keeps its note that 719 of 22,700 compare points, the gain's rounded
products, rest on random cycles (718 of 22,702 in run 17). LVS and DRC saw
the spares as ordinary cells.

Release run (run 22)
--------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``c1bfe61`` (run 21's records and ``runs/signoff.csv`` committed)
ended in SIGNOFF PASS under the release bars after 50 minutes, 26 of them
in DRC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels

Its synthesised netlist, the ECO's DEF and netlist are byte for byte those
of run 21, and its GDS has the same size with 2,676 bytes different, so
every figure above holds for it. The netlist checks, the targets script and
the check of the hand-off views passed again (6,954 port checks, the
largest difference 2.7 ps). This is release 1.3.

Spares in the layout
--------------------

The floorplan check held the placed layout to the plan, and also the ECO's
layout, on which the spares have passed the clock tree, the repairs, the
ECO and the fill:

.. code-block:: text

   PASS utilisation after the scan swap 51.88% (847884 um2 of cells, 658968 um2 of macros), target 52 +/- 0.5%
   PASS utilisation after the scan swap with the spares 52.30% (12102 um2 of spares), target 52 +/- 0.5%
   PASS 46 spare groups, at least 44, each of 2 sg13g2_inv_1, 1 sg13g2_buf_2, 2 sg13g2_nand2_1,
        2 sg13g2_nor2_1, 1 sg13g2_and2_1, 1 sg13g2_or2_1, 1 sg13g2_mux2_1, 1 sg13g2_xnor2_1,
        2 sg13g2_sdfrbpq_1, 4 sg13g2_tielo, 1 sg13g2_tiehi (0 incomplete, 0 cells not of the plan)
   PASS spare inputs tied in their group, flops on a clock tree and its reset, outputs open (0 faults)
   PASS no spare in a macro's halo of 40 um or in the keep-out (0 found)
   PASS no spare on a scan chain or on scan_en (0 found)
   PASS farthest standard cell from a spare of each kind within 300 um (Manhattan): and2 275, buf 284,
        flop 278, high 280, inv 281, low 276, mux2 283, nand2 275, nor2 275, or2 282, xnor2 283

On release 1.2's placed layout (run 17) the same check fails, as it must:
``FAIL 0 spare groups, at least 44``. ``make check-floorplan-bad`` on run
21's placed layout refused 8 of 8 damaged copies: a missing spare, a spare
output on a net, an input off its tie, a flop's clock off the tree, a
flop's reset on a data net, a spare in a macro's halo, a spare flop on a
chain, and no groups east of column 8.

The spare stage found 5,363 clk_core registers and 91 clk_cfg registers on
their domains' resets and put 87 spare flops on clk_core and 5 on clk_cfg.
The spares are picked out in the second picture below.

The layout added these cells to the synthesised netlist:

.. include:: 14_area_layout_1.3.inc

Before and after
----------------

Release 1.2's figures are those of run 17. Power is sign-off's at the
typical corner, over the steady window of the full-load run (the sign-off
run) and of the workload run (``signoff run ... --only power -D
power_run=test=workload`` on each release's layout). The overflow is that
of the route stage's last global route, after its repairs. Insertion delay
and skew are the mean arrival at the flops and its spread, from ``make
clock-report`` with sign-off's parasitics.

.. include:: 14_release_compare.inc

The spares take 828 cells and 12,102 um\ :sup:`2`, and the layout around
them is otherwise the same in kind: 63 more repair cells, 21 more clock
tree buffers, and 125 fewer hold buffers in all. Power rises by 1.0 mW at
full load and on the workload. At full load the clock network takes 0.56 mW
more (12.47 mW) and the sequential cells 0.47 mW more (51.10 mW), which is
the 92 spare flops and the tree that clocks them, while the combinational
cells and the macros draw what they drew in run 17. The drop rises by 0.006
points on VDD. The clk_core and clk_cfg trees are 58 and 136
ps shorter at the slow corner, with the 92 flops among their sinks.

Timing by path group against release 1.2
----------------------------------------

The table gives the worst slack of each path group on the ECO's layout,
setup at the slow corner and hold at the fast one. Four rows lose more than
0.1 ns, all on setup with at least 0.82 ns left:

* ``band_ports`` in func (0.22 ns, 1.86 ns left) is the path from
  ``u_gain[0].valid_delay[1]`` to ``m_axis_b0_tvalid``. The repair buffer
  ``rebuffer4188`` that drives the wire to the east edge is a buf_1 in run
  21 and a buf_2 in run 17. Into 0.164 pF it takes 0.83 ns with a slew of
  1.04 ns, against 0.50 ns, and the port buffer after it 0.08 ns more. No
  repair acts on a path with more than the 0.12 ns aim.
* ``other`` in func, bist and tap (0.12 ns, 0.82 ns left) ends at the
  interpolator's product ``u_hbi[1].product_5_q[30]``. Its worst start is
  now ``pair_q[5][3]``, whose output drives its loads through an inverter,
  where run 17's worst start ``pair_q[5][1]`` had a repair buffer. The
  first two stages take 1.01 ns against 0.85 ns. The other 28 stages
  differ by 24 ps at most and take 38 ps less in all, and the clocks' skew
  on the path helps by 17 ps.

Both are choices of repair in a placement that the spares moved by a few
microns. No setup group at 122.88 MHz is under 0.72 ns, and hold stays at
0.086 ns or more in every mode.

.. include:: 14_group_compare.inc

Closure record of run 21
------------------------

.. include:: 14_closure_groups.inc

Drop, ports and clocks
----------------------

The full-load run dropped 0.511% on VDD and 0.347% on VSS (0.64% and 0.43%
at 1.25 times the load). Every port budget passed in every mode. At the slow
corner clk_core has 0.118 ns of skew over 6,754 flops, clk_cfg 0.029 ns
over 218 and tck 0.010 ns.

Global routing ended with 21 gcell edges over the adjusted capacity after
its repairs (17 in release 1.2). Detailed routing ended with no violation,
and the ECO's routing with none after 5 in its first pass. The ECO added 29
hold buffers. The congestion map has 28 gcells over 100%, the fullest again
at 106% at (964.8, 1173.6) um in the north centre:

.. image:: congestion_1.3.png

.. image:: routed.png

.. image:: spares.png

Testbench and mutants
---------------------

The testbench gained the run ``changes`` (Weight steps under a capped
window, in the verification notes), and nothing else changed in it or in
the vectors: its diff against release 1.2 only adds lines. In run 21 the
mutants check caught 30 of 30 in the draw over all modules and 18 of 20 in
the control draw (28 and 18 in run 13). The two sign-off faults, the gain's
saturation compare and port B reading at skew 0, were each caught
(``bench:run/test=directed`` and ``bench:run/test=changes``). Coverage is
98.7% of lines and 96.4% of branches, as before. All twelve runs pass on
both netlists from four starts (gatesim, 24 of 24).

Other results
-------------

* The workload run's power on run 21's layout is 110.6 mW.
* ``make compare-release`` compared every port of ``cfr_top`` at every
  rising clock edge of the 12 testbench runs, release 1.0's RTL
  (``b8932f9``) against the RTL of ``ca69168``: every port was equal on all
  243,237 lines. Its guard first found that the testbench and vectors had
  only gained lines since that release.
* Every sized cast and truncation in ``rtl/`` and ``tb/`` was read against
  the specification (160 and 92 sites, no fault), as the verification notes
  record.

Not run or not checked
----------------------

* ``make correlation`` was not repeated on run 21's layout; the figures of
  run 17 stand.
* ``make unit-equiv`` was not repeated; the RTL is unchanged since release
  1.2.
* No metal-only fix was made on the spares in this release; their use is
  the next job's.
