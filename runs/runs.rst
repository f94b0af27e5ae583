Runs
====

One row for each run that decided something. Slack is at the slow corner in
func unless noted; area is standard cells without the macros.

===  ========  ==================  ==========  ======  =======  ========  ==========  =====  ========  =================================
run  commit    stage reached       WNS ns      TNS ns  hold ns  overflow  router DRC  cells  area um2  record
===  ========  ==================  ==========  ======  =======  ========  ==========  =====  ========  =================================
1    9d7d431*  synthesis, 6 slots  +0.30 est.  0       n/a      n/a       n/a         65390  938,600   01_slot_count.rst
2    9d7d431   synthesis, 4 slots  +0.24 est.  0       n/a      n/a       n/a         61821  893,100   01_slot_count.rst
3    9d7d431   grid                n/a         n/a     n/a      n/a       n/a         61821  893,100   03_first_placement.rst (open VSS)
4    1e332fe   detailed placement  +0.853      0       n/a      0         n/a         61920  893,900   03_first_placement.rst
5    036ea6d   sign-off (routed)   -0.036      -0.036  +0.085   n/k       n/k         61920  893,900   04_first_signoff.rst
6    036ea6d   ECO on run 5        +0.186 own  0       +0.111   n/k       n/k         61920  893,900   05_eco_trial.rst
7    567f14f   finished, pre-ECO   -0.031      -0.031  +0.072   n/k       n/k         61701  894,500   06_freeze_signoff.rst
8    567f14f   sign-off (ECO)      +0.303      0       +0.108   n/k       n/k         61701  894,500   06_freeze_signoff.rst (PASS)
9    7352750   sign-off (ECO)      +0.303      0       +0.108   23 (0)    0, ECO 0    61701  894,500   06_freeze_signoff.rst (PASS)
10   045073c   finished, pre-ECO   +0.740      0       +0.057   38 (0)    0           61701  894,500   08_closure.rst
10   045073c   sign-off (ECO)      +0.740      0       +0.112   38 (0)    0, ECO 0    61701  894,500   08_closure.rst (PASS)
11   560a3dd   release (ECO)       +0.740      0       +0.112   38 (0)    0, ECO 0    61701  894,500   09_release.rst (PASS; views open)
12   b8932f9   release (ECO)       +0.740      0       +0.112   38 (0)    0, ECO 0    61701  894,500   09_release.rst (PASS, 1.0)
13   ca69168   finished, pre-ECO   +0.737      0       +0.065   44 (0)    0           50211  747,794   12_release_1.1.rst
13   ca69168   sign-off (ECO)      +0.737      0       +0.089   44 (0)    0, ECO 0    50211  747,794   12_release_1.1.rst (PASS)
14   0d15614   release (ECO)       +0.737      0       +0.089   44 (0)    0, ECO 0    50211  747,794   12_release_1.1.rst (PASS, 1.1)
15   2b5287e   clock tree          +0.970      0       +0.100   72 (0)    n/a         50211  747,794   13_release_1.2.rst
16   78a2e6b   clock tree          +0.976      0       +0.100   33 (0)    n/a         50211  747,794   13_release_1.2.rst
17   78a2e6b   finished, pre-ECO   +0.675      0       +0.071   17 (0)    0           50211  747,794   13_release_1.2.rst
17   78a2e6b   sign-off (ECO)      +0.675      0       +0.084   17 (0)    0, ECO 0    50211  747,794   13_release_1.2.rst (PASS)
18   3a72779   release (ECO)       +0.675      0       +0.084   17 (0)    0, ECO 0    50211  747,794   13_release_1.2.rst (PASS, 1.2)
19   f17cc60   finished, pre-ECO   +0.849      0       +0.052   22 (0)    0           50211  747,794   14_release_1.3.rst
20   52833e5   finished            +0.993 cts  0       +0.100   21 (0)    0           50211  747,794   14_release_1.3.rst
21   9bb8af9   finished, pre-ECO   +0.721      0       +0.068   21 (0)    0           50211  747,794   14_release_1.3.rst
21   9bb8af9   sign-off (ECO)      +0.721      0       +0.086   21 (0)    0, ECO 0    50211  747,794   14_release_1.3.rst (PASS)
22   c1bfe61   release (ECO)       +0.721      0       +0.086   21 (0)    0, ECO 0    50211  747,794   14_release_1.3.rst (PASS, 1.3)
23   68f3142*  fix, sign-off       n/k         n/k     n/k      n/a       n/k         50211  747,794   15_release_1.4.rst (stopped)
24   68f3142*  fix, sign-off       n/k         n/k     n/k      n/a       n/k         50211  747,794   15_release_1.4.rst (stopped)
25   68f3142*  fix, sign-off       +0.721      0       +0.086   n/a       fix 0       50211  747,794   15_release_1.4.rst (record)
26   47d23b2   1.3 and fix         +0.721      0       +0.086   21 (0)    0, fix 0    50211  747,794   15_release_1.4.rst (PASS, both)
27   acb2ee9   release, 1.3, fix   +0.721      0       +0.086   21 (0)    0, fix 0    50211  747,794   15_release_1.4.rst (PASS, 1.4)
28   b766f97   finished, ECO       +0.738 pre  0       +0.060   29 (0)    0           50190  750,917   16_release_1.5.rst (power, folded 1.4)
29   b766f97*  finished, ECO       +0.830 pre  0       +0.068   23 (0)    0           47543  728,743   16_release_1.5.rst (power 105.36 mW)
30   84fa30d   finished, ECO       +0.906 pre  0       +0.066   35 (0)    0           47009  724,862   16_release_1.5.rst (power 103.27 mW)
31   86b4205   sign-off (ECO)      +0.900      0       +0.088   23 (0)    0, ECO 0    47009  724,862   16_release_1.5.rst (PASS, 103.51 mW)
32   9c1c1af   release (ECO)       +0.900      0       +0.088   23 (0)    0, ECO 0    47009  724,862   16_release_1.5.rst (PASS, 1.5)
33   61db760   global route        -2.398 scn  -17.78  +0.101   n/k       n/a         47429  726,278   17_release_1.6.rst (stopped)
34   c3ff223   sign-off (ECO)      +0.812      0       +0.074   51 (0)    0, ECO 0    47429  726,278   17_release_1.6.rst (FAIL, 4 checks)
35   efe8389   sign-off (ECO)      +0.812      0       +0.074   51 (0)    0, ECO 0    47429  726,278   17_release_1.6.rst (FAIL, gatesim)
36   f206ca1   sign-off (ECO)      +0.723      0       +0.084   51 (0)    0, ECO 0    47383  726,773   17_release_1.6.rst (PASS, 102.92 mW)
37   babba79   release (ECO)       +0.723      0       +0.084   51 (0)    0, ECO 0    47383  726,773   17_release_1.6.rst (PASS, 1.6)
38   884d314   release (ECO)       +0.723      0       +0.084   51 (0)    0, ECO 0    47383  726,773   18_cap_table.rst (FAIL, rtl)
39   2ca075b   sign-off (ECO)      +0.723      0       +0.084   51 (0)    0, ECO 0    47383  726,773   18_cap_table.rst (OPEN, rtl)
===  ========  ==================  ==========  ======  =======  ========  ==========  =====  ========  =================================

Run 1 (9d7d431*) is the RTL of 9d7d431 with SLOT_COUNT set to 6. The split loop study
(02_split_hunting.rst) ran on the model alone. "est." marks the synthesis
tool's own estimate of the layout. Placement slack uses placement wire
estimates and ideal clocks. Hold is not judged before the clock tree. Run 5
is sign-off's own timing with extracted parasitics, hold at the fast corner.
Cells and area are the synthesised netlist's in every row. Run 6's slack is
the flow's own extraction; sign-off's slack check on it passed. Run 7 is
sign-off's slack and electrical checks on the finished layout, whose SPEF
files the ECO of run 8 timed with; run 8 is the whole sign-off run of the
ECO's layout (SIGNOFF PASS); run 9 repeats it with the grid's vias beside
the keep-out removed (SIGNOFF PASS). Their cell count is sign-off's (synthesis
reports 61,711).

The overflow column counts the gcell edges over the adjusted capacity after
the last global route of the route stage, and in brackets those short of
tracks. Router DRC is the detailed router's count at the end of the route
stage, and at the end of the ECO's routing. Runs 5 to 8 ran before these
columns were kept, and their layout logs were overwritten by later runs, so
their figures are not known (n/k); run 9's come from its route and ECO
logs (the ECO's first routing pass had 61 violations and its last none).
Run 10 is the first with the flow's corrected parasitics, the port buffers
near their pins and power from the full-load run; its two rows are the
pre-ECO sign-off of slack and electrical checks and the whole run (ECO's
first routing pass 113 violations, last none). Runs 11 and 12 are release
runs with the same layout as run 10. Run 11's views' check failed at one
port; run 12, with the fix in the timing models, passed and is release 1.0.
Run 13 is the first layout of the recovered RTL of release 1.1
(11_area_recovery.rst), at release 1.0's outline and with the ECO's hold
margin at 0.05 ns (ECO's first routing pass 7 violations, last none). Run 14 is
the release run of release 1.1, with the same netlist and layout as run 13.
Runs 15 to 18 are release 1.2, at the outline of release 1.1's netlist
(2,298.24 x 1,436.40 um). Runs 15 and 16 stopped at the clock tree and were
judged by the route stage's first global route redone on that database
(``make congestion-map``): their overflow is that route's, before any
repair, and their slack the clock tree stage's own at the slow corner
(hold at the fast one). Run 15 had the lower delay pair a halo above the
keep-out, run 16 one row above it. Run 17 is the whole sign-off run of run
16's floorplan (ECO's first routing pass 9 violations, last none). Run 18 is
the release run of release 1.2, with the same netlist and layout as run 17. Runs 19 to 22 are release 1.3, release 1.2 with spare cells. Run 19 built
the first spare-cell plan and was stopped in its whole sign-off run when the
plan's review had shown it wrong; its row is its pre-ECO sign-off. Run 20
built the revised plan and was stopped before the ECO, so its slack is the
clock tree stage's own (hold at the fast one). Run 21 is the whole
sign-off run of the revised plan (ECO's first routing pass 5 violations,
last none). Run 22 is the release run of release 1.3, with the same netlist and
layout as run 21. Runs 23 to 27 are release 1.4, the metal-only fix
of release 1.3 (\* marks a working tree on top of that commit). Runs 23 and
24 were whole sign-off runs of the fix stopped at their first failure
(frozen goal ``cells_added``, and the thirteenth testbench run); their logs
were not kept (n/k). Run 25 is the first whole sign-off run of the fix,
which failed only the record check. Run 26 is ``make signoff`` with
``--record``, both releases signed off side by side; run 27 is the release
run. In the fix's rows, overflow is not applicable (the fix routes its 25
nets without a global route of the block), router DRC counts the
violations on the changed nets in the fix's routing, and cells and area
are release 1.3's netlist, which the fix's layout carries.

Runs 28 to 32 are release 1.5, release 1.4's function with clock gates for
power. Run 28 laid out the folded RTL of release 1.4 and measured its power
at both loads; run 29 laid out a first version of the gated RTL before the
plan's review (\* marks that working tree), and run 30 the final RTL with
release 1.4's scripts. Their slack is the pre-ECO sign-off timing run's
(hold at the fast corner), and their area is the synthesised standard
cells. Run 31 is ``make signoff`` with ``--record``, and run 32 the
release run, with the same netlist and layout. Overflow counts gcell edges
after the global route's repair, as the release comparison reads it.

Runs 33 to 37 are release 1.6, the mends of release 1.5's interlocks,
status and datapath with scan_en timed. Run 33 stopped at the route
stage's check on the scan modes' setup (its WNS and TNS are the scan
modes' at global route, hold the fast corner's); its cell count and area
are run 34's, from the same RTL. Runs 34 to 36 are ``make signoff`` with
``--record``; run 35 rebuilt run 34's layout with the tap mode's new
constraints. Run 37 is the release run, with the same netlist and layout
as run 36.

Runs 38 and 39 are release 1.6's RTL, constraints and flow with the
cap-arm cases and the fourth sign-off fault. Run 38 is ``make signoff``
with ``--release``, which failed on the rtl check alone; run 39 is ``make
signoff`` with that check on its pending row. Both built the netlist and
DEF of run 36's figures, byte for byte alike.
