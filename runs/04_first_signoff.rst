First routed layout and sign-off run
====================================

``make signoff`` rebuilt the design at commit 036ea6d from synthesis to GDS
(floorplan to GDS in about 13 minutes at 12 threads) and ran the whole
sign-off command on ``build/pnr/final.def`` and ``final.gds``, in all five
modes at the slow, typical and fast corners with extracted parasitics. No
ECO was applied.

Two trial runs of the new stages went first. In one, port buffers lined up
along the north pins made global routing stop with congestion at the pin
field (x 800 to 1,200 um). Each port buffer is now moved halfway towards its
cells. In the other, eight VDD straps on TopMetal1 ended 1.635 um above the
keep-out's obstruction, just under the layer's spacing, and the router's
checker marked each. The grid stage now pulls those strap ends back to
1.7 um.

Results by check:

=============  ======  ==========================================================
check          result  figures and failing items
=============  ======  ==========================================================
lock, design   pass
bench          pass    10 runs, 1,000 samples per 1,000 cycles
coverage       pass    98.5% of lines, 96.1% of branches
mutants        pass    28 of 30 and 18 of 20 caught
gatesim        pass    synthesised and final netlists, three random starts and
                       all ones
size           pass
equiv, rtl     pass
structure      fail    the lockup latch ``scan_lockup_2`` was not listed under
                       [[allow]]; it is listed now
crossings      fail    ``u_tap.data_shift[10]`` and 11 more capture
                       ``u_mbist.macro_fail`` with no select that follows from
                       the synchronised done flag
placement,     pass
macros, grid
routing,       pass    no marker from the router's checker, no open or short
antenna
power, ir      pass    worst static drop 0.47% on VDD and 0.32% on VSS at the
                       workload, against 1.6%
corners,       pass
parasitics
clocks         pass
electrical     fail    ``u_slot[3].u_ram.u_macro`` A_DOUT[6] 75.7 fF and
                       A_DOUT[15] 68.1 fF against the macro's 64 fF
slack          fail    setup -0.036 ns on ``u_mbist.check_value[3]`` to
                       ``u_mbist.macro_fail[0]``, func, bist and tap, slow corner
sdc,           pass
constrained,
exceptions
lvs            pass
drc            fail    one TM1.b marker (below)
record         fail    no ``runs/signoff.csv`` yet
=============  ======  ==========================================================

Worst slack by mode and corner (ns):

=============  ==========  =========  ==========  =========
mode           setup slow  hold slow  setup fast  hold fast
=============  ==========  =========  ==========  =========
func           -0.036      +0.281     +3.447      +0.085
bist           -0.036      +0.281     +3.447      +0.085
tap            -0.036      +0.281     +3.447      +0.085
scan_shift     +17.055     +0.281     +18.694     +0.086
scan_capture   +17.055     +0.281     +18.694     +0.085
=============  ==========  =========  ==========  =========

The one setup miss is in the BIST comparator. Its expected-data bit fans
out to every compared bit of every macro, and each macro's mismatches then
pass an OR into its fail flag, all in one cycle. The trial run on an earlier
netlist had +0.46 ns of worst setup slack over the whole design, so this path
has little margin and moves with the layout. The capacitance misses are two
long nets from one slot table's output pins to its read register, which the
repair after routing does not buffer because the driver is a macro. Both are
for the ECO stage, on the routed database, as listed in ``signoff/pending``.
The crossing needs a one-line RTL change in the TAP, which the next run will
carry.

The DRC deck (main and extra rules) took 89 minutes and found one marker:

.. code-block:: text

   fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (603.24, 1497.87) in cfr_top

It sits beside the north VSS tap bar, where a strap of the other net ends
just short of the bar, the same way the straps had ended above the keep-out.
The record check failed because ``runs/signoff.csv`` does not exist yet. The
whole run took 101 minutes at 12 threads. After it, the scan flush,
four-state reset check and gate-level BIST passed on ``final.v``, and the
targets script reported 69,233 cells as placed and 0.58% of drop at 1.25
times full load. Power at the workload is 102 mW at the typical corner.
