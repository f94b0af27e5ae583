Sign-off at RTL freeze, with the ECO in the chain
==================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` rebuilt the design from
synthesis to GDS at commit 567f14f (the pending list as committed with this
record), with three changes against record 04:

* RTL: the TAP captures the BIST fail bits behind the synchronised done
  flag, and the refused flag crosses into tck through a synchroniser of its
  own (the crossing miss of record 04). This is the frozen RTL. Synthesis
  gives 61,711 cells (sign-off counts 61,701), 7,783 of them registers.
* Grid: the tap pins stay inside their bars. The TM1.b marker of record 04
  was not a strap end at the bar, as that record says, but the VSS tap pin
  at x = 603.24 um, which reached 2 um below its bar and stood 0.71 um from
  the end of a VDD strap. The grid stage's new clearance check reported
  exactly that shape on the old pin.
* Chain: after the finished layout, a sign-off run of the slack and
  electrical checks (``build/signoff/pre_eco``) gives the ECO stage its SPEF
  files, and the ECO's layout (``eco.def``, ``eco.gds``, ``eco.v``) is the
  one signed off.

The floorplan stage gave 52.00% utilisation after the scan swap on the
outline of 2,412.96 x 1,508.22 um, which is now fixed (RTL freeze in the
specification).

Before the ECO (run 7)
----------------------

Sign-off's timing on the finished layout, with its own extraction:

.. code-block:: text

   OPEN  slack        102 of 105 items passed, 403 s
           fail setup/func/slow_1p08V_125C: -0.031061 ns (at least 0), u_gain[0].scaled_low[14]$_DFF_PP0_/Q
                to u_gain[0].reduction_scaled[2]$_DFF_PP0_/D; 1 of 16198 endpoints miss
   figures: period_ns=8.138 setup_slack_ns=-0.031061 hold_slack_ns=0.072428

The same path missed in bist and tap. No pin was over its capacitance
limit this time. The flow's own extraction had put the worst setup slack at
+0.181 ns on the same layout, 0.21 ns more than sign-off's.

ECO (run 8)
-----------

With those SPEF files the ECO repaired setup and hold (hold margin 0.1 ns)
and re-routed only the touched nets:

.. code-block:: text

   [INFO RSZ-0032] Inserted 240 hold buffers.
   ECO: 289 cells new, resized or moved, 565 nets to route again

Sign-off of the ECO's layout:

.. code-block:: text

   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record is not applicable in a run that writes ``runs/signoff.csv``. Worst
slack by mode and corner (ns), from ``report.json``:

=============  ==========  =========  ==========  =========  =========  =========
mode           setup slow  hold slow  setup fast  hold fast  setup typ  hold typ
=============  ==========  =========  ==========  =========  =========  =========
func           +0.303      +0.324     +3.327      +0.108     +3.000     +0.187
bist           +0.303      +0.324     +3.327      +0.108     +3.020     +0.187
tap            +0.303      +0.324     +3.022      +0.108     +2.259     +0.187
scan_shift     +17.328     +0.324     +18.802     +0.108     +18.267    +0.187
scan_capture   +17.328     +0.324     +18.802     +0.108     +18.267    +0.187
=============  ==========  =========  ==========  =========  =========  =========

Other figures of the run: crossings 14 of 14 items (the qualified
``u_mbist.macro_fail`` with 20 crossings, the synchronised done, running and
refused flags with 3); electrical worst capacitance on a macro output 46.2
fF at the typical corner against 64; static drop 0.457% on VDD and 0.308%
on VSS against 1.6%; power 100.8 mW at the typical corner on the workload
(25.9 mW in the macros); sign-off's clock skew figure 0.198 ns and
insertion delay 1.324 ns (clk_core arrives at 1.324 ns at the slow corner);
69,081 placed cells; 0 router violations, 0
opens and shorts, LVS and antenna clean; DRC deck 0 markers in 82 minutes
(862 rules). Coverage 98.5% of lines and 96.1% of branches; mutants 28 of
30 and 18 of 20. The whole ``make signoff`` took 92.5 minutes.

After it, the netlist checks passed on ``eco.v``: scan flush of 8 chains of
966 cells, four-state reset check on the netlist and the RTL, gate-level
BIST on all 10 macros, and the gate-level BIST with a stuck output bit on
``u_slot[2]`` (reported on bit 12 alone, none over the TAP halfway through
the run). The targets script:

.. code-block:: text

   FAIL cells as placed 69077 (logic cells, no fill), specification about 31000 (+/-10%)
   PASS static IR drop at 1.25 times full load 0.57% (worst rail 0.46% at the workload), at most 2.0%
   INFO clock skew 0.198 ns, insertion delay 1.324 ns (sign-off's figures)

Seen in run 8 and mended for run 9
-----------------------------------

The router's checker marked eight TopMetal1 spacings to the keep-out's
obstruction (reported, not counted as violations). Record 04 says the grid
stage had cured these by pulling the strap ends back; it had not. The
straps start 1.70 um above the keep-out, but the enclosures of the
Metal5-TopMetal1 vias at y = 505.0 um reach down to 504.375 um, 1.635 um
from it. The DRC deck does not see them, since the keep-out is not drawn,
but a block placed in the keep-out with TopMetal1 at its edge would. The
grid stage now removes those vias and its clearance check covers vias and
the keep-out (it reported the eight vias with the removal switched off).

Run 9: the same chain with the via fix
--------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 7352750 (the
flow of 39ab60a) rebuilt everything again. The grid stage printed
``Vias removed beside the keep-out: 8``, and the router's checker then
reported no TopMetal1 spacing to the keep-out and no violation of any kind
(``8_final_drc.rpt`` is empty). Sign-off's timing before the ECO was the
same as in run 7 to the picosecond (-0.031061 ns setup, +0.072428 ns hold),
since only the eight vias differ. After the ECO:

.. code-block:: text

   PASS  slack        105 of 105 items passed
   PASS  crossings    14 of 14 items passed
   PASS  drc          3 of 3 items passed, 4499 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 8's but for the drop (0.461% on VDD against 0.457%),
the wire length (2,940,820 um against 2,940,830) and the clock insertion
delay (1.3235 ns), each within 1%:
setup +0.303 ns, hold +0.108 ns, power 100.8 mW, 69,081 placed cells, 0 DRC
markers. ``runs/signoff.csv`` holds this run's figures. The netlist checks
passed on ``eco.v`` again, and the targets script gave 0.58% of drop at
1.25 times full load and 69,077 cells as placed (its one miss). The whole
``make signoff`` took 88 minutes; the picture ``runs/routed_run9.png`` is
this run's layout (it stood as ``runs/routed.png`` until later releases
replaced that picture).

After run 9 the targets script was extended to each rail's drop and to
insertion delay and skew per clock, which a session of the router's timer
measures on the ECO's database with the run's SPEF files, one corner a
session (``make targets``, which runs ``make clock-report`` first). On run
9's layout:

.. code-block:: text

   PASS static IR drop on VDD at 1.25 times full load 0.58% (0.461% at the workload), at most 2.0%
   PASS static IR drop on VSS at 1.25 times full load 0.39% (0.308% at the workload), at most 2.0%
   INFO clock clk_cfg at the slow corner: insertion 1.254 ns mean (1.241 to 1.270) over 213 flops, skew 0.028 ns
   INFO clock clk_core at the slow corner: insertion 1.390 ns mean (1.344 to 1.532) over 7516 flops, skew 0.189 ns, 16 memory clock pins at 1.097 ns
   INFO clock tck at the slow corner: insertion 0.545 ns mean (0.535 to 0.563) over 55 flops, skew 0.028 ns
   INFO clock clk_core at the fast corner: insertion 0.602 ns mean (0.576 to 0.654) over 7516 flops, skew 0.078 ns, 16 memory clock pins at 0.487 ns

These are late arrivals at the flops' clock pins, clock gates left out;
sign-off's own clock figure (1.324 ns on clk_core) is a mean of another
set. The memory clock pins arrive 0.29 ns before the mean flop at the slow
corner, as the tree was built to do. The script fails on a missing or
unparsed report line and on a clock without figures (seen with a truncated
report and one without clk_cfg), and the report stage fails without its
SPEF file (seen).
