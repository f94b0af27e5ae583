Release 1.6 with the cap-arm cases: runs 38 and 39
==================================================

The RTL, constraints and flow are release 1.6's (``babba79``). The head adds
two vector cases to the directed run, which give every entry of the peak
detector's cap table a capped peak, and a sign-off fault that plants one
wrong entry (the verification plan, Cap table at every \|k|). Both runs are
``make signoff THREADS=10 SIGNOFF_JOBS=10`` from a clean clone, with the
build folder linked under ``/var/cache``. Their synthesised netlist, final
netlist and DEF are byte for byte the same, and every recorded figure
equals run 36's.

Run 38: the release run at ``884d314``
--------------------------------------

With ``--release``: 30 checks passed and one failed, so make signoff
exited 2 after 52 minutes.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     ... 98.893 % ..., 1161 of 1174 covered; 97.2 % ..., 486 of 500 covered
   PASS  mutants      ... 28 of 30 caught ...; ... 18 of 20 caught ...
   PASS  gatesim      24 of 24 items passed
   PASS  faults       4 of 4 items passed
           cap_limit_arm13: caught by bench:run/test=directed: BENCH FAIL, after:
           case_cap_arms_b0: band 0 output 472 is 0025ffde, expected 0023ffdf
   FAIL  rtl          5 of 6 items passed, 1596 s
           fail registers: 676 of 4913 registers' next states differ from the RTL:
           u_combine.reduction[0], ... and 671 more
           note: 2026 registers of the RTL have no partner: u_hbi[1].tap_i[175],
           u_hbi[1].tap_i[191], u_monitor[0].energy_sum[7], ... and 2021 more
           note: 2026 registers of the final netlist have no partner:
           u_combine.half_q[0][0], u_combine.half_q[0][10], ... and 2021 more
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL cfr (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, levels

The check's list of points not proved names the registers of unpacked
arrays on both sides: on the RTL's side each array is one flat vector
(``u_hbi[0].tap_i[175]``), on the netlist's side each register keeps its
element and bit (``u_hbi[0].tap_i[10][15]``). Both lists are made of
arrays: the interpolators' taps and pair registers, the divider's stages
and the delay to the slot start, the monitors' components and sums, the
gain's samples, the delay lines' window delay and the max tree's halves,
each 2,026 names long. The 676 registers whose next states differ are
the ones that those arrays feed: the interpolators' products and outputs,
the monitors' block energies, the slots' first excess, the max tree's
output, the gain's outputs, and the delay lines' read controls and port B
address registers. The RTL, constraints and flow are
those of run 37, whose rtl check passed.

The project's own equivalence of the final netlist with the RTL stands in
(``make equiv-final``, ECO buffers and spares included): on run 38's
``eco.v`` it ended ``Verdict: EQUIVALENT (exit 0)``, with registers free,
``scan_en`` at 0 and the 10 macros compared at their pins, in 1 minute 51
seconds on 8 threads. ``make equiv-final-bad`` made the buffer on
``m_axis_b0_tdata[0]`` in a copy an inverter, and the job ended
``Verdict: NOT-EQUIVALENT (exit 1)`` with that cell (``output8376``)
named as the suspect. The rtl item now stands in ``signoff/pending`` with a
``tool:`` reason. Everything else that make signoff runs after the
sign-off command passed: netlist checks, targets and their refusal of a
workload over its limit, hand-off views with 13 of 13 damaged views
refused, and the floorplan check of the finished layout.

Run 39: ``2ca075b``, with the open item
---------------------------------------

Without ``--release``, since the release bars allow nothing open: SIGNOFF
OPEN with 30 checks passed and the rtl item open on its pending row, and
make signoff, now with ``make equiv-final`` and ``make equiv-final-bad``
after the sign-off command, exited 0 after 108
minutes. The kit's extra DRC rules ran, clean, in 69 minutes.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1747 s
           fail registers: 676 of 4913 registers' next states differ from the RTL: ...
           [open: tool: in run 38 the check read each unpacked array of the RTL as one flat vector ...]
   PASS  drc          3 of 3 items passed, 4117 s
   PASS  faults       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN cfr (not signed off): 30 passed; open: rtl; not applicable: frozen, rebuilt, levels

On run 39's final netlist ``make equiv-final`` again ended ``Verdict:
EQUIVALENT (exit 0)`` and ``make equiv-final-bad`` saw the planted
inverter refused. The netlist checks (scan flush, four-state reset and its
refusal of a wrong expectation, gate-level BIST with and without a stuck
bit), the targets and their refusal, the hand-off views with 13 of 13
damaged views refused, and the floorplan check passed.

Figures
-------

=====================================================  ====================  ====================
figure                                                 run 36 (record)       runs 38 and 39
=====================================================  ====================  ====================
power at full load, typical corner (mW)                102.92                102.92
standard cells synthesised                             47,383                47,383
standard-cell area as placed (um2)                     908,499               908,499
worst setup slack, func, bist, tap (ns)                +0.723                +0.723
worst hold slack, every mode (ns)                      +0.084                +0.084
wire length (mm)                                       2,490                 2,490
lines covered                                          98.2% (run 37)        98.9%
branches covered                                       95.6% (run 37)        97.2%
mutants caught, all and control                        28/30, 18/20          28/30, 18/20
sign-off faults caught                                 3 of 3                4 of 4
=====================================================  ====================  ====================
