Integration notes
=================

The block is delivered as a hard macro with its netlist, GDS, LEF, Liberty
for the three corners, extracted parasitics and the constraints of each
mode. This page lists what the chip must provide around it.

Clocks
------

clk_core (122.88 MHz) and clk_cfg (61.44 MHz) must come from the same source
with their rising edges aligned at the block's pins. The block times every
path between them as synchronous, with no synchroniser, so the chip must hold
the skew between the two pins within the uncertainty of the constraints
(0.25 ns for setup, 50 ps for hold). Every second rising edge of clk_core
must coincide with a rising edge of clk_cfg. A clk_cfg that is merely
frequency-locked, or divided with a phase offset, is not supported.

tck is asynchronous to both. All three clocks must run while any reset is
asserted, since the register file clears its configuration on clk_cfg edges
once the core has seen the reset.

In the scan modes the tester drives clk_core and clk_cfg at 25 MHz (40 ns)
from the same clock pins.

Resets
------

The three resets are independent. Any order of release works. The normal
power-up sequence is:

1. Assert rst_core_n, rst_cfg_n and trst_n with all clocks running.
2. Release rst_cfg_n and trst_n, and configure the block (threshold, half
   window, skews, limits, window table).
3. Release rst_core_n, or pulse it after configuring. The core starts its
   cadence on the second clk_core edge after the release, with empty delay
   lines.
4. Set CTRL.ENABLE.

A reset of one domain alone mid-traffic is safe and is described in the
specification (Resets). The window tables survive a core reset.

TAP
---

The TAP has a 4-bit instruction register and is meant to sit in the chip's
TAP daisy chain. TDO changes on the falling edge of tck and is not
three-stated: the chip's TAP multiplexer selects it. The IDCODE value is the
``IDCODE`` parameter of ``cfr_top``. The chip's TAP controller must hold this
TAP in Run-Test/Idle with BIST_START selected for as long as a run is wanted
to start, and leave Run-Test/Idle before requesting a second run.

Scan
----

The block has 8 scan chains of equal length with the ports ``scan_in[7:0]``,
``scan_out[7:0]`` and ``scan_en``. ``scan_out`` is zero while ``scan_en`` is
low. Test mode is entered through the TAP's SCAN_MODE instruction before the
first shift, and it bypasses the reset synchronisers so that the reset pins
control the flops directly. The chain order is delivered with the hand-off
views.

Power and floorplan
-------------------

The block's supply (VDD, VSS) enters through ten TopMetal1 pins, five per
rail: three on the north edge and two on the south. The chip's TopMetal2 grid
must drop a via stack onto each of these pins. The block draws nothing on
TopMetal2.

The southeast corner of the block (about 30% of the width by a third of the
height) is kept free of cells and of routing below TopMetal2 for the
transceiver's trim fuse bank. The chip may route over it on TopMetal2 only.

Band inputs are on the west edge, band outputs on the east edge above the
keep-out, and the AXI4-Lite, TAP, scan, clock and reset pins on the north
edge.

The static IR drop of the block is held to 1.6% of the supply at the
full-load workload (2% at 1.25 times full-load power). The chip's own drop
down to these pins comes on top of it.

The block keeps all of its own TopMetal1 at least 1.7 um from the keep-out
and from the tap pins and bars of the other rail (the grid stage checks
this), so a block placed in the keep-out may draw TopMetal1 up to its edge.
Each tap pin lies inside its 8 um bar along the die edge.

Timing and hand-off
-------------------

The block is flat, so the sign-off command's own timing, on the whole
extracted netlist in each of the five modes at the slow, typical and fast
corners, is its sign-off timing; there is no partition view to merge. The
hand-off layout is the ECO's (``build/pnr/eco.def``, ``eco.gds``, ``eco.v``
after ``make signoff``), and the scan chain order for the test protocol is
written by the scan flush check (``build/checks/scan_flush/scan_protocol.txt``).
