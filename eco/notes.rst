Split hold in metal only
========================

Release 1.4 adds ``CTRL.SPLIT_HOLD`` to release 1.3 without touching its
base layers. The function and its cycle timing at the ports are in the
interface, "Split hold". This page is the plan of the fix: the logic, the
spare cells that carry it, the nets and masks it changes, its timing and
its scan stitching. Release 1.3 stays buildable: the frozen RTL, testbench,
model, constraints and flow are untouched, and ``make`` rebuilds release
1.3's database before the fix is applied to it.

What the fix consists of
------------------------

============================  ===================================================
file                          role
============================  ===================================================
``eco/rtl.patch``             the register, its readback and the split's gate
``eco/model.patch``           the hold in the reference model, new vector cases
``eco/tb.patch``              the testbench run ``split_hold``
``eco/split_hold.tcl``        the netlist change on release 1.3's database
``eco/hold_wires.py``         routing of the changed nets alone, other wires held
``eco/route_changed.tcl``     the router's session on the held design
``eco/finish_fix.tcl``        database, netlist and a first timing look
``eco/route_violations.py``   the router's violations on the changed nets
``eco/chain_order.py``        the chain order file with the new flop
``eco/release_1.3.sha256``    digests of release 1.3 as signed off
``eco/mask_diff.py``          the two GDS files compared layer by layer
``eco/eco_compare.py``        the before-and-after table
``eco/picture.tcl``           pictures of the changed nets
``signoff/cfr_eco.toml``      sign-off of release 1.4, with the base layers frozen
============================  ===================================================

``make eco-source`` applies the three patches to a copy in ``build/eco/src``
and writes its design description. The copy is synthesised with the frozen
design's script (``make eco-synth``); equivalence compares the fixed layout
with that netlist.

Logic
-----

The RTL change is three lines of function. The register is a configuration
register like ENABLE: written by an accepted CTRL write with byte 0
strobed, read back on bit 1, and cleared synchronously by the core's copy
of rst_cfg_n (``cfg_in_reset``), so the core never sees it change between
clock edges. ``load_ctrl`` is the term that loads ENABLE, an accepted CTRL
write: a write refused with SLVERR (ENABLE set during BIST or with
TABLE_INVALID) loads neither bit. The split adds ``!hold`` to the term that
it samples in the block-end cycle. ``step_allowed`` is a five-stage shift
register whose last stage gates both step directions, so its first stage
is the only entry:

.. code-block:: text

   hold_next   = !cfg_in_reset & ((load_ctrl & wstrb0) ? wdata[1] : hold)
   rdata[1]    = ... | (read_ctrl & hold)
   step_allowed[1] = core_enable & !hold & ended_settled

In release 1.3's netlist these signals already exist as nets, and the fix
finds each one by query from a register or port name:

=========================  ============================================================
signal                     found as
=========================  ============================================================
not ``load_ctrl``          the pin that pairs with ``u_regs.enable`` in the a22oi of
                           the enable's next state
not ``wstrb0``             the inverter on ``u_regs.write_strobe[0]``
``wdata[1]``               ``u_regs.write_data[1]``
not ``cfg_in_reset``       the nearest inverted copy of ``u_cfg_in_reset_sync.q`` in its
                           buffer tree with room for a load
``read_ctrl``              the pin that pairs with ``u_regs.enable`` in the AOI of the
                           read data's bit 0
inverted values of bit 1   the A input of the o21ai before ``u_regs.s_axil_rdata[1]``
                           whose cone holds ``u_regs.skew0[1]`` (active low)
not ``core_enable``        the input of the nor2 before ``u_split.step_allowed[1]`` that
                           no flop drives
=========================  ============================================================

The script stops with an error if any of these is missing or has another
form, so a netlist that synthesis built differently cannot be patched
silently. The queries check the form of each net, not its function: the
polarity of the read values and the refusal term inside ``load_ctrl`` are
proved by sign-off's equivalence of the fixed layout with the synthesised
patched RTL, and the testbench reads CTRL as 2 with ENABLE clear and after
refused writes.

Spare cells
-----------

A configuration register must be clocked by clk_cfg, and only five spare
flops are. The fix takes the one nearest to the cells that it joins (the
enable flop, the read data flop of bit 1 and the split's step flop), which
is ``spare_c04_r05_flop_1`` at (923, 1119) um, on the leaf
``clknet_leaf_22_clk_cfg``. All other cells come from the same group, which
holds every kind that the fix needs:

=====================  ===================================================  =================================
spare                  function                                             output net
=====================  ===================================================  =================================
``nor2_0``             load = not(not load_ctrl or not wstrb0)              ``eco_split_hold_load``
``mux2_0``             load ? wdata[1] : hold                               ``eco_split_hold_merged``
``and2_0``             merged and not cfg_in_reset                          ``eco_split_hold_next``
``flop_1``             the register ``u_regs.split_hold``                   ``u_regs.split_hold``
``inv_1``              one, from the group's low tie, on RESET_B            ``eco_split_hold_reset_off``
``nand2_0``            not(hold and read_ctrl)                              ``eco_split_hold_read_low``
``nand2_1``            with the inverted values of bit 1                    ``eco_split_hold_read_values``
``inv_0``              inverted values of bit 1, into the o21ai             ``eco_split_hold_read_values_low``
``or2_0``              not core_enable or hold, into the step nor2          ``eco_split_hold_core_stopped``
=====================  ===================================================  =================================

The flop's RESET_B leaves the cfg reset net and is held high by ``inv_1``,
whose input stays on the group's low tie. The group's tie-high is kept for
a later fix: its output was open in release 1.3, so sign-off's frozen
comparison counts it as an added cell once it drives a net, while the
inverter was connected already. The group keeps its buffer ``buf_0``
(sg13g2_buf_2), ``nor2_1``, ``xnor2_0`` and the clk_core flop ``flop_0``,
with its four low ties and its tie-high.

Nets and masks
--------------

The fix changes the pins of 23 nets: nine new nets, ten functional nets
that gain or lose a pin, and four of the group's tie nets. Two more nets
are routed again because their wires pass over an output pin that was open
before (``scan_en_buffer_0_327_out`` over ``mux2_0/X`` and ``net8731`` over
``flop_1/Q``): the script finds every wire of another net on Metal1, Via1
or Metal2 within 0.25 um of such a pin, except clock nets. That is 25 nets,
the bound of the sign-off goal ``nets_rerouted``.

Each changed net loses its whole wiring and is routed again from Metal2 to
Metal5, below the grid's TopMetal1. Their old wires reach Metal5, so the
masks that change are Metal2 to Metal5 and Via1 to Via4 (eight masks).
The new Via1 cuts land on cell pins, and their Metal1 pads lie inside the
pins' own Metal1, so the Metal1 mask keeps its drawn area; sign-off's
frozen comparison still counts those pads as Metal1 shapes, so Metal1 is
not among its frozen layers. TopVia1 and TopMetal1, which carry the power
grid, do not change, and neither do TopVia2 and TopMetal2, on which the
block has nothing. No base layer changes: the cells, fill cells included,
keep their masters and places. The block has no metal fill of its own.
``eco/mask_diff.py`` compares the two GDS files layer by layer, and
``make eco-masks`` fails if any layer other than these eight differs.

The start must be release 1.3 as it was signed off. Routed databases and
DEF files are not kept in the repository, so ``eco/release_1.3.sha256``
holds the digests of the rebuilt netlist, the ECO's DEF and netlist, and
the fix's first step stops if the rebuild differs from them.

The router must not move anything else, so it works on a scratch copy of
the database in which every other routed net is special wiring, drawn out
by half a wire width at each end and widened by the clock rule's extra
spacing, which the router then treats as fixed metal. The routing of the
changed nets is then spliced into the edited DEF, whose other lines stay
exactly as release 1.3 wrote them. The router's check of the scratch
design must report nothing on a changed net (``eco/route_violations.py``);
violations among the held copies are expected, since they are drawn larger
than the real wires, and the real layout is judged by sign-off's DRC.

Timing
------

Design review finding C3 put the cost of a 300 um wire driven by a spare
of drive 1 at about 1 ns at the slow corner. The longest new connections
are ``wdata[1]`` from ``u_regs.write_data[1]`` (about 360 um Manhattan, a
flop of drive 1) and ``not core_enable`` to the group (about 400 um of
route). Both are clk_cfg to clk_cfg or clk_cfg to clk_core paths with 16.3
or 8.1 ns, so 1.5 ns of wire leaves several ns. The estimate at the slow
corner is therefore a setup slack above 4 ns on every new path.

Hold is the tighter side. The register's own loop (Q, mux, and, D) has
three gates on one leaf, and the scan path to ``u_regs.limit1[14]`` leaves
from the same leaf, so clock skew on them is near zero. With about 0.15 ns
of clock to Q at the fast corner and a hold requirement below 0.05 ns,
each new path has above 0.1 ns, and still above 0.05 ns once the 50 ps
hold uncertainty is taken off. If a path misses, the group's buffer ``buf_0`` or
an inverter pair of the next group delays it, and no new cell is added.
Either fallback routes more nets than the goal of 25 allows: ``buf_0`` on
the scan hop adds at least its output net (26 or more), and an inverter
pair of another group adds two nets, that group's tie nets and any wire
over the newly used outputs (28 to 30). The goal would then be raised to
the counted figure, with the net list, before the run.

Antennas are repaired by layer changes only, since a diode is a cell and
no group holds one. ``eco/finish_fix.tcl`` runs the antenna check on the
fixed design, and the stage fails if any net is over the ratio. The new
paths are checked in every mode and at both corners by sign-off; the
stage's own first look covers func, scan_shift and tap.

The first look of ``eco/finish_fix.tcl`` with our own extraction confirms
the estimate on the design that ``make`` rebuilds from run 21's: the new
paths' setup slack is 4.1 ns or more in func and tap at the slow corner,
and their hold slack 0.20 ns or more at the fast corner, in func,
scan_shift and tap. The block's worst slacks are those of release 1.3.

Scan
----

The flop joins a clk_cfg chain in metal only. Its scan input takes the
output of the clk_cfg flop that feeds the nearest chained flop on its own
leaf, and that flop's scan input takes the new register's output:

.. code-block:: text

   u_regs.limit1[10] -> spare_c04_r05_flop_1 (u_regs.split_hold) -> u_regs.limit1[14]

Both neighbours are on ``clknet_leaf_22_clk_cfg``, so no lockup latch is
needed. The flop's scan enable joins ``scan_en_buffer_0_299_out``, the
nearest scan enable buffer with room (2 loads, then 3). Chain 3 grows from
860 to 861 flops; the others stay at 860 and chain 7 at 859, 0.23% apart.
``build/eco/pnr/scan_chains.txt`` is the chain order of release 1.4.

Verification
------------

* ``split_hold``, a new testbench run with vectors from the patched model,
  covers the cases of the interface, "Split hold", each at the cycle that
  the interface gives. Every run of release 1.3 also runs on the patched
  RTL. The changed existing lines of the testbench are the CTRL readback
  after a write of all ones (3, was 1) and the testbench's copy of CTRL,
  which keeps both bits.
* The sign-off takes at most twelve runs and release 1.3 already has
  twelve, so ``split_hold`` runs inside the ``split`` run, as
  ``+test=split +then=split_hold``. When ``split`` has made its checks, the
  testbench asserts all three resets again and starts ``split_hold`` from
  there. The run passes only if both parts pass, and an unknown name after
  ``+then`` fails it. ``make eco-bench`` runs the twelve runs this way.
* Equivalence proves the fixed layout's netlist against the synthesised
  patched RTL, register by register. The spare flop keeps its name, so
  the comparison pairs it with ``u_regs.split_hold`` by its function.
* Scan flush through all eight chains, gate-level BIST on all ten macros and
  the four-state reset run on the fixed netlist, with the new flop at 0
  after reset.
* The floorplan check holds the unused spares to their plan and the used
  ones to this list.

Sign-off
--------

``signoff/cfr_eco.toml`` includes the same locked limits as release 1.3.
Its design and bench are the patched copy, ``files.synth`` the synthesised
patched RTL, and its layout the fix. ``[frozen]`` starts from release 1.3's
signed-off DEF and keeps ports, pins, pin order, outline, base layers and
the clock tree, and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2.
Its goals hold cells added, removed, moved and resized to 0 and the nets
rerouted to 25.

The next fix
------------

A later fix takes its cells from the group nearest to the cells it joins,
as this one did, and needs a flop on the clock of the register it adds.
Three groups of the north centre hold the other four clk_cfg flops
(``spare_c03_r06`` two, ``spare_c04_r06`` one, ``spare_c05_r06`` one). The
used cells of ``spare_c04_r05`` are no longer spares, and the floorplan
check lists them as used.
