Release runs (runs 11 and 12)
=============================

Both ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` from a clean
clone, from synthesis to the hand-off views and their check. The layout flow
and the constraints are those of run 10, and both runs built its layout
again: their finished and ECO DEF files are byte for byte those of run 10,
and the record check found all of run 10's figures. Run 11 (commit 560a3dd)
failed the check of the views at one port. Run 12 (commit b8932f9), with the
functional timing models written differently, passed everything and is
release 1.0.

Run 12
------

It took 54 minutes: synthesis and layout to the finished database in 8, the
pre-ECO sign-off run, the ECO and the GDS in 8 more, the whole sign-off run
in 30 (its DRC 30 minutes), and the netlist checks, the views and their
check in 8.

.. code-block:: text

   PASS  slack        105 of 105 items passed, 509 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars found nothing open: the pending list is empty.

On the ECO's netlist (``eco.v``) the scan flush passed on all 8 chains
(flush pattern out at cycle 10,626), the four-state reset check passed on
the netlist and on the RTL, March C- passed on all 10 macros, and the stuck
bit on ``u_slot[2]`` was reported on bit 12 alone. The targets script
passed:

.. code-block:: text

   PASS synthesised cells 61,701 against 62,000 planned (at most 1.5 times); 69,204 logic cells as placed, fill aside
   PASS static IR drop on VDD at 1.25 times full load 0.69% (0.550% in the power run), at most 2.0%
   PASS static IR drop on VSS at 1.25 times full load 0.47% (0.375% in the power run), at most 2.0%
   targets: 0 missed

``make handoff`` wrote the 39 views and the manifest. ``make check-views``
compared pins, size, keep-out, TopMetal2, antenna figures, constraints,
chain order and checksums without a finding, and timed 6,954 port checks of
the 15 timing models against flat timing of the final layout in each mode
and corner. All lie within 5.6 ps (the largest, -5.6 ps, is the setup of
``s_axil_awvalid`` at the slow corner):

.. code-block:: text

   check-views: PASS

``make check-views-bad`` then damaged copies of run 12's views in 13 ways.
The first time it counted 12 of 13: the case that puts the func model in
place of the tap model was refused by the check (pins and timing findings),
but the harness expected the timing finding at ``m_axis_b0_tvalid``, where
in run 11 it had coincided with the func model's own 12.2 ps gap. Now the
largest finding is at ``m_axis_b1_tvalid`` (+293 ps, the tap mode's paths
from ``func_off``). With the expectation widened to either valid output,
all 13 were refused for the damage done to them: a pin missing from the LEF
or a model, a wrong LEF size, shapes in the keep-out and on TopMetal2, a
missing antenna figure, model arcs 50 ps late in two modes, another mode's
model, a constraint file that reads outside the folder or names a path of
this machine, a view changed after the manifest, and a missing view.

Run 11 and the fix
------------------

Run 11 took 47 minutes and passed everything but the check of the views:

.. code-block:: text

   FAIL timing: func slow setup at m_axis_b0_tvalid: model 3.9473 ns, flat 3.9351 ns of slack, +12.2 ps apart
   check-views: FAIL, 1 findings in timing

The same port read +4.4 ps at the typical corner and +3.1 ps at the fast
one. The valid output passes a NOR gate whose other input is a buffered
copy of the BIST engine's ``func_off``, which the func constraints hold at
0. Flat timing still gives that constant net a slew of 0.56 to 0.69 ns and
carries it to the gate's output (0.178 ns there, against 0.149 ns from the
data input), so the buffer that drives the 0.19 pF wire to the port buffer
is 12.5 ps slower in flat timing than in the model, whose writer takes the
constant net as quiet.

Two trials did not cure it. Sizing up the buffers of the mode registers'
trees in the ECO (on run 10's layout) made the constant net sharper than
the data input, and the gap moved to hold (+14.8 ps). A model written by
OpenROAD's own writer was about 95 ps off at every input, since that writer
builds the constraints' derates into the arcs, which the check applies
again. Neither was kept.

The fix is in ``flow/handoff_model.tcl``. For the func models only, the
clear state of ``func_off`` is given to the writer as a false path from the
register instead of a constant. In func the register is 0, which lets data
through every gate that it drives, so the paths stay the same, and the
writer now keeps the slews that the sign-off timer gives those gates. On
run 11's layout the func models then agreed within 5.6 ps at every port and
corner, and run 12 confirmed it from a clean clone. The false path states
the same fact as the func constraints' case analysis and is not part of
the sign-off constraints.
