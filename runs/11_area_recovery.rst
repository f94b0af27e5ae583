Area recovery of release 1.1
============================

Three units of release 1.0 were rebuilt for area, each bit-exact and
cycle-exact at its ports: the split controller, the monitors, and the gain
stage with the delay line. The recovery plan and its review are in the
specification (Size, "Area recovery (release 1.1)") and in the design
review. Synthesis ran with the settings of release 1.0, flat
(``make synth``) for the target and with every unit kept
(``make synth-units``) for the table.

=============================  ==============  ==============
flat netlist, slow corner      release 1.0     release 1.1 RTL
=============================  ==============  ==============
standard cells                 61,701          50,211
flip-flops                     7,783           6,934
standard-cell area (um2)       894,458         747,794
against release 1.0                            -16.4%
clock, synthesis's estimate    met, 0.28 ns    met, 0.23 ns
latest path                    in u_slot[3]    in u_monitor[1]
=============================  ==============  ==============

The aim was at most 805,000 um\ :sup:`2` (10% below release 1.0). Release 1.0
is commit ``b8932f9``, and release 1.1's RTL commit ``ca69168``.

Release 1.0 by unit:

.. include:: 10_area_units_1.0.inc

Release 1.1 by unit:

.. include:: 11_area_units_1.1.inc

What changed
------------

* ``cfr_split`` (-75,210 um\ :sup:`2`). One 37x16 multiply-subtract forms
  H0, H1, X0 and X1 in the four cycles after the normalisation, in place of
  four 16x8 and four 38x9 multipliers with their partial-product registers.
  The mantissas and both limits are taken in the block-end cycle. The
  dead-band rule is tested as the signs of 64 D - P and 64 D + P (D and P
  the difference and sum of the cross products), and the weights are
  formed from k and a register of -k. 688 flip-flops became 255.
* ``cfr_monitor`` (-44,073). The squares of the signed components and their
  sum are one stage, registered at the 24 bits that the truncation keeps,
  and two plain stages hold the block end in its cycle. A folded squarer on
  the magnitude was tried and came out larger than the plain product
  (47,365 against 38,040 um\ :sup:`2` for one monitor synthesised alone).
* ``cfr_gain`` and ``cfr_delay`` (-22,787 together). The delay line reads
  each sample four cycles later, so four 32-bit sample stages of each band
  go, and h is delayed four cycles on its way to the read address. Each gain
  multiplier multiplies and rounds in one stage. With the alignment alone the
  pair saved 10,669 um\ :sup:`2`.

Trials not taken
----------------

=================================  ===========  ==============================================
trial                              saving       why not taken
=================================  ===========  ==============================================
cfr_mag, two iterations a stage,   24,698       the block's latency falls by 8 cycles, so
gain correction in one stage                    register writes and resets act on other samples
cfr_hbi, one-stage datapath, tap   27,376       the tap flip-flops toggle twice as often, the
lines that swap I and Q                         stream moves one cycle, and ticks must keep
                                                one cycle parity
cfr_mag, three iterations a stage  19,841       larger than two a stage (the adders upsized)
=================================  ===========  ==============================================

Checks of the function
----------------------

* The testbench (11 runs) passes unchanged in two-state and in four-state
  simulation, and so does the slot probe in two-state simulation.
* Sign-off of the function (``make signoff-function``) passed: coverage, and
  mutants 28 of 30 caught in all logic and 18 of 20 in the control logic,
  as for release 1.0. The surviving mutants are a stuck bit in the gain's
  saturation compare (``cfr_gain.sv``, ``scaled_rounded > 18'h10000``), which
  only a weight step under a capped window reaches, a stuck bit in the skew
  line's read enable, a delay-line pointer without reset and a slot's table
  read enable. The testbench is fixed for this release, so they stand.
* The equivalence check of the netlist against the RTL (``make equiv``)
  passed on the synthesised netlist.
* Each unit's author compared the new unit with release 1.0's in a random
  simulation of one million blocks (split controller), two million cycles
  (monitor) and three million cycles with 910 BIST runs (gain and delay
  line), with every output compared in every cycle and deliberately
  broken copies failing. These harnesses are not part of the repository.
  With all three changes in (commit ca69168), every output port of the
  block, with the monitors' sums and the weight, was dumped in every cycle
  of every testbench run, release 1.0 against release 1.1. Every port is
  equal in every cycle of all 11 runs. The one line that differs is the
  internal weight in the first cycle, before the reset acts (0 in release
  1.0, 16384 in release 1.1). This harness was not part of the repository.
  The port comparison is now ``make compare-release``, which dumps every
  input and output port of ``cfr_top`` at every rising edge of each clock
  in the 11 runs, release 1.0's RTL taken from its commit against the
  current RTL. On the RTL of ca69168 it found every port equal on all
  225,495 lines, and it refused a planted one-bit change and 12 damaged
  dumps (run record "Release 1.2 at the outline of release 1.1's netlist").
* A formal comparison of each changed unit with its release 1.0 copy
  (``make unit-equiv``, Comparisons with release 1.0 in the verification
  notes) was finished after this release had landed. It proves the monitor
  equal and leaves the split controller undecided. The gain stage and the
  delay line are not compared by it.
* One difference was found that no transfer shows: at each BIST start the
  output ``tdata`` reads zero for four cycles in which ``tvalid`` is already
  low, where release 1.0 showed the samples that the start drops.

The simulator (Verilator 5.046) was found to keep stray upper bits in
``24'(x >> 8)`` when the 32-bit sum is 2\ :sup:`31`, so the monitors take the
24 bits by part-select.
