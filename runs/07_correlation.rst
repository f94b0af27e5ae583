Flow timing against sign-off
============================

Run 7 showed the flow's extraction 0.21 ns optimistic against sign-off on
the worst setup path of the finished layout (+0.181 against -0.031 ns), so
every repair before the ECO worked with the wrong slack. We measured the gap
on that same layout (run 9's finished layout, ``8_final``, which is run 7's
placement and routing with the grid change) with ``make correlation``. It
takes sign-off's 100 worst endpoints of func, setup at the slow corner and
hold at the fast one, from the pre-ECO sign-off run, and times them in a
session set up as the flow's late stages are (all five modes as scenes,
slow and fast Liberty together), once on the global-route estimate and once
on the flow's extraction. The figures below are flow slack less sign-off
slack, in ps, so a positive gap is optimistic.

Causes
------

The timer is not the cause. With sign-off's own SPEF file read into the
flow's session, the 100 setup endpoints differ by -1.7 ps on average
(-21.6 to +0.1 ps).

Via resistance. The platform's RC script gives the via layers 2 ohm, a
tenth of the kit's 20 ohm, and its commands also write into the database,
where the extraction reads the value: after the script, Via1 held 0.002
where the database had held 2.0. The flow's SPEF file held 2.35 Mohm of
wire resistance in all, sign-off's 12.14 Mohm. With the kit's via
resistance put back, our extraction gives 12.09 Mohm, and per net it lies
within 1% of sign-off's.

Corners. Sign-off scales its nominal extraction by 1.12 at the slow corner
and 0.88 at the fast one (the ``C_UNIT`` of its SPEF files). The flow read
one nominal file at both corners.

Extraction engines. Our extraction reads more capacitance than sign-off's
nominal one: 460.6 pF against 438.4 pF in all, and per net a median of
+5.6% (-0.3% at the 5th percentile, +17% at the 95th). Short nets differ most
and long ones least, so no single factor removes it.

Estimates. The route stage took its estimates from the platform's fitted
layer values with the same low vias, and the placement stages from values
worked out from the LEF.

Fix
---

``flow/wire_rc.tcl`` now sets the wire values of every stage. The kit's
via resistance is read from the technology LEF and put back into the
database. Estimates forecast our extraction from the kit's extraction rules
(the platform's RC script is no longer sourced). The finish and ECO stages
extract once and write a copy of the SPEF file per corner, scaled by 1.066
at the slow corner and 0.838 at the fast one (sign-off's 1.12 and 0.88
times 438.4 / 460.6), and read each on its own scenes.

Before and after on the same layout
-----------------------------------

Sign-off's 100 worst endpoints of func on run 9's finished layout:

=====================  ======  =====  =====  ======  =====  ======
flow timing            check   mean   p10    median  p90    max
=====================  ======  =====  =====  ======  =====  ======
global route, before   setup   134.1  -62.6  60.6    239.9  1578.0
global route, after    setup   137.0  23.3   119.4   267.9  494.6
extraction, before     setup   72.6   13.8   63.2    107.7  487.5
extraction, after      setup   -40.1  -76.9  -43.1   -14.2  152.7
global route, before   hold    8.6    -20.7  2.2     38.6   99.7
global route, after    hold    8.1    -7.8   10.4    21.9   41.0
extraction, before     hold    13.3   0.9    13.6    25.0   56.9
extraction, after      hold    -0.4   -3.2   1.2     3.4    13.7
=====================  ======  =====  =====  ======  =====  ======

On the worst setup path the flow's extraction now reads -0.001 ns, against
sign-off's -0.031 ns (before: +0.181 ns). The placement estimate of the
same endpoints reads a median of +150 ps after the change (+76 ps before,
with a spread from -869 to +417 ps). It is not used for timing repair.

The same measure on run 10's finished layout, the first one built with
the change (its pre-ECO sign-off gave +0.740 ns of setup and +0.057 ns of
hold slack):

=====================  ======  =====  =====  ======  =====  ======
flow timing            check   mean   p10    median  p90    max
=====================  ======  =====  =====  ======  =====  ======
global route           setup   43.1   -19.4  24.0    155.5  207.4
extraction             setup   -35.7  -76.3  -50.1   10.1   25.9
global route           hold    25.5   9.0    22.3    40.8   165.5
extraction             hold    0.1    -3.2   0.5     3.0    12.1
=====================  ======  =====  =====  ======  =====  ======

The finish stage's own report of that layout reads +0.655 ns of setup and
+0.055 ns of hold, against sign-off's +0.740 and +0.057 ns.

What remains
------------

Hold is within 30 ps at every one of the 100 endpoints on the extraction,
and within 41 ps on the global-route estimate. Setup is not within 30 ps
per endpoint. On the extraction the median is 43 ps pessimistic, 90 of the
100 endpoints lie between -77 and -14 ps, and one endpoint is 153 ps
optimistic (``u_mbist.macro_fail[2]``, through two nets of 0.19 and 0.12 pF
that small cells drive, where our extraction reads 5% less capacitance than
sign-off's slow file). The spread is the engines' difference per net.

The global-route estimate, on which the route stage repairs, is optimistic
by a median of 119 ps. The repairs before the ECO therefore aim 0.12 ns
above zero (``setup_margin``). The hold margin stays at 0.1 ns, which covers
the hold gap. The ECO keeps timing with sign-off's own SPEF files as its
last step, with no setup margin.

The global-route estimate is the weak part. Per net it reads a median of 9%
less capacitance than our extraction of the routed layout (from half to
1.18 times), mostly where the detailed routes detour from the guides, and
neither the kit's rules nor the platform's fitted values follow those nets.
A repair round on our own extraction after detailed routing, ahead of the
pre-ECO sign-off run, would close such paths before the ECO; it has not been
tried. The setup margin was not tried at other values.
