Release 1.2 at the outline of release 1.1's netlist
===================================================

Release 1.2 is release 1.1's netlist (RTL of ``ca69168``) at the outline
that it needs at 52% starting utilisation, 2,298.24 x 1,436.40 um, 9.3%
less die than releases 1.0 and 1.1. The locked limits hold it as the die
area goal. The plan (Floorplan and Power grid in the specification) was
written and reviewed before the first layout run. ``make synth`` gave run
13's netlist again, byte for byte (sha256 ``46d1d844``).

Floorplan trials (runs 15 and 16)
---------------------------------

Both trials ran the flow to the clock tree and were judged on the route
stage's first global route, redone on the clock tree's database by ``make
congestion-map``, before any detailed routing:

==============================================  ====================  ====================
figure                                          run 15                run 16
==============================================  ====================  ====================
lower delay pair                                a halo above the      one row above the
                                                keep-out              keep-out
gain and output channel                         464.4 um              502.2 um
utilisation after the scan swap                 51.88%                51.88%
placed slack, slow corner, ideal clocks         +0.846 ns             +0.847 ns
placement's routing estimate, top 1% of gcells  1.098 of the target   1.076 of the target
slack after the clock tree, setup / hold        +0.970 / +0.100 ns    +0.976 / +0.100 ns
global route overflow (gcell edges, short)      72 (0)                33 (0)
gcells over 100%                                59                    24
fullest gcell                                   106% at (1468.8,      106% at (964.8,
                                                878.4), the gain      1173.6), the north
                                                channel's west mouth  centre
==============================================  ====================  ====================

Run 15 followed the plan as first written. Its fullest gcells sat in the
west mouth of the gain and output channel, which had lost 45 um of height
to the smaller die, as the review had shown (finding B1 of the design
review). The lower delay pair kept a 40 um halo towards the keep-out,
where nothing can be placed, so run 16 stands it one row above the
keep-out. The channel got back to 502.2 um, its gcells dropped out of the
list over 100%, and the overflow halved. The band inputs also moved above
the skew macros' halo (finding B4). The placed slack did not change, so
run 16's floorplan went on to the whole run.

Layout and sign-off (run 17)
----------------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``78a2e6b`` ended in SIGNOFF PASS after 71 minutes, 52 of them in
DRC:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 504 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  drc          3 of 3 items passed, 3093 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=50211 die_area_um2=3.3012e+06 cell_area_um2=9.1137e+05
   power_mw=115.91 setup_slack_ns=0.67527 hold_slack_ns=0.083832

The netlist checks passed on the ECO's netlist: the scan flush of 8 chains
(7 of 860 cells and one of 859, ordered by placement, one lockup latch where
chain 3 passes from clk_core to clk_cfg), BIST on all 10 macros and with a
stuck bit, and the four-state reset on the netlist and on the RTL. The
targets script passed, and so did the check of the hand-off views: 6,954
port checks over 5 modes and 3 corners, the largest difference 2.5 ps at
``scan_out[5]``. ``make check-views-bad`` on run 17's views refused 13 of 13
damaged cases. The floorplan check passed on the layout with 51.88% after
the scan swap.

Release run (run 18)
--------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``3a72779`` (run 17's records and ``runs/signoff.csv`` committed)
ended in SIGNOFF PASS under the release bars after 35 minutes, 19 of them
in DRC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its synthesised netlist and the ECO's DEF are byte for byte those of run
17, and its GDS has the same size with 2,658 bytes different, so every
figure above holds for it. The netlist checks, the targets script and the
check of the hand-off views passed again (6,954 port checks, the largest
difference 2.5 ps). This is release 1.2.

The layout added these cells to the synthesised netlist:

.. include:: 13_area_layout_1.2.inc

Before and after
----------------

Release 1.1's figures are those of run 13. Power is sign-off's at the
typical corner, over the steady window of the full-load run (the sign-off
run) and of the workload run (``signoff run ... --only power -D
power_run=test=workload`` on each release's layout). The overflow is that
of the route stage's last global route, after its repairs. Insertion delay
and skew are the mean arrival at the flops and its spread, from ``make
clock-report`` with sign-off's parasitics.

.. include:: 13_release_compare.inc

The same netlist fills 9.3% less die, and the layout added about the same
cells as in release 1.1: fewer repair buffers before the ECO (4,467 against
4,736), as many clock tree buffers, and 60 more hold buffers before the ECO
on the shorter wires. The setup repairs before the ECO did not grow, so the
repair round on the flow's own extraction, which the correlation record
names as the next step, was not needed for this release. The grid drops
0.505% on VDD at full load, against 0.49% in the plan's estimate and 1.6%
allowed, with the worst point again at the east edge above the keep-out.

Timing by path group against release 1.1
----------------------------------------

The table gives the worst slack of each path group on the ECO's layout,
setup at the slow corner and hold at the fast one. Fifteen rows lose more
than 0.1 ns, all on setup and all with at least 0.67 ns left. They have
three causes:

* ``delay_reads`` and ``slot_gain`` (0.10 to 0.12 ns in func, tap and the
  scan modes) end at the gain's one-stage multiply and round,
  ``u_gain[0].rounded_q``, 34 cells deep in both releases. In run 17 the
  path from ``u_delay[0].out_q[7]`` takes 6.83 ns from clock to data pin
  and the one from ``u_gain[0].gain[2]`` 6.77 ns, against 6.66 ns for the
  worst such path of run 13. The cells and wires are those of the new
  placement, since no repair acts on a path with more than the 0.12 ns aim.
* ``tap_scan_ports`` (0.19 ns in func, bist, tap and scan capture) is the
  path from ``tms`` to ``u_tap.bist_request``, with 17.56 ns left. tck
  reaches its flops later at the new size (0.468 ns of insertion against
  0.394), and the input budget follows the tree, so the input arrives 0.08
  ns later while the capturing flop's clock comes 0.06 ns later. The last
  gate (``sg13g2_nor4_1``) now drives a longer wire to the flop: 0.42 ns
  with a slew of 0.44 ns, against 0.27 ns.
* ``band_ports`` in tap and the scan modes (0.12 ns) is the path from the
  BIST's ``func_off`` register to ``m_axis_b1_tvalid``, which those modes
  leave free, with 1.65 ns left. The output budget counts from the clock
  at the output registers, which now arrives 0.08 ns earlier with the
  shorter clk_core tree. The data leaves ``func_off`` 0.08 ns earlier too,
  but takes 0.11 ns longer to the pin, through one more inverter, so it
  arrives 0.03 ns later.

No setup group at 122.88 MHz is under 0.67 ns, and hold stays at 0.084 ns
or more in every mode.

.. include:: 13_group_compare.inc

Closure record of run 17
------------------------

.. include:: 13_closure_groups.inc

Drop, ports and clocks
----------------------

The full-load run dropped 0.505% on VDD and 0.329% on VSS (0.63% and 0.41%
at 1.25 times the load). Every port budget passed in every mode, and the
hand-off models lie within 2.5 ps of flat timing at the ports. At the slow
corner clk_core has 0.115 ns of skew over 6,667 flops, clk_cfg 0.024 ns and
tck 0.010 ns.

Global routing ended with 33 gcell edges over the adjusted capacity (0
short of tracks), and 17 edges by 18 tracks after the repairs on the global
routes (44 in release 1.1). Detailed routing ended with no violation, and
the ECO's routing with none after 9 in its first pass. The ECO added 46
hold buffers. The congestion map (``make congestion-map``) has 24 gcells
over 100%, the fullest at 106% at (964.8, 1173.6) um, in the north centre:

.. image:: congestion_1.2.png

.. image:: routed_1.2.png

Other results
-------------

* ``make compare-release`` compared every input and output port of
  ``cfr_top`` at every rising edge of clk_core, clk_cfg and tck in the 11
  testbench runs, release 1.0's RTL (``b8932f9``) against the RTL of
  ``ca69168``: every port was equal on all 225,495 lines (67 s).
  ``make compare-release-bad`` refused 13 of 13 bad cases, among them a
  one-bit change of the gain's output reset that the testbench passes.
* ``make unit-equiv UNIT=cfr_monitor`` proved the monitor equal to release
  1.0's in 200 s. The split controller stays undecided (Comparisons with
  release 1.0, in the verification notes).
* The workload run's power on run 17's layout is 109.6 mW.

Flow timing against sign-off
----------------------------

``make correlation`` ran on run 17's finished layout with the 100 worst
endpoints of sign-off's timing before the ECO (flow less sign-off, in ps):

.. code-block:: text

   own wire values, global_routing:
   check   ends    mean     p10  median     p90     max
   setup    100    43.8   -15.6    12.5   145.5   178.5
   hold     100    21.4     4.4    20.6    38.4    62.3
   own wire values, extract:
   check   ends    mean     p10  median     p90     max
   setup    100   -21.4   -66.1    -0.4     7.6     8.8
   hold     100    -0.7    -3.5    -0.8     2.0     3.6

Our extraction stays within 9 ps on the optimistic side for setup and 4 ps
for hold. The global-route estimate is still optimistic on long nets
(median 12.5 ps, up to 179 ps, against 21 and 249 ps on run 13), so the
repairs before the ECO keep their 0.12 ns aim.

Not run or not checked
----------------------

* ``make unit-equiv UNIT=cfr_split`` was not repeated after the TIMEOUT
  recorded in the verification notes.
