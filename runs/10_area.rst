Area of release 1.0 by unit and by layout step
==============================================

Release 1.0 (commit ``b8932f9``) was measured in two ways before any change
for release 1.1. Synthesis ran again with the settings of ``make synth`` but
with every unit kept as a module (``make synth-units``), which gives each
unit's cells, flip-flops and area. The kept borders stop a little
optimisation across units, so this netlist has 896,085 um\ :sup:`2` of
standard cells against the flat netlist's 894,458, 0.2% more. The target
of release 1.1 is taken from the flat netlist (``make synth``), as before.

.. include:: 10_area_units_1.0.inc

``cfr_sram_*`` are the SRAM wrappers (their BIST multiplexers and the
registers at the read ports), without the macros. The PEAK_LATENCY padding
is part of ``cfr_peak``: ten stages of a 16-bit excess and its valid bit,
170 flip-flops or about 8,300 um\ :sup:`2`.

The layout of run 12 holds 69,204 logic cells. ``make layout-cells`` sorts
those that synthesis did not write by their instance names:

.. include:: 10_area_layout_1.0.inc

Besides these, the layout resized 555 synthesised cells and removed 2,974,
most of them buffers that repair replaced. The areas are LEF sizes, so the
synthesised flip-flops count after their swap to scan flip-flops
(63.5 um\ :sup:`2` against 49.0). The repair cells come from the repairs
before the ECO, which aim 0.12 ns above the clock. The 473 hold buffers of
the ECO were added to a layout whose hold passed at +0.057 ns on sign-off's
own parasitics, because the ECO aims 0.1 ns above it.

The floorplan log of run 12 prints the outline frozen at RTL freeze and the
one that its own netlist needs at 52%, which were equal then. A recovered
netlist prints its own in the same line.
