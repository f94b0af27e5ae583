Layout and sign-off of release 1.1 (runs 13 and 14)
====================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` rebuilt release 1.1 from
a clean clone of commit ``ca69168`` (the RTL of the area recovery, the ECO's
hold margin of 0.05 ns and the floorplan check at the frozen outline) at
release 1.0's outline, keep-out, pins and supply taps. It ended in SIGNOFF
PASS after 73 minutes, 56 of them in DRC:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 443 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 3359 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=50211 die_area_um2=3.6393e+06 cell_area_um2=9.1064e+05
   power_mw=116.15 setup_slack_ns=0.73713 hold_slack_ns=0.088872

The netlist checks passed on the ECO's netlist (scan flush of 8 chains, BIST
on all 10 macros and with a stuck bit, four-state reset on the netlist and
on the RTL), and so did the targets script and the check of the hand-off
views (6,954 port checks over 5 modes and 3 corners, the largest difference
4.2 ps at ``scan_out[7]``). Sign-off's equivalence of the RTL with the netlist
passed with a note that 718 of 22,702 compare points, the rounded outputs of
the gain multipliers, rest on 20,000 random cycles and not on a proof.

Release run (run 14)
--------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``0d15614`` (run 13's records and ``runs/signoff.csv`` committed)
ended in SIGNOFF PASS under the release bars after 46 minutes, 25 of them in
DRC:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its synthesised netlist and the ECO's DEF are byte for byte those of run 13,
so every figure above holds for it. The netlist checks, the targets script
and the check of the hand-off views passed again (6,954 port checks, the
largest difference 4.2 ps). This is release 1.1. ``make check-views-bad``
on run 14's views then refused 13 of 13 damaged cases.

Before and after
----------------

Release 1.0's figures are those of run 12. Power is sign-off's at the
typical corner, over the steady window of the full-load run (the sign-off
run) and of the workload run (``signoff run ... --only power -D
power_run=test=workload`` on each release's layout).

.. include:: 12_release_compare.inc

The floorplan stage printed the outline that this netlist alone would need
at 52% starting utilisation: 2,298.24 x 1,436.40 um (3,301,192
um\ :sup:`2`, 9.3% below the frozen outline), which is recorded for a later
derivative. Release 1.1 keeps release 1.0's outline and starts at 47.04%
after the scan swap.

The layout added these cells to the synthesised netlist:

.. include:: 12_area_layout_1.1.inc

Against release 1.0 the repairs before the ECO added 4,736 cells instead of
5,575, the clock tree 1,393 buffers instead of 1,588, and the ECO 52 hold
buffers instead of 473, at its new margin of 0.05 ns.

Timing by path group against release 1.0
----------------------------------------

The table gives the worst slack of each path group on the ECO's layout,
setup at the slow corner and hold at the fast one, in release 1.0 (run 12)
and in release 1.1 (run 13). Twenty rows lose more than 0.1 ns. They fall
into five causes:

* The clock trees are shorter: clk_cfg reaches its flops 1.358 ns after the
  pin at the slow corner (1.590 in release 1.0), clk_core 1.410 (1.567) and
  tck 0.394 (0.718). Input paths then have less of the period, which
  accounts for 0.23 ns of the 0.43 ns that the AXI4-Lite inputs lost (5.2 ns
  of setup slack remain), and outputs leave earlier, which moves the worst
  TAP hold path from ``tdi`` (0.248 ns) to ``tdo`` (0.116 ns).
* The BIST comparator's path (``check_value`` to ``macro_fail``) and the
  crossing from the BIST into the TAP lost 0.29 and 0.16 ns in the new
  placement. They keep 1.638 and 6.499 ns.
* ``delay_reads`` in the bist mode ends now at the gain multipliers, which
  multiply and round in one stage straight from the delay line's output
  register (0.758 ns).
* In the scan modes, the ``other`` group is the half-cycle path inside the
  TAP at 40 ns, 16.5 ns of slack.
* Hold everywhere settles nearer the ECO's 0.05 ns margin (0.089 ns worst,
  at a skew macro's read enable), since the ECO no longer adds hold buffers
  up to 0.1 ns.

No setup group at 122.88 MHz is under 0.7 ns, and the worst setup slack of
the design is 0.737 ns against release 1.0's 0.740.

.. include:: 12_group_compare.inc

Closure record of run 13
------------------------

.. include:: 12_closure_groups.inc

Flow timing against sign-off
----------------------------

The recovered netlist has new critical paths (the split's one-cycle
multiply, the monitors' one-stage squares, the gain's multiply and round), so
``make correlation`` ran again on run 13's finished layout, with the 100
worst endpoints of sign-off's timing before the ECO (flow less sign-off,
in ps):

.. code-block:: text

   own wire values, global_routing:
   check   ends    mean     p10  median     p90     max
   setup    100    51.4   -14.5    21.0   146.5   249.4
   hold     100    23.0     8.9    21.3    34.7    74.1
   own wire values, extract:
   check   ends    mean     p10  median     p90     max
   setup    100   -33.8   -74.0   -25.0     2.9     5.6
   hold     100    -0.5    -3.7    -0.3     1.8     7.9

Our extraction stays within 6 ps on the optimistic side for setup and 8 ps
for hold, as on release 1.0's layout. The global-route estimate is still
optimistic on long nets (median 21 ps, up to 249 ps, against 24 and 207
ps on run 10), so the repairs before the ECO keep their 0.12 ns aim.

Drop, ports and clocks
----------------------

The full-load run dropped 0.482% on VDD and 0.356% on VSS (0.60% and 0.44%
at 1.25 times the load, against 0.69% and 0.47% in release 1.0). Every port
budget passed in every mode, and the hand-off models lie within 4.2 ps of
flat timing at the ports. At the slow corner clk_core has 0.127 ns of skew
over 6,667 flops (0.175 ns in release 1.0), clk_cfg 0.024 ns and tck
0.015 ns. The scan chains are 7 of 860 cells and one of 859, ordered by
placement, with one lockup latch.

Global routing ended with 60 gcell edges over the adjusted capacity (0
short of tracks), and 44 edges by 45 tracks after the repairs on the global
routes (38 in release 1.0). Detailed routing and the ECO's routing ended
with no violation. The congestion map (``make congestion-map``, the route
stage's first global route redone on the clock tree's database) has 40
gcells over 100%, the fullest at 106% at (1620.0, 964.8) um, in the
channel between the delay macros:

.. image:: congestion_1.1.png

.. image:: routed_1.1.png
