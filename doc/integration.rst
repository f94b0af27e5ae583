Integration notes
=================

``cfr_top`` goes into the chip as one hard macro of 2,298.24 x 1,436.40 um in
IHP SG13G2. It routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip.
Its southeast corner is empty on every layer of the block, so that the
transceiver's trim fuse bank can sit there. This page lists the views of the
block and what the chip must provide around it.

Views
-----

The block handed over is release 1.5, release 1.4's function with clock
gates for power on new base layers (Power and clock gates, below).
``make signoff`` writes its views into ``build/handoff/`` from the ECO's
layout and the parasitics that the sign-off run judged, and checks them
against each other and against that layout. Sign-off timed the layout flat
in all five modes at the three corners, so there is no partition view to
merge. Commit ``d3c12f0`` still builds release 1.4's views, in
``build/eco/handoff/``.

==================================  ============================================  ====================
file                                contents                                      corner or mode
==================================  ============================================  ====================
``cfr_top.gds``                     layout, with the cells and macros merged      all
``cfr_top.lef``                     abstract: pins, supply taps, obstructions     all
``cfr_top_MODE_CORNER.lib``         timing model, from that mode's constraints    each of the five modes
                                                                                  at each corner
``cfr_top.v``                       netlist without supply connections            all
``cfr_top_pg.v``                    netlist with VDD and VSS connected            all
``cfr_top_slow.spef``               extracted parasitics                          slow
``cfr_top_typ.spef``                extracted parasitics                          typ
``cfr_top_fast.spef``               extracted parasitics                          fast
``cfr_top_MODE_CORNER.sdc``         the block's own constraints, standalone       each of the five modes
                                                                                  at each corner
``cfr_top_scan_chains.txt``         scan chain order, cell by cell                test modes
``MANIFEST.txt``                    every file with its kind, corner or mode      all
                                    and SHA-256
==================================  ============================================  ====================

MODE is one of func, scan_shift, scan_capture, bist and tap. The corners are
slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast (1.32 V, -40 C). The
memories' fast view is at -55 C, because the kit has no other. Each model
was written in a session of its own that loaded only its mode's constraints
and its corner's libraries, and each set of constraints in a session that
loaded only its corner, so that no view takes another corner's clock
arrivals or another mode's case analysis.

The constraints files need nothing outside themselves. Their port delays
already contain the clock arrival at the block's registers at their own
corner, which is why every corner has its own file. With the netlist and the
SPEF of the same corner they time the block flat inside the chip. Their
``set_driving_cell`` lines (sg13g2_buf_4) stand for the chip's drivers and
must be dropped there, so that no driver is counted twice.

Floorplan and keep-out
----------------------

Release 1.2 has a smaller outline than releases 1.0 and 1.1
(2,412.96 x 1,508.22 um), so its pins, keep-out and supply taps all moved.
Release 1.3 keeps them where release 1.2 has them.
The pin centres of releases 1.2 and 1.3 are:

=====  ==========================================  =========  ====================
edge   pins                                        layer      span (um)
=====  ==========================================  =========  ====================
west   band inputs                                 Metal3     y 190.7 to 463.7
east   band outputs, above the keep-out            Metal3     y 791.3 to 1,131.5
north  AXI4-Lite, TAP and scan                     Metal4     x 567.8 to 1,401.6
north  clocks and resets                           Metal4     x 1,129.4 to 1,142.4
=====  ==========================================  =========  ====================

The keep-out spans x 1,608.48 to 2,298.24 um and y 0 to 476.28 um, 10% of
the die. The LEF covers the rest of the block with obstructions on Metal1 to
TopMetal1 and leaves the keep-out free on every layer. Nothing of the block
is drawn on TopMetal2, so the chip can route over the whole block on that
layer. The fuse bank is placed in the keep-out and may use any layer there.
Note that the LEF's SIZE is still the whole rectangle, so the chip's
floorplan must allow the fuse bank to overlap the block's outline in that
corner.

The block keeps its own TopMetal1 at least 1.7 um from the keep-out and from
the tap pins and bars of the other rail (the grid stage checks this), so a
cell placed in the keep-out may draw TopMetal1 up to its edge.

Supply taps
-----------

VDD and VSS enter through ten TopMetal1 pins of 10 x 8 um, five per rail: three
on the north edge and two on the south. The chip's TopMetal2 grid must drop a
via stack onto each of them. One north tap of each rail lies east of the
keep-out's west edge, since the region above the keep-out is fed from the
north only. Each pin lies inside an 8 um TopMetal1 bar along the die edge,
which joins the block's straps of that net.

=====  =====  ==============  ====================
net    edge   x centre (um)   pin y (um)
=====  =====  ==============  ====================
VDD    north  191.52          1,428.40 to 1,436.40
VSS    north  574.56          1,428.40 to 1,436.40
VDD    north  957.60          1,428.40 to 1,436.40
VSS    north  1,340.64        1,428.40 to 1,436.40
VDD    north  1,723.68        1,428.40 to 1,436.40
VSS    north  2,106.72        1,428.40 to 1,436.40
VSS    south  201.10          0 to 8
VDD    south  603.29          0 to 8
VSS    south  1,005.48        0 to 8
VDD    south  1,407.67        0 to 8
=====  =====  ==============  ====================

The block's sign-off takes its static IR drop from these ten points. It
holds the drop to 1.6% of the supply at the full-load workload (2% at 1.25
times full-load power), and the chip's own drop down to the pins comes on top
of it.

Clocks
------

=========  ===========  =========================================================
clock      period       what the chip provides
=========  ===========  =========================================================
clk_core   8.138 ns     122.88 MHz from the sample clock
clk_cfg    16.276 ns    61.44 MHz from the same source, rising edges aligned with
                        every second rising edge of clk_core at the pins
tck        40 ns        25 MHz at most, from the chip's TAP, asynchronous to both
=========  ===========  =========================================================

The block times every path between clk_core and clk_cfg as synchronous, with
no synchroniser. The chip must therefore hold the skew between the two pins
within the clock uncertainty of the constraints (0.25 ns for setup, 50 ps for
hold). A clk_cfg that is only frequency-locked, or divided with a phase
offset, is not supported. The insertion delay from each clock pin to the
block's registers is part of the models (see the port timing below).

All three clocks must run while any reset is asserted, because the register
file clears its configuration on clk_cfg edges once the core has seen the
reset. In the scan modes the tester drives clk_core and clk_cfg from one
25 MHz clock on the same pins.

Resets
------

rst_core_n, rst_cfg_n and trst_n are active low and independent. Each
asserts at once and is released through a two-flop synchroniser of its own
domain inside the block, so the chip can drive them without synchronising
them first. The models carry only a setup arc for the resets, as a bound on
their release, and no hold arc. In test mode the synchronisers are bypassed
and the reset pins drive the flops directly, so the resets must then stay
high through shift and capture.

rst_cfg_n must stay low for at least two clk_cfg cycles, and rst_core_n for
at least four. At power-up the two must be low together for at least two
clk_cfg cycles, since TABLE_INVALID takes its first value from that
overlap (with less it can stay unknown until word 255 is written). Any
order of release works. The normal power-up sequence is:

1. Assert rst_core_n, rst_cfg_n and trst_n with all clocks running.
2. Release rst_cfg_n, trst_n and rst_core_n. The core starts its cadence on
   the second clk_core edge after the release of rst_core_n, with empty
   delay lines, and STATUS.IDLE rises at the start of cycle 1.
3. Configure the block: threshold, half window, skews, limits and the window
   table, ending with word 255. The half window, the skews and the table
   need IDLE, so they cannot be written while the core is in reset.
4. Set CTRL.ENABLE.

A reset of one domain alone in mid-traffic is safe and is described in
:doc:`specification` (Resets). Outside a BIST run the window tables keep
their contents over a core reset, and so does STATUS.TABLE_INVALID. A core
reset that stops a BIST run sets TABLE_INVALID, since the tables then hold
March C- data, and the engine cannot be enabled until the table has been
written again. A reset of both sides together, as at power-up, clears
TABLE_INVALID, so the table must then be written as in step 3.

Port timing
-----------

The models are written without the port drivers of the constraints, so that
the chip's own drivers and loads set the slews at the block's pins. Every arc
counts from the clock edge at the block's pin and contains the block's clock
insertion delay. The table below gives the port timing of the functional
models at each corner. The other modes differ from it only at the ports
listed in the next section.

.. include:: port_timing.inc

The output arcs and the insertion delays carry no derate. The chip applies
its own 5% on-chip variation to them as cell delays, as it does to its own
cells (``set_timing_derate -cell_delay``). The setup and hold values already
hold the block's own 5% derate, so the chip must not derate them again as
cell checks.

The AXI4-Lite data bits above 16 (``s_axil_wdata[31:17]``) and
``s_axil_wstrb[3]`` have no arc, because no register stores them.
``scan_en`` and ``scan_out`` have none in the functional mode, where
``scan_en`` is held low and the test mode is clear, so ``scan_out`` is
constant zero.
``scan_in`` has only a setup arc, from the bound that the block puts on it
as an asynchronous input outside the scan modes.

Modes of the timing models
--------------------------

Each of the five modes has its own model at every corner, and the chip times
each of its modes with the model of the same name. Most arcs are the same in
every mode. The models differ only at these ports:

.. include:: mode_differences.inc

The values are in ns at the slow and fast corners, from the layout of run 37
(release 1.6) at the operating point of the port timing table, and the worst
over the bits of a bus. ``scripts/mode_table.py`` writes the table from the
hand-off models (``python3 scripts/mode_table.py build/handoff``).

The BIST controller's ``func_off`` register holds both tvalid outputs low
during a BIST run. The bist mode holds it set, so the tvalid outputs have no
arc there, and the functional mode holds it clear. The functional models take
that clear state as a false path from the register rather than as a
constant: held constant, the model writer treats its nets as quiet, while
the sign-off timer still carries their slew into the tvalid gates, which
put the tvalid arc 12 ps early. The tap and scan modes
leave it free, so their tvalid arcs also start at that register. The longer
reset arcs are the test-mode bypass, where each reset pin reaches the reset
of every flop of its domain. They matter only in test mode, where the test
protocol holds the resets high.

The scan ports are timed at 20 ns of the 40 ns test cycle against clk_core
and clk_cfg. The earliest ``scan_out`` arc is 2.258 ns at the slow corner and
0.904 ns at the fast one (from clk_cfg, run 37). ``scan_in`` has the same setup arc in
every mode, which outside the scan modes comes from the bound that the block
puts on it as an asynchronous input. ``scan_out`` is zero outside test mode,
because the test mode register gates it. The tap mode holds the scan-out
gates closed, since nothing reads ``scan_out`` there. The scan modes time ``scan_en`` against
clk_core and clk_cfg with the same 0 to 20 ns window as ``scan_in``, with
setup and hold at every scan flop's scan enable and every clock gate's test
enable, so its changes between shift and capture are checked as
:doc:`test_protocol` allows them. The other modes hold it low.

``make check-views`` holds each model to flat timing of the layout in its
own mode and corner, with the netlist, the SPEF and the standalone
constraints of the set. It compares setup and hold slack at every band,
AXI4-Lite, TAP and scan port under the same zero port delays, and fails at
a difference of more than 10 ps.

TAP
---

The TAP has a 4-bit instruction register and is meant to sit in the chip's
TAP daisy chain. TDO changes on the falling edge of tck and is not
three-stated, so the chip's TAP multiplexer must select it. The IDCODE is the
``IDCODE`` parameter of ``cfr_top``, which is 0x1CF0_0001 in the hand-off
netlist. A different value needs a new synthesis. The rules that the chip's
TAP controller must keep while a BIST run or a scan test goes on are given in
:doc:`test_protocol` (Daisy chain).

Scan and test
-------------

The block has 8 scan chains of equal length with the ports ``scan_in[7:0]``,
``scan_out[7:0]`` and ``scan_en``. ``scan_out`` is zero outside test mode.
Test mode is entered through the TAP's SCAN_MODE instruction before the
first shift, and it bypasses the reset synchronisers so that the reset pins
control the flops directly. The chain order, cell by cell in shift order
with the lockup latch in its place, is the hand-off view
``cfr_top_scan_chains.txt``, written from the same layout as the netlist.
:doc:`test_protocol` gives the procedures for scan, the TAP and the memory
BIST, and their results on the hand-off netlist.

Spare cells
-----------

From release 1.3 the block carries 46 groups of spare cells for a fix that
changes metal only. Release 1.5 places them afresh on the same grid with
its new base layers, so the table below is release 1.5's. Each group holds two inverters, a buffer, two nand2, two nor2, an
and2, an or2, a mux2, an xnor2 and two reset scan flops, with four low ties
and one high tie. The spares appear in every view like any other cell: the
netlists, the GDS, the SPEF and the abstract's obstructions. No spare
drives a port, so the timing models and constraints do not change.

The groups stand on a grid of 11 x 7 places at a pitch of 207.1 x 202.0 um,
off the macro halos and the keep-out. The table gives each group's lower
left corner and the clocks of its two flops. It is written by
``scripts/spare_table.py`` from the layout that its first line names.

.. include:: spare_groups.inc

A metal-only fix uses them as follows.

1. Pick the nearest groups to the logic that changes. Complex gates take
   two or three spares (a21oi is an and2 and a nor2, o21ai an or2 and a
   nand2), and a long wire is driven from the group's buffer.
2. Remove the dont-touch mark from exactly the spares and tie nets that are
   rewired. The database refuses to disconnect a pin of a marked cell or
   net.
3. Take the spare's inputs off the group's low tie and connect them and its
   output to the changed nets. An unused tie output can stay open.
4. A spare flop already has its clock and reset. Connect D and Q. To put it
   on a scan chain, connect its SCE to the nearest scan enable buffer's net
   and insert it between two cells of one chain of the same clock, then
   give the new order in the chain file and the test protocol. A flop on
   the other clock moves its CLK to a leaf net of that tree within 100 um
   and its RESET_B to that clock's reset.
5. Destroy the wires of every net that changed, tie nets included, and
   route them again. Cells, fill and their places stay, so the base layers
   are those of release 1.3. The fix has its own sign-off with the base
   layers frozen.

Power and clock gates
---------------------

The block draws 102.92 mW at full load and 95.64 mW on the workload run,
at the typical corner in the functional mode (run 36), against 116.95 and
110.6 mW for release 1.4. The macros' share, 32.41 mW, is unchanged. The
static drop at 1.25 times full load is 0.58% on VDD and 0.39% on VSS.

The RTL clocks 2,760 of the 6,939 registers through 67 clock gates (the
kit's sg13g2_slgcp_1, a latch-based gate with a test enable): 59 on
clk_core and 8 on clk_cfg. Each gate stands at the centre of its flops
and drives a tree of its own, and the gate hangs on an inner net of its
clock's tree, so its clock pin sees the edge 0.18 to 0.87 ns ahead of its
flops at the slow corner (0.55 ns on average on clk_core, in the flow's
timing of the finished layout). In sign-off's parasitics at the slow
corner clk_core reaches its flops 1.484 ns after the pin on average, with a
skew of 0.148 ns over 6,758 flops, and clk_cfg 1.515 ns with 0.033 ns
(release 1.4: 1.261 and 0.118, 1.229 and 0.029). The memories' clock pins
stay early by design (1.186 ns). The hand-off timing models and
constraints carry these latencies, so nothing changes at the chip's level.
The gates' enables are timing endpoints of their own (setup and hold of
GATE against CLK); the ECO stage of run 36 found them at +2.186 ns setup at
the slow corner (``u_peak.u_product_gate``, behind the local-peak compare)
and +0.286 ns hold at the fast corner (``u_slot[3].u_second_gate``), over
all five modes, and sign-off's slack check covers them. Every gate takes
``scan_en`` on its test enable (:doc:`test_protocol`), which the scan modes
time.

Split hold fix (release 1.4)
----------------------------

Since release 1.5 ``u_regs.split_hold`` is an ordinary register of the
RTL, and all 598 spare gates and flops are unused again.
The rest of this section describes release 1.4.

Release 1.4 adds ``CTRL.SPLIT_HOLD`` (CTRL bit 1, described in
:doc:`interface`, "Split hold"). Software that leaves the bit at 0 sees
release 1.3. A release 1.3 part reads the bit as 0 and ignores a write to
it, so a driver can tell the two releases apart by writing 0x2 to CTRL and
reading it back. The ports, pins, outline, supply taps, clock tree and
every cell are those of release 1.3, so the chip's floorplan does not
change, and the abstract has the same pins and obstructions (in run 26 the
same lines, with the supply pins in another order). The netlists, the
SPEF, the timing models and the GDS change.

The fix takes nine spares of one group, ``spare_c04_r05`` at (923.0,
1115.1) um, the group whose clk_cfg flop lies nearest to the enable
register, the read data of bit 1 and the split controller:

============  ================  =================================================
spare         cell              use
============  ================  =================================================
``flop_1``    sg13g2_sdfrbpq_1  the register ``u_regs.split_hold`` (clk_cfg)
``nor2_0``    sg13g2_nor2_1     write load of the register
``mux2_0``    sg13g2_mux2_1     next value
``and2_0``    sg13g2_and2_1     synchronous clear by the register reset
``inv_1``     sg13g2_inv_1      holds the flop's RESET_B high
``nand2_0``   sg13g2_nand2_1    read term of CTRL bit 1
``nand2_1``   sg13g2_nand2_1    read data bit 1
``inv_0``     sg13g2_inv_1      read data bit 1
``or2_0``     sg13g2_or2_1      stops the split's step while held
============  ================  =================================================

The group keeps its buffer, one nor2, the xnor2, the clk_core flop
``flop_0``, its four low ties and its tie-high. The other 45 groups are
untouched, so 589 spare gates and flops are left, with four clk_cfg flops in
three groups of the north centre (``spare_c03_r06`` two, ``spare_c04_r06``
and ``spare_c05_r06`` one each).

The masks that change are Metal2, Metal3, Metal4 and Metal5 and the cuts
Via1 to Via4. Metal1, TopVia1, TopMetal1 and every base layer are those of
release 1.3. The new flop is on scan chain 3, which grows to 861 cells
(:doc:`test_protocol`).

The next fix picks its group in the same way: the nearest group that holds
a flop on the clock of the register it adds, and every other kind it needs,
so that its nets stay within one group. It first checks the cells listed
above as used, which are no longer spares, and gives its own list to the
floorplan check. Groups whose flops are both on clk_core serve logic on
that clock alone.
