Release 1.4: split hold in metal only
=====================================

Release 1.4 adds CTRL[1] SPLIT_HOLD to release 1.3 as a fix in metal only,
on release 1.3's finished database after its hold ECO. The function and its
cycle timing are in the interface ("Split hold"), the plan in the ECO notes
("Split hold in metal only"). The plan was reviewed by a reader with no
part in it (D1 to D8 of the design review) and fixed before the recorded
run. Runs 23 to 25 came before the fix of the plan; the layout script did
not change with it, and run 26's fixed layout is byte for byte that of run
25 (``eco.def`` sha256 ``fe434e75``).

Development runs (runs 23 to 25)
--------------------------------

Runs 23 and 24 were whole sign-off runs of the first layouts of the fix,
from a working tree on top of commit ``68f3142``, stopped once they had
shown a failure. Their logs were not kept, so only their failing items are
known. In run 23 the new flop's RESET_B was held high by the group's
tie-high, whose output release 1.3 had left unconnected. The frozen
comparison counted that tie as a cell added (``cells_added`` 1, goal 0),
because a cell without connections is not in the start's netlist. The fix
now takes the group's second inverter, whose input was already on the low
tie, and ``cells_added`` has been 0 since. Run 24 failed the design check:
the patched testbench had a thirteenth run, and the sign-off command takes
twelve. ``split_hold`` has since run after ``split`` in one run
(``+test=split +then=split_hold``).

Run 25 was the first whole sign-off run of the fix after both changes, on a
working tree on top of ``68f3142`` with the change to twelve runs that
commit ``307546a`` then took, and on a rebuild of release 1.3 whose netlist
and ECO DEF have the digests that ``eco/release_1.3.sha256`` now holds.
Every check passed except the record check, which had no figures of
``cfr_eco`` yet:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 688 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 4842 s
   PASS  faults       3 of 3 items passed, 57 s
   SIGNOFF FAIL cfr_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Its mutant draw held no mutant in the new lines, and neither did a second
draw (``--seed 2``). Of eight hand mutants of the new lines, two survived
the testbench run of that tree: SPLIT_HOLD not cleared by rst_cfg_n, and
SPLIT_HOLD loaded by a write of any register. The run was extended before
run 26, and all eight are caught now (the verification notes, "Split
hold").

Recorded run (run 26)
---------------------

``make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``47d23b2`` rebuilt release 1.3 in 13 minutes, found
it equal to the digests, built the fix in under 3 minutes and then ran both
sign-off runs side by side, which took 77 minutes, most of it in DRC:

.. code-block:: text

   build/synth/cfr_top.v: OK
   build/pnr/eco.def: OK
   build/pnr/eco.v: OK
   ECO: spare group spare_c04_r05, flop spare_c04_r05_flop_1 on clknet_leaf_22_clk_cfg
   ECO: 25 nets changed, 16 of them routed before
   ECO: scan chain u_regs.limit1\[10\]$_SDFFE_PP0P_ -> spare_c04_r05_flop_1 -> u_regs.limit1\[14\]$_SDFFE_PP0P_
   hold_wires: 57641 routed nets held as special wiring, 41 nets left, 25 of them to route
   route_violations: 5459 violations in the report, 0 on the 25 changed nets
   hold_wires: 25 nets spliced, 0 vias added
   ECO: nets over the antenna ratio: 0

   SIGNOFF PASS cfr: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS cfr_eco: 31 passed; not applicable: rebuilt, levels, record

The 5,459 violations of the router's check lie among the held copies of
the other nets, which are drawn larger than the real wires; none is on a
changed net, and sign-off's DRC of the spliced layout passed. The frozen
comparison and the goals of ``cfr_eco``:

.. code-block:: text

   ports pass 0 changes              layer/TopVia1 pass 0 changes
   pins pass 0 changes               layer/TopMetal1 pass 0 changes
   pin_order pass 0 changes          layer/TopVia2 pass 0 changes
   outline pass 0 changes            layer/TopMetal2 pass 0 changes
   base_layers pass 0 changes        cells_added, cells_removed: 0, 0 (at most 0)
   clock_tree pass 0 changes         cells_moved, cells_resized: 0, 0 (at most 0)
                                     nets_rerouted pass 25 (at most 25)

The patched testbench of run 26 changes two lines of release 1.3's
``tb/cfr_tb.sv``, both because CTRL has two bits now: line 910, the
testbench's copy of CTRL, keeps bits 1:0, and line 1743 expects CTRL to
read 3 after a write of all ones. The run selection moves, unchanged but
for the new name, into a task of its own for ``+then``; every other line
of the patch is added. Every run of release 1.3 passes on the patched RTL with its
check count unchanged, and the combined run makes 8,637 checks (1,591 in
``split``, 7,046 in ``split_hold``).

Both runs wrote their figures to ``runs/signoff.csv``. Release 1.3's 19
figures are those of run 21 again; ``cfr_eco`` adds 19. Its coverage is
1,102 of 1,117 lines and 479 of 497 branches, its mutants 30 of 30 and 18
of 20 (the two survivors of release 1.3), and its three faults are caught,
the hold ignored by the split in the combined run among them.

Before and after
----------------

Both columns are run 26. The new paths are judged at the used flop's inputs
and at the flops that the new nets reach; release 1.3 did not time the
spare flop, whose inputs were tied. The largest loss is 0.37 ns of setup at
the read data of bit 1, which keeps 4.06 ns.

.. include:: 15_eco_compare.inc

The masks, from release 1.3's and release 1.4's GDS of run 26, layer by
layer over the whole drawn area (``make eco-masks``). Only the eight layers
of the plan differ, and ``make eco-masks-bad`` failed as it must when
Metal5 is left out of the plan:

.. include:: 15_masks.inc

Checks of the fix
-----------------

The project's own checks ran on the fix's netlist (``eco.v``) in run 26,
after those of release 1.3's:

.. code-block:: text

   scan flush: chain 3: 861 cells, flush pattern in at cycle 8610 and out at cycle 9471
   scan flush: PASS
   xcheck: read after power-up and each reset, and expected: 0x004=0
   xcheck: 1413 core cycles sampled from 65.1 ns, output stream valid in 1268 and 1268 of them
   xcheck: PASS
   gate BIST: every macro passed with all its March C- operations: ...
   gate BIST: the stuck bit u_slot[2].u_ram.u_macro.A_DOUT[5] = 0 was reported on bit 12 alone, and only once done was set

The four-state reset check of the patched RTL passed as well. Expecting
CTRL to read 2 instead (``make eco-xcheck-bad``) failed after power-up,
after rst_core_n and after rst_cfg_n, as it must. The floorplan check held
the unused spares to their plan and the used ones to the fix's list, and
failed when the OR gate of the step term was left off the list:

.. code-block:: text

   PASS 9 spares used by the fix as listed, each driving a load (0 faults)
   PASS farthest standard cell from a spare of each kind within 300 um (Manhattan): ...
   (bad list) FAIL spare inputs tied in their group, flops on a clock tree and its reset,
              outputs open (3 faults, spare_c04_r05_or2_0/X is not left open)

The hand-off views of release 1.4 were written from the fix's database and
the parasitics of its sign-off run into ``build/eco/handoff/`` and checked
against each other, the layout and flat timing: 6,954 port checks over the
five modes and three corners, the largest model-minus-flat difference 2.7
ps, as for release 1.3. The 13 damaged copies were all refused. The
abstract holds the same lines as release 1.3's, with the supply pins in
another order in the file. Run 26's whole ``make signoff`` took 119
minutes and ended with exit code 0.

Correlation
-----------

The correlation script compares the flow's own timing of sign-off's 100
worst endpoints with sign-off's, on the fix's database and with the fix's
sign-off run as the reference (``make eco-correlation``). Only the
extraction can be compared: the fix's database is read from its DEF and
holds no global route, so the global-route estimate has nothing to work
on. Release 1.3's finished layout gives the same figures (``make
correlation``, against the pre-ECO timing run of run 26), so the fix did
not move them:

=================================  ==================  ==================
ps, flow less sign-off             release 1.4 (fix)   release 1.3
=================================  ==================  ==================
setup, mean / median               -34.4 / -35.6       -34.5 / -35.6
setup, p10 / max                   -100.3 / +5.4       -100.6 / +5.3
hold, mean / median                +1.1 / 0.0          -0.5 / -0.6
hold, p10 / max                    -2.4 / +10.4        -4.1 / +10.0
=================================  ==================  ==================

The flow's extraction is up to 5.4 ps optimistic on setup and otherwise
pessimistic, by 35.6 ps at the median. Run 17's layout, measured the same
way, had a median within 1 ps; the cause of the shift on release 1.3's
layout was not looked into. Release 1.3's global-route estimate, on the
same run, reads 7.6 ps optimistic at the median and up to 254 ps at worst.

Release run (run 27)
--------------------

``make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release`` from a
clean clone of commit ``acb2ee9`` (run 26's figures in
``runs/signoff.csv``) ended in SIGNOFF PASS under the release bars for
both releases:

.. code-block:: text

   build/synth/cfr_top.v: OK
   build/pnr/eco.def: OK
   build/pnr/eco.v: OK
   PASS  frozen       10 of 10 items passed, 726 s
   PASS  drc          3 of 3 items passed, 2351 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 57 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfr_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, rebuilt, levels

Its netlists and DEF files of both releases are byte for byte those of run
26, and its GDS files have the same sizes with 2,676 bytes different, so
every figure above holds for it; ``make eco-compare`` on its reports gave
run 26's table again, value for value. The netlist checks of both
releases, the fix's floorplan check and mask comparison with their failing
cases, and both releases' hand-off views passed again (6,954 port checks,
the largest difference 2.7 ps), and 13 of 13 damaged views of release 1.4
were refused. The whole ``make signoff`` took 87 minutes, with both
sign-off runs side by side for 41 of them, and exited with 0. This is
release 1.4.

Not checked
-----------

* The split_hold run holds the split only while k climbs. A hold against a
  step toward band 0 is not simulated; both directions read the same
  stage of ``step_allowed``, which the fix gates.
* The first register cycle after rst_cfg_n, in which a read follows a
  write presented with it, is two register cycles wide through the reset's
  synchroniser. The interface counts from the release at the pin.
* Runs 23 and 24 left no logs.
