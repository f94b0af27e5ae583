Closure at the frozen outline (run 10)
======================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` rebuilt the design from
a clean clone of commit 045073c against the limits as they now stand: the
planned size of 62,000 cells and the die area fixed at RTL freeze as a goal.
Three things changed against run 9:

* Parasitics. The flow's stages now use the kit's via resistance, estimates
  from the kit's extraction rules, and an extraction per corner with
  sign-off's spread (record 07). Repairs before the ECO aim 0.12 ns above
  zero.
* Port buffers stand at most 60 um from their pins, so that the timing
  models of the hand-off carry each port's wire delay.
* Power and drop come from the new full-load run of the testbench (below).

It ended in SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable, the last because the run wrote
``runs/signoff.csv``) after 92 minutes, 77 of them in DRC. The goals check
judged die_area_um2 at 3,639,274.5 um\ :sup:`2` (3,637,500 to 3,641,000).
The netlist checks and the targets script passed on the ECO's netlist, and
the synthesised count of 61,701 cells lies within the size rule of the
planned 62,000.

.. code-block:: text

   PASS  slack        105 of 105 items passed, 509 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.740458 hold_slack_ns=0.111779 power_mw=129.861 ir_drop_pct=0.54975

Timing by path group
--------------------

Each table gives, for one mode, the worst path of each path group at the
slow corner (setup) and at the fast corner (hold), with its slack at every
stage and the first stage from which it stayed met. Placement stages are
timed on the placement estimate (ideal clocks at detailed placement), the
routed stages on our own extraction, and the ECO's layout on sign-off's SPEF
files, one corner a session (``make closure-record``). Groups are matched
by start and end point: the crossings' bounded paths first, then the band,
AXI4-Lite, TAP and scan ports, the BIST engine and the macro pins, the
delay-line reads, the band monitors (energy accumulators and their
squarers), the split loop, and the slot, combine and gain path. Whatever is
left is "other". The crossings carry no hold check, since each is a
``set_max_delay`` with a false hold path.

.. include:: 08_closure_groups.inc

No group has less than 100 ps. The least setup slack is 0.727 ns, on a
squarer of band 1's monitor into its energy accumulator, and the least hold
slack 0.112 ns, across the BIST running flag's synchroniser. The nearest
groups would be worked as follows, should a later change bring them under
100 ps: the monitor's squarers and the split loop's products by a pipeline
stage inside the multiplier (the RTL is frozen, so only with a reason from a
report), the delay-line reads (0.888 ns, a macro's access time) by placing
the capture flops at the macro pins, and the hold of the synchronisers by a
delay cell on their first stage's output.

All timing groups were met from detailed placement on, except hold at the
macro pins, which detailed placement reads with ideal clocks and the clock
tree's early memory clocks then resolve (met from the tree on).

The ECO
-------

Sign-off's timing of the finished layout before the ECO passed: +0.740 ns
of setup and +0.057 ns of hold. The ECO repairs hold up to its margin of
0.1 ns, so it added 473 hold buffers (472 sg13g2_buf_1 and one
sg13g2_dlygate4sd2_1) and 3 antenna diodes. Its first routing pass left 113
violations and its last none. With sign-off's own SPEF files in the ECO, a
hold margin near zero would do, and would spare most of those buffers; it is
not changed here, so that the release run repeats this one.

Congestion and the picture
--------------------------

.. image:: congestion.png

The map is the route stage's first global route, redone on the clock tree's
database (``make congestion-map``): each gcell shows its fuller direction's
usage over capacity, with macros and the keep-out in grey. The red columns
every 41 um are the TopMetal1 straps, whose via stacks leave no vertical
Metal2 or Metal4 track in the two gcells below them. The signal routing
between them peaks in the middle of the core (yellow), where the split
controller, the monitors and the gain stages meet. Global routing ended
with 45 gcell edges over the adjusted capacity by 49 tracks (0 short of
tracks), and after the repairs on the global routes 38 edges by 44 tracks.
The tightest area is (1022.4, 1339.2) um at 103% of what detailed routing
can fill. Detailed routing finished with no violation. The routed layout
after the ECO:

.. image:: routed_1.0.png

The load of the power run
-------------------------

Sign-off's power and drop now come from the testbench's full-load run, over
its steady window:

==============  =========================  ================  ===================
run             both bands at full scale   every slot busy   steady window (ns)
==============  =========================  ================  ===================
workload        0.00%                      57.19%            24,784 to 70,422
full_load       100.00%                    99.30%            28,666 to 70,422
==============  =========================  ================  ===================

The workload run carries two 20 MHz carriers at about -12 dBFS RMS, so it
was not the full load at which the drop limit is stated. The full-load run
gives each band a sample on the full-scale circle at a random phase every
input sample, with a threshold that keeps every slot playing. It is white
across the band rather than a carrier, so its power is an upper bound of the
traffic the block will see.

From the full-load run (typical corner, func):

==========================  =========
figure                      value
==========================  =========
power                       129.9 mW
power in the macros         32.4 mW
power in the clock network  14.0 mW
leakage                     0.015 mW
static drop, VDD            0.550% (6.6 mV)
static drop, VSS            0.375% (4.5 mV)
drop at 1.25 times, VDD     0.69% (limit 2%)
drop at 1.25 times, VSS     0.47% (limit 2%)
==========================  =========

Run 9's layout, on the workload run, drew 100.8 mW with 0.46% and 0.31%
of drop. The worst drop on VDD sits at the east edge above the
keep-out (2371.9, 809.2 um), which only the north taps feed.

Worst pins against their limits
-------------------------------

The tables above end with the pins nearest their slew and capacitance limits
as sign-off reports them. No pin is over a limit. Sign-off lists only the
worst pin of each mode and corner, so the lists are short.

Not checked
-----------

The path groups are taken one path per endpoint. A crossing that is the
worst path into an endpoint could hide a slightly better ordinary path into
the same endpoint. The placement-stage figures use estimates that record 07
shows to be loose.
