Verification
============

The design is checked against a bit-exact Python model of the datapath, a
self-checking testbench written from :doc:`specification` and
:doc:`interface`, and the sign-off command's function checks (testbench,
coverage, mutants and gate-level runs). This page lists what each of them
covers and what they leave out.

Reference model
---------------

``model/cfr_model.py`` follows the specification sample by sample: input
ticks, skew, interpolator, CORDIC magnitude, peak detector with the
split-weighted divisor and its cap, slot allocation, max tree, gain with its
saturation, monitors and the split loop with its landing hold and dead band.
It works on sample indices, and the three timing constants (L_side = 29,
L_gain = 6, L_loop = 12) tie the weight changes to the samples that they
reach.

``model/gen_cases.py`` writes the vector cases in ``tests/cases/`` and
checks while it writes them that each case does what it is meant to (for
example that the workload fills every slot and drops peaks). The committed
files are its output, and ``model/test_cfr_model.py`` checks that it still
reproduces them byte for byte. The same tests check the properties that the
review findings rest on:

=====================================  ==========================================
property                               model test
=====================================  ==========================================
composite at an accepted peak is T     k = 0, +21 and -21, and the end-stop case
two overlapping peaks (R3)             output at the first peak equals T
cap binds only above 2T (S1)           random peaks over the clamp range
split direction (R2)                   each step and hold against L_b - E_b/S_b
                                       in floating point
weak band within one step (R2)         100 blocks of the r2_weak_band case, and
                                       four more seeds with h = 64
gain range across a step (S2)          no gain below zero or above one
s_b r above one on each band (S2)      both case_weight_cap cases: gain zero on
                                       every such sample, k beyond the peak's
cap table entry at every \|k|          both case_cap_arms cases: each entry set
                                       to its neighbour's value, and the entry
                                       of 13 labelled 14, changes the outputs;
                                       the table itself changes none
weight timing                          new weights at n + 18, divisor at
                                       j - h - 28, no step before they land
=====================================  ==========================================

Vector format
~~~~~~~~~~~~~

Every file is ``$readmemh`` text with a first-line comment.

================  =============================================================
file              contents
================  =============================================================
setup.hex         register writes {addr[11:0], data[31:0]}, table first, CTRL last
in_b0.hex,        value written at tick t, {3'b000, valid, Q, I}; a valid entry
in_b1.hex         is offered in cycle 2t - 1 or 2t - 2
out_b0.hex,       y[j], {Q, I}, from the first output sample on
out_b1.hex
peaks.hex         {j[23:0], e[15:0]} for each accepted peak
length.hex        number of ticks, number of output samples
status.hex        {addr, data} of PEAKS_ACCEPTED, PEAKS_DROPPED and SPLIT after
                  the output has drained
split.hex         k after each finished block, where the case tracks the split
================  =============================================================

The testbench writes the setup over AXI4-Lite with the core running and the
engine disabled, pulses rst_core_n alone (the tables and registers survive),
and drives the inputs from cycle 0 after that release.

Testbench
---------

``tb/cfr_tb.sv`` is the top-level bench. It drives the pins only, checks
every output sample of both bands, the continuity of tvalid, the AXI4-Lite
handshakes and responses, and the TAP, and ends each run with BENCH PASS or
BENCH FAIL. Each run has a watchdog. The sign-off command runs it in
Verilator, and ``make bench-four-state`` runs it in the four-state simulator.

============  ================================================================  ==============
run           checks                                                            findings
============  ================================================================  ==============
workload      two carriers at -12 dBFS rms with peaks dropped; every sample     throughput
              against the model; prints ``FIGURE samples_per_kcycle``
              (1,000 expected) and the load figures below
full_load     both bands at full scale and every slot playing; every sample     power, IR drop
              against the model; the load figures, each at 99% or more
directed      split held at k = +21 and -21 with the composite at every peak    R1, R3, S1, S2,
              checked against T; two overlapping peaks; the end-stop and        cap table
              capped-step cases; excess above 0.8 at k = 0; four windows
              overlapping in their tails with every slot setting r; capped
              peaks at every cap index \|k| = 0 to 21 on each side of 0
              (below)
split         weak band at -10 dB, SPLIT read after every block, within one     R2
              step of k = 0 and equal to the model's trace
changes       on each band a capped window whose weight takes four steps after  S2, R5
              its divisor has read k, so that s_b r passes one (below); every
              sample against the model, SPLIT against its trace, the band's
              gain at zero on at least 40 samples; a skew change from 0 after
              a core reset, with every output zero
stream        skews 255/254 and 0/0 with tvalid on and off the tick cycle;      R6
              underrun and overrun counts
regs          register map, strobes, SLVERR and DECERR, read and write in one   R7
              cycle, IDLE interlock with a window playing, BLOCK_LEN floor,
              a second write offered while a response is held
reset_core    rst_core_n alone mid-traffic, accesses during and in the first    R5, S4, S6
              cycle after it, first 1,000 outputs against the restarted model,
              a byte-strobed table write cut by the reset, tables read back
              after it
reset_cfg     rst_cfg_n alone with windows playing, readies low, registers      R11, S3
              back to reset values, gain one from the disable on, first access
reset_tap     trst_n alone mid-traffic, no BIST start, stream unchanged         R4, S6
tap           IR capture, IDCODE, BYPASS, unknown codes, SCAN_MODE, TDO on the
              falling edge
bist          BIST through the TAP on every macro, status over the TAP and      R4, S5, S6
              AXI4-Lite (over the TAP also during a run: running alone),
              refused start, two consecutive runs, interlocks during a run,
              tables read as zero and TABLE_INVALID after it, traffic
              model-exact again
block_status  after regs: reads of BLOCK_COUNT, the block energies and          release 1.5
              BLOCK_COUNT again, started one cycle later each time over a        defect
              whole block; equal counts must bracket one block's energies,
              computed from the outputs
skew_start    after stream: SKEW0 and SKEW1 changed from 0 to 18, 5, 7 and 3,    release 1.5
              back to 0 and between nonzero skews at both clk_cfg phases         defect
              while streaming; every tick must be the old or the new skew's
              sample
bist_reset    after reset_core: core resets 1,500 to 4,500 cycles into a run;    release 1.5
              TABLE_INVALID set, ENABLE refused until WINDOW[255], the bit       defect
              kept by a core reset alone and cleared by both resets together
bist_block    after tap: BIST starts with every n = 0 to 15 samples of a         release 1.5
              16-sample block out; BLOCK_COUNT counts full blocks only and       defect
              the energies are the last full block's
bist_inter-   after bist: a CTRL write of ENABLE with bvalid at every clk_cfg    release 1.5
lock          edge from 12 cycles before a start's acceptance to 16 after,       defects
              at both phases, and at every edge around a run's end; exactly
              one of the two is accepted, and ENABLE is refused until
              WINDOW[255] after a run
bist_release  after reset_tap: the TAP enters Run-Test/Idle with BIST_START     mutant
              from four cycles before to four after a core reset's release;
              no run and no refusal until the release has passed the
              synchronisers, a run after it
table_reset   after reset_cfg: rst_core_n falls 0 to 8 core cycles after a      F1, release
              table write is accepted, in quarter-cycle steps at both           1.5 defect
              clk_cfg phases, full strobes and one byte, also for
              WINDOW[255] with TABLE_INVALID set; OKAY must mean written
              (and the bit cleared), SLVERR unchanged
============  ================================================================  ==============

The last seven runs are chained onto the runs named, in the same simulation
(``+then``), since the bench holds at most twelve entries. Each of them
fails on release 1.5's RTL (commit ``c2f85c3``) and passes on the current
one. On release 1.5 ``block_status`` read equal counts around halves of two
blocks, ``skew_start`` read one or two zero ticks at each change from 0,
``bist_reset`` read STATUS 0x1 after a cut run and had ENABLE accepted,
``bist_block`` counted a block of 10 to 15 samples as whole, and
``bist_interlock`` had both the write and the run accepted at two offsets
of the start and the write accepted one cycle after a run's end.
``table_reset`` also fails on release 1.5, where a byte-strobed table write
cut by a core reset 7 cycles after its acceptance was answered OKAY but
not written, and on the mended RTL before commit ``f206ca1``, where a
full-strobe write cut 3 cycles after it was lost the same way (design
review F1). ``bist_release`` kills a mutant of the edge register's reset
that survived the first draw on the mended RTL.

Load of the workload and full-load runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR-drop limit of the specification is stated at full load, with both
bands at full scale and every slot busy. The workload and full_load runs
measure both over a steady window and print them as figures. The window
starts in the cycle in which output sample 2 (d + 12) + 2h + 1 leaves, with
d the larger skew. That is the first sample that windows from steady input
can cover on every slot. The window ends before the last tick pair is
offered, at cycle 2 (ticks - 2).

A band is at full scale in a cycle when the sample that it last offered at
its input, within the last two cycles, has a magnitude within 0.1 dB of 1.0
in Q1.15 (at least 32,392). A slot is busy while it plays a window, one tap
a cycle over the 2h + 1 samples around its peak. The testbench cannot see
the slots, so it counts on each output sample the windows of the case's
accepted peaks that cover it. The run checks every output sample and the
peak counters against the same case. ``make slot-probe`` binds a probe into
the RTL that counts the cycles in which every slot walks its window, and
fails unless that count equals the testbench's over the whole run
(``make slot-probe-four-state`` does the same in the four-state simulator).

=======================  ===========================================================
figure                   meaning
=======================  ===========================================================
``full_scale_pct``       cycles of the window with both bands at full scale, in %
``all_slots_pct``        cycles of the window with every slot playing, in %
``all_slots_samples``    output samples of the whole run with every slot playing
``steady_from_ns``       start of the window in simulation time
``steady_to_ns``         end of the window
=======================  ===========================================================

The workload carriers do not reach full load, so the full_load case drives
each band with a sample on the full-scale circle at a random phase every
tick. Both bands are then at 0 dBFS by their rms and by their peak, every
input bit toggles, and the envelope has a local maximum every two or three
samples. With h = 255 and a threshold of 49,152 a slot that ends its window
takes a new peak within a sample or two. The stimulus is white over the
61.44 MHz input band, wider than a 20 MHz carrier, so the datapath toggles
more than on a carrier and the power taken from this run errs high.

Both simulators give the same figures:

=========  ==============  ===========  ========================
run        full scale      every slot   slots playing on average
=========  ==============  ===========  ========================
workload   0.00%           57.19%       3.389
full_load  100.00%         99.30%       3.993
=========  ==============  ===========  ========================

The workload carriers measure -12.0 and -12.1 dBFS rms with peaks at -2.2
and -4.2 dBFS over the window. In full_load a slot that ends its window can
wait a sample or two for the next peak, since two peaks are never adjacent,
so the share with every slot playing stays just under 100%.

In every run a protocol monitor checks the AXI4-Lite write channel:
awready equals wready, and neither rises without both valids. The wrappers
add assertions of their own: the macro enables are low in the cycle before
and after every BIST_EN change (R4), and the two ports of a dual-port macro
never address one word in one cycle (R6).

Weight steps under a capped window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain stops s_b r at one (Gain, in :doc:`specification`). The product
can only pass one when a window capped for one split plays under a steeper
one, so the window must meet weight steps towards its band after its
divisor has read k. Before release 1.3 only case_cap_step did this, on band
0 alone and on 9 samples. The ``changes`` run plays one such window on each
band.

Take case_weight_cap_b1. Its limits (2,621 for band 0, 26,214 for band 1)
walk k from 0 to -17, one step every 34 samples with blocks of 17. Band 1
then goes silent, so no block can step (S1 is zero), while the divisor of a
peak of 0.90 in band 0 reads k = -17. The quotient of 0.90 is capped at
CAP[17] = 51,781. Band 1 comes back as the divisor reads k, and k steps on
to the clamp at -21 while r is still below 0.11, the last step landing 178
samples before the centre. Band 1 is silent again while r rises, so that no
block steps k back, and returns 60 samples before the centre. From 35
samples before the centre to 25 after it, s1 r lies above one on 61
samples, every one with band 1 signal. At the centre k is back at -20 and
(s1 r + 2^13) >> 14 is 67,961, which the gain must stop at 65,536, so band
1 leaves zero there. case_weight_cap_b0 is the mirror image, with k at +17
and +21 and the same 61 samples on band 0. The generator asserts the peak,
the cap, the steps and the saturated samples, and the testbench checks
every sample and that the band's gain is zero on at least 40 of them.

The run then checks a skew change after a core reset. It fills both skew
lines with a loud stream at skew 0, resets the core alone and feeds
silence. Well within the line's first pass after the reset it writes SKEW0 =
5 and SKEW1 = 9. Every word that the new skews can reach was written with
silence since the reset, and the loud words from before it read as zero, so
every output must stay zero, whichever tick the new skews take effect on.
The run checks 451 outputs of each band.

Cap table at every \|k|
~~~~~~~~~~~~~~~~~~~~~~~

The peak detector caps the excess at CAP[\|k|] = 2\ :sup:`22` / (64 +
\|k|), a table of 22 entries in ``cfr_peak``, one for each \|k| from 0 to
21. An entry shows at the ports only through a peak whose divisor reads
that \|k| and whose quotient lies above the entry. The directed run ends
with two cases that give every entry such a peak, case_cap_arms_b0 for k
from 0 to +21 and case_cap_arms_b1 for k from 0 to -21.

Take case_cap_arms_b0. Both bands carry 16-QAM backgrounds at -50 dBFS rms,
the threshold is 1,200, h = 4 and N = 17. LIMIT0 is 65,535 and LIMIT1 is
2,621. Band 1 carries 28 peaks 16 ticks apart, each a three-tick pulse of
1.38 of full scale at 45 degrees (within 0.02 rad), so that I and Q stay
within 16 bits (at most 32,600). The first peak, before the first step, is
in band 0 as well. The limits and the error of band 1's peaks step k up at
every second block, one step every 34 samples, so the peaks meet k at 0,
0, 1, 2, ..., 12, 13, 13, 14, ..., 21, 21, 21, 20 and 21. Band 1's weight
is below one once k has left 0, so from \|k| = 1 on each peak's quotient
lies above CAP[\|k|], and the cap sets its excess. The first peak's
quotient at k = 0 is 64,666, above CAP[1] = 64,527. case_cap_arms_b1 is the
mirror image, with k from 0 to -21.

The generator asserts the peaks, their k and the cap, and runs the model
again with each entry set to its neighbour's value (CAP[21] to CAP[20]).
Each of the 22 tables changes 7 to 35 output samples of each case. So does
the entry of 13 labelled 14 (\|k| = 13 then takes the default entry, that
of 21, and \|k| = 14 the entry of 13): 26 samples in case_cap_arms_b0 and
24 in case_cap_arms_b1. The model test counts zero changed samples for the
table itself. The testbench compares every output sample, the counters and
the SPLIT trace with the case, and checks that the case's files hold 28
peaks and a split trace that reaches \|k| = 21. The sign-off fault
``tests/faults/cap_limit_arm13.patch`` plants that one-line change in the
RTL, and the directed run fails on it (run 38).

Mutants
~~~~~~~

The sign-off command draws mutants from the RTL and reruns the bench on
each. In run 21 of the run records (commit 9bb8af9, the RTL of release 1.1
with the testbench of release 1.3) the bench caught every mutant in the
draw over all modules and 18 of 20 in the control draw, where 26 of 30 and
14 of 20 are needed. The draw holds the four mutants that survived run 13:

=============  ====================  =====================
draw           run 13 (11 runs)      release 1.3 (12 runs)
=============  ====================  =====================
all modules    28 of 30              30 of 30
control logic  18 of 20              18 of 20
=============  ====================  =====================

Two control mutants were proved to change no output, and the command set
one mutant of each draw aside by its rule for macro pins (a delay line's
port B enable and a skew line's port A write enable, each stuck at 1). All
four were redrawn.

The ``changes`` run catches two survivors of run 13:

* Bit 16 of the gain's saturation compare of s_b r, held at 0 in band 1's
  copy (``u_gain[1]``). Only case_cap_step took s_b r above one before, and
  only on band 0. With the compare broken in band 1's copy alone, the
  directed run still passes and case_weight_cap_b1 fails on band 1 from the
  first saturated sample on. The sign-off fault
  ``tests/faults/gain_saturation_bit16.patch`` breaks both copies, and the
  directed and changes runs fail.
* Port B of band 1's skew line enabled at a skew of 0 (``u_skew[1]``). We
  had listed it as unobservable, which was wrong. The read enable also
  loads the read pipeline that selects port B's data for the output, so on
  the one or two ticks in flight when the skew leaves 0, the output takes
  the word that port B read at the write address. The macro model returns
  the word before the write, and within 256 ticks of a core reset that word
  is from before the reset. The wrapper's assertion that the ports never
  meet on one word stopped each of the four runs that we tried with this
  fault, since every run starts at skew 0, but the mutants check simulates
  the RTL without assertions. The sign-off fault
  ``tests/faults/skew_read_at_zero.patch`` takes the assertion out with it,
  and only the changes run fails (26 outputs show words from before the
  reset). The skew line now carries the zero-skew choice along with the
  read, so a tick issued at skew 0 never takes port B's data, and the read
  alone changes no output. The fault therefore also holds bit 0 where the
  output makes that choice, and the changes run fails on it (2,867 output
  components out of range in case_weight_cap_b0).

Two survivors remain, both in the control draw, and neither can change an
output:

==========================  =================================================
mutant                      why no output shows it
==========================  =================================================
cfr_delay, band 0: write    port B reads the pointer less the read distance,
pointer not reset           so the pointer's start value only decides which
                            word holds a sample. The fill counter holds the
                            read off until the line has that many words
                            written since the reset or the BIST run, and the
                            interpolator writes a word in every cycle from
                            its first output on, so every word read was
                            written since then
cfr_slot 3: table read      table reads are answered from slot 0's copy.
enable held at 0            Slot 3's read data goes only to its scaling, whose
                            result reaches the value register only on a tap
                            of a walk, and to the BIST comparator, which
                            compares BIST reads only. A table read needs
                            IDLE, so no walk is in flight, and the macro sees
                            MEN without a read or a write, which does nothing
==========================  =================================================

The draw on release 1.6's RTL (run 36, before the ``bist_release`` run)
caught 27 of 30 over all modules and 18 of 20 in the control draw. The two
control survivors are the ones above. Of the three others, the edge
register of the BIST request without its reset is caught by
``bist_release``, and two remain:

==========================  =================================================
mutant                      why no run shows it
==========================  =================================================
``cfr_peak``: bit 8 of the  with the numerator at or above the divisor the
divider's saturation flag   cap is given either way; the mutant differs only
held at 0                   where the raw quotient falls below the cap. A
                            search of every magnitude pair up to 46,341, every
                            threshold and every k found no such input, since
                            with weights of 0.672 or more the remainder
                            cannot overflow early enough. No port can show it
``cfr_mbist``: bist_end's   bist_end restarts the skew and delay fill counts
reset condition inverted,   one cycle after func_off falls, and func_off holds
so it never pulses          them at zero through the run. The mutant differs
                            only if a tick writes the skew line in that one
                            cycle, and then only in whether that word counts
                            as written. The specification does not say which
                            it should, so no run asserts it. This is listed
                            as a weakness of the specification and the bench
==========================  =================================================

Run 38, with the cap-arm cases, caught 28 of 30 and 18 of 20 again, with
the same four survivors (mutants 9 and 28 of the draw over all modules, 90
and 107 of the control draw).

In release 1.0's draw (run 12) the fourth survivor was the load condition
of the register file's table strobe in place of the gain's compare. The
strobe is captured a register cycle before the earliest table request.

Coverage
~~~~~~~~

All twelve runs together reached 98.9% of the RTL's lines (1,161 of 1,174)
and 97.2% of its branches (486 of 500) in the sign-off command's coverage
check of run 38 (commit ``884d314``), against 98.2% and 95.6% in run 37
before the cap-arm cases. Every arm of the cap table is reached. The 14
branches that no run takes:

========================================  ===============================================
branches                                  what no run drives
========================================  ===============================================
``cfr_tap`` 62, 65, 67, 68, 69 (9)        the TAP from Exit2-DR back to Shift-DR, and the
                                          instruction register's path through Capture-IR
                                          to Exit1-IR, Pause-IR and Exit2-IR
``cfr_regs`` 308, 560                     a write or a read in its issue state while the
                                          core is in reset, answered SLVERR
``cfr_regs`` 565                          a read that waits in its issue state
``cfr_regs`` 578                          a read response held without rready
``cfr_mbist`` 140                         the default arm of the BIST controller's state
                                          decode, for the three codes of its 3-bit state
                                          that name no state
========================================  ===============================================

In run 38 all twelve runs pass on the synthesised and on the routed
netlist with its spare cells, from three random starts and from all ones
(gatesim, 24 of 24 items).

Comparisons with release 1.0
----------------------------

Release 1.1 rebuilt the split controller, the monitors and the gain stage
with its delay line, and every port must keep its values and cycles
(Size, in :doc:`specification`). Two checks compare it with release 1.0.

``make compare-release`` takes release 1.0's RTL from its commit
(``COMPARE_RELEASE``, b8932f9) into ``build/compare/`` and runs the 11
testbench runs on it and on the current RTL, each with a port dump bound
into ``cfr_top`` (``compare/cfr_port_dump.sv``). The dump holds all 14 output
and 20 input ports at every rising edge of clk_core, clk_cfg and tck, and
``scripts/compare_ports.py`` compares the two dumps line by line. On the RTL
of ca69168 every port was equal on all 225,495 lines, in 67 s.
``make compare-release-bad`` must see it refuse 13 bad cases: a one-bit
change of the gain's output reset, which the testbench itself passes, and
12 damaged dumps and logs. It refused all 13.

The monitor and the split controller were also compared formally with their
release 1.0 copies, with SymbiYosys, Yosys and ABC and a miter written by
hand for each unit, which commit b766f97 still holds. Both copies saw the
same inputs from a common reset, and every output was compared in every
cycle over every input sequence that the miter's input rules allowed. For
the monitor, each gained component lies between zero and its reference
sample. For the split controller, ``block_done`` followed ``block_last`` by
five cycles and ``block_len`` was at least 15. The general comparison with
the folded release (below) has since replaced these miters and the monitor's
proof in parts. Run against release 1.0 (FORMAL_RELEASE=b8932f9), it leaves
the monitor undecided (TIMEOUT after 1,207 s, with the bounded check clean
for 7 of 40 steps), and it ends the split controller in ERROR, because
release 1.4 added the hold port.

=============  ===========  ====================================================
unit           verdict      how
=============  ===========  ====================================================
cfr_monitor    PROVED       the two squaring stages by trying every value of the
                            16-bit components, the rest with the squares cut
                            out by k-induction at depth 12, and the first five
                            cycles after reset by a bounded check (200 s)
cfr_split      not decided  k-induction at depth 24 is not inductive, signal
                            correspondence is undecided after 478 s, and the
                            bounded check is clean for steps 0 to 27 and stalls
                            at step 28, the first block's compare; the target
                            fails with TIMEOUT after 1,220 s
=============  ===========  ====================================================

The gain stage and the delay line were not compared one by one, because the
sample alignment moved from one to the other. They rest on the testbench
and the port comparison. Four planted one-bit faults, two in each unit,
were refused with a counterexample (at steps 6, 6, 2 and 28). The team's
equivalence checker could not compare these units, whose registers differ
(``tools/README.rst``).

Unit comparison with the folded release
---------------------------------------

Release 1.5 clocks the registers that load under an enable through the
clock gate wrapper, and some datapath registers hold their value in cycles
whose result no output reads. Every unit port must still behave cycle for
cycle as in release 1.4, which commit b766f97 (the folded commit) holds as
ordinary RTL. ``make unit-equiv UNIT=cfr_peak`` compares a unit of ``rtl/``
with its copy at ``FORMAL_RELEASE`` (b766f97 unless given) with SymbiYosys,
Yosys and ABC, and ``make unit-equiv-all`` runs the units listed in
``formal/units.tsv``. Only PROVED passes. FAILED names a counterexample
trace, UNDECIDED and TIMEOUT mean that no engine decided, and ERROR that the
comparison could not be built.

No miter is written by hand. The script reads both copies, each with all the
RTL of its own commit, so that sub-units such as the SRAM wrappers,
``cfr_clock_gate`` and ``cfr_sync`` come from the same commit as the unit.
The two port lists must agree in name, direction and width, or the run ends
in ERROR, with one exception: a ``test_enable`` input that only the new copy
has is held low, as in every mode but scan shift, so that its gates follow
their functional enables. The generated miter shares every input between
the copies and compares every output at every formal step after the reset.
A unit that needs rules has them in ``formal/UNIT_contract.svh``, which the
miter includes. The monitor's keeps each gained component between zero and
its reference sample. The peak detector's compares ``excess`` only in a
cycle with a slot start, since a slot takes it only then and the gated
divider holds the last peak's value between peaks. The split controller's
only names the event that the cover must reach (a step of the split).

Reset
~~~~~

Both copies see one reset. Ports whose names end in ``rst_n`` are held low,
and ports ending in ``sreset`` or ``in_reset`` are held high, for the first
2 cycles of clk, or 3 when the free input ``reset_extra`` asks for one more,
and then released for good. The BIST controller takes 4 or 5 cycles,
because its enable registers have no reset and step towards their reset
values one per cycle (``reset`` in ``units.tsv``).

Clocks
~~~~~~

A unit with one clock, no latch and no register on a falling edge runs one
formal step a cycle. Otherwise the miter makes its clocks from the formal
global clock (``multiclock on``): clk toggles at every step, clk_cfg at every
second step with its rising edges on those of clk_core, and the inputs change
only after rising edges of clk, as if they came from registers. Every unit
with a clock gate runs so, as do ``cfr_regs`` (clk_cfg and clk_core) and
``cfr_tap`` (TDO on the falling edge of tck). Depths in ``units.tsv`` count
formal steps, so they are twice the cycles of clk there, and four times the
cycles of clk_cfg in ``cfr_regs``.

Clock gate
~~~~~~~~~~

The clock gate cell is modelled in ``formal/kit_models.sv`` as the kit
describes it: a latch, transparent while CLK is low, holds GATE or SCE, and
GCLK is CLK and the latch output. A register behind a gate therefore loads
at exactly those rising edges whose enable was high in the low phase before
them. The model was checked on a test version of ``cfr_skew`` with one gate
before the RTL changed: it proved, and with GCLK tied to CLK in a
throw-away copy the comparison failed at step 11, as it should.

SRAM macros
~~~~~~~~~~~

The macros are replaced by a model of their words and read registers, with
the BIST pins selected by BIST_EN as in the kit's model. The wrappers'
registers at the macro pins have no reset, so during the reset a macro can
see unknown pins. The model therefore ignores its pins while the
comparison's reset is asserted, and its words and read registers follow a
free value that the script ties to the partner macro in the other copy. Both
copies leave the reset with the same unknown contents, and a word read
before it is written reads the same in both. A macro of one copy without a
partner at the same instance path ends the run in ERROR.

Engines
~~~~~~~

The engines race: k-induction and a bounded check in SymbiYosys, ABC's
``dprove``, a deep bounded probe, and ABC's signal correspondence from a
given step on (``&scorr -G N``), at most 4 runs at a time and 1,200 s for a
group of runs. Signal correspondence looks for registers of the two copies
that agree from step N on, N being the induction depth, and the bounded
check must be clean for the first N steps. It is needed because registers
without a reset (the pin registers of the wrappers, the BIST controller's
enables, the configuration registers) start differently in the two
copies. With the global clock ABC first folds a period of the slowest clock
into one frame (phase abstraction).

Results
~~~~~~~

Every unit of ``rtl/`` with ports was compared with the gated RTL of commit
``84fa30d`` (the final RTL of release 1.5) against b766f97, with
``SLOT_COUNT`` = 4. The times are wall times of the cover and the race.

.. list-table::
   :header-rows: 1
   :widths: 14 12 60 14

   * - unit
     - verdict
     - decided by, or how far the bounded check got
     - time (s)
   * - cfr_skew
     - PROVED
     - signal correspondence from step 8 (gated)
     - 165
   * - cfr_hbi
     - PROVED
     - signal correspondence from step 8 (gated)
     - 22
   * - cfr_delay
     - PROVED
     - signal correspondence from step 8 (gated)
     - 448
   * - cfr_regs
     - PROVED
     - signal correspondence from step 16 (gated)
     - 24
   * - cfr_peak
     - TIMEOUT
     - gated; no engine decided, bounded check clean for 45 of 64 steps (22 cycles)
     - 1,217
   * - cfr_slot
     - TIMEOUT
     - gated; no engine decided, bounded check clean for 15 of 48 steps
     - 1,239
   * - cfr_split
     - TIMEOUT
     - gated; no engine decided, bounded check clean for 17 of 96 steps
     - 1,207
   * - cfr_mag
     - PROVED
     - dprove (unchanged)
     - 27
   * - cfr_combine
     - PROVED
     - k-induction at depth 8 (unchanged)
     - 4
   * - cfr_gain
     - PROVED
     - dprove (unchanged)
     - 14
   * - cfr_monitor
     - PROVED
     - dprove (unchanged)
     - 132
   * - cfr_mbist
     - PROVED
     - dprove (unchanged)
     - 7
   * - cfr_tap
     - PROVED
     - signal correspondence from step 16 (unchanged)
     - 7

The peak detector, the slots and the split controller are undecided. Their
gated registers hold values that the folded copy replaces in every cycle,
so no register of a gated stage corresponds to its partner, and k-induction
at the depths tried does not close over the pipelines (the divider is 21
cycles deep, and a split block at least 16). Their function rests on the
bounded checks above, on the port comparison of the whole block over the 12
testbench runs (every port equal at every edge) and on the testbench and
gate-level simulation. An invariant that ties each gated stage to its
partner while the stage's valid bit is set would be the next step, and was
not written.

Planted faults
~~~~~~~~~~~~~~

``make unit-equiv-bad`` plants five faults, each on one line of a copy, and
each must end in FAILED with a trace. The first four are those of the
release 1.0 comparison, and they apply to the current RTL unchanged. The
fifth adds a term to the enable of the skew line's tick gate.

===========  ===========  ==============================================  =================
fault        unit         change                                          refused at
===========  ===========  ==============================================  =================
energy_lsb   cfr_monitor  low bit of the truncated error energy inverted  step 7, 4 s
block_done   cfr_monitor  block end on a sample that is not the last      step 7, 5 s
block_last   cfr_split    block counter compare inverted                  step 5, 7 s
dead_band    cfr_split    dead-band compare inverted                      step 17, 9 s
gate_enable  cfr_skew     tick gate's enable ``tick && !restart``, one    step 11, 130 s
                          term more than the load condition
===========  ===========  ==============================================  =================

The split controller's faults are found at steps 5 and 17 of the gated
unit, which runs two steps a cycle.

What is not covered
~~~~~~~~~~~~~~~~~~~

The macro model takes one clock for both ports and lets port B win when
both ports write one word in a cycle. Inputs of ``cfr_regs`` on the clk_cfg
side may change after any rising edge of clk_core, which is more than the
chip does and can only add counterexamples. The test enable is held low,
so the comparison says nothing of scan shift, which the scan flush covers
on the netlist.

Sized casts and truncations
---------------------------

Every size and sign cast, every part-select that drops bits of a wider
result, every narrowing assignment and every sized literal in ``rtl/`` and
``tb/`` was read against the widths and number formats of
:doc:`specification` and :doc:`interface`, on the RTL of 008db8f. A pattern
search listed the candidates, and ``verilator --lint-only -Wall`` on the
files of ``design.json`` with the kit's SRAM and cell models listed the
implicit ones. The design gives no WIDTH warning at any ``SLOT_COUNT`` from
4 to 8, because each narrowing in it is written as an explicit cast or
select. The testbench gives seven WIDTHEXPAND warnings, at lines 1495, 1803
and 1810, each an ``int`` widened to a ``longint``. A script checked all 908
sized literals against their widths.

We then simulated each unit whose arithmetic the casts serve on its own in
Verilator, against the formulas of the specification, with its inputs at
their extremes. The magnitude unit took every pair of \|I| and \|Q| from 0
to 32,768 and a sample of negative inputs, 1,084,883,283 in all. The
interpolator took 400,000 ticks with its sum at both of its extremes, the
gain every reduction at each of the 43 weights, the slot every table word
value at e = 65,535, the peak detector 2,000,000 peaks, the split controller
199,999 blocks including the exact edge of the dead band, and the monitor
blocks of 65,536 samples at (-32768, -32768). No output differed from the
specification, and each harness was seen to fail once against a
deliberately wrong reference. The harnesses were scratch work and are not
kept in the repository.

A site is one source line that holds a cast or a truncation (the cap
table of ``cfr_peak.sv`` counts as one), and a row groups the sites of one
quantity. A verdict of *open* means that the specification gives the result
but not the width of the intermediate. The row then says what the RTL keeps
and how close a reachable input comes.

.. list-table:: RTL
   :header-rows: 1
   :widths: 18 24 18 22 18

   * - file and lines
     - cast or truncation
     - width in the RTL
     - specification
     - verdict
   * - cfr_hbi.sv 41, 42
     - I and Q taken from ``skew_data``
     - [15:0] and [31:16]
     - I in [15:0], Q in [31:16]
     - correct
   * - cfr_hbi.sv 64, 66, 93-98, 105-108
     - pre-add, constant products and their sum
     - 17-bit pairs, products of 20 to 32 bits, 32-bit sum
     - sum of C[k] x_s[t - k], width not given
     - open. The sum reaches -1,931,726,044 and 1,931,693,276, inside 2\ :sup:`31`
   * - cfr_hbi.sv 116, 124, 125, 127
     - ``sum >>> 15``, clamp, low 16 bits
     - 17 bits signed, then 16
     - sat16((sum + 2\ :sup:`14`) >>> 15)
     - correct. -58,952 to 58,951 fits 17 bits ahead of the clamp
   * - cfr_mag.sv 34, 35
     - ``16'(-in)``
     - 16 bits unsigned
     - \|-32768| = 32768
     - correct
   * - cfr_mag.sv 47, 48, 62, 63, 66, 71, 72, 74, 75, 91, 97, 99
     - x and y of each iteration, y narrowed by ``Y_BITS``
     - x 19 bits, y 18, 17, 16, 16, 15, 14, 13, 12, 11 and 10 bits after iterations 1 to
       10
     - two guard bits, widths not given
     - open. x reaches 305,248. After iterations 1 and 2 y reaches -131,072 and -65,536,
       the least value of its width, for (-32768, -32768) only
   * - cfr_mag.sv 109, 110
     - x split at bit 10 for x 39797
     - 25- and 26-bit products
     - not given
     - open. At most 20,336,267 and 40,712,331
   * - cfr_mag.sv 122, 123
     - rounding as ((p >> 17) + 1) >> 1
     - 17, then 16 bits
     - M = (x 39797 + 2\ :sup:`17`) >> 18, at most 46,341
     - correct. The two roundings agree for every p, and M reaches 46,341
   * - cfr_peak.sv 45, 85
     - envelope and N = A - T
     - 17 bits
     - A unsigned, 17 bits. N is used only when A > T
     - correct
   * - cfr_peak.sv 74
     - ``5'(-split_k)``
     - 5 bits
     - \|k| at most 21
     - correct
   * - cfr_peak.sv 87, 88, 99
     - divisor in byte halves, then >> 14
     - 25-bit halves, 33-bit sum, Dv 17 bits
     - Dv = (s0 M0 + s1 M1) >> 14, width not given
     - open. Dv is at most 92,682
   * - cfr_peak.sv 138-141, 157
     - divider trials, remainder [16:0] or [15:0], quotient [13:0] shifted
     - 18-bit trial, 17-bit remainder, 16-bit q
     - q = floor(N 65536 / Dv) for N < Dv
     - correct. The remainder stays below Dv < 2\ :sup:`17`, so the bit that [15:0]
       drops is zero
   * - cfr_peak.sv 169-190, 195
     - cap table and e
     - 16 bits
     - e = min(q, CAP[\|k|], 65535), unsigned Q0.16
     - correct. CAP[0] is held as 65,535, which is the min with 65,535
   * - cfr_peak.sv 226
     - lowest free slot
     - ``SLOT_COUNT`` bits
     - lowest-numbered free slot
     - correct
   * - cfr_slot.sv 57, 62
     - tap address steps
     - 8 bits, 0 to h
     - h from 0 to 255
     - correct
   * - cfr_slot.sv 161, 169, 170
     - e w in byte halves, + 2\ :sup:`15`, >> 16
     - 24-bit halves, 32-bit sum, 16-bit v
     - v = (e w + 2\ :sup:`15`) >> 16, width of the sum not given
     - open. e = w = 65,535 (k = 0 with w[0] = 65,535) gives 4,294,868,993, which is
       98,303 below 2\ :sup:`32`
   * - cfr_combine.sv 20
     - slot values padded to eight
     - 128 bits
     - ``SLOT_COUNT`` 4 to 8
     - correct. Above 8 the cast would drop slots without an error
   * - cfr_gain.sv 53
     - s r + 2\ :sup:`13`
     - 32 bits
     - not given
     - open. At most 1,426,049,792
   * - cfr_gain.sv 65, 66, 67
     - ``scaled[31:14]``, min, g
     - 18, 17 and 17 bits
     - u = min(..., 65536), g unsigned Q1.16 from 0 to 65536
     - correct
   * - cfr_gain.sv 81, 82, 93, 94
     - x g + 2\ :sup:`15`, then [31:16]
     - 32 bits signed, then 16
     - y = sat16((x g + 2\ :sup:`15`) >>> 16)
     - correct. No clamp is built, and none is needed because g is at most one. At x =
       32,767 and g = 65,535 the sum is 65,535 below 2\ :sup:`31`
   * - cfr_delay.sv 40, 58, 83, 107, 128
     - read distance and 9-bit pointers
     - 9 bits, distance at most 300
     - D = h + L_side, below 512
     - correct
   * - cfr_skew.sv 87, 109
     - 8-bit pointer, p - d
     - 8 bits
     - d from 0 to 255, 256 words
     - correct
   * - cfr_monitor.sv 32, 33
     - x - y
     - 16 bits signed
     - \|x - y| at most \|x|
     - correct. -32,768 occurs at x = -32,768 with g = 0
   * - cfr_monitor.sv 49, 52
     - squares and their sum
     - 32 bits signed, sum taken unsigned
     - not given
     - open. The sum reaches 2\ :sup:`31` at (-32768, -32768)
   * - cfr_monitor.sv 63
     - ``energy[31:8]``
     - 24 bits
     - pe and ps, >> 8, 24 bits
     - correct
   * - cfr_monitor.sv 104, 105, 107, 108
     - ``40'()`` and the accumulation
     - 40 bits
     - E and S, 40 bits
     - correct. A block of 65,536 samples at (-32768, -32768) gives 2\ :sup:`39`
   * - cfr_split.sv 50, 52
     - samples left in the block
     - 16 bits
     - N - 1 at most 65,535
     - correct
   * - cfr_split.sv 104, 107, 112-115
     - sh_b, S'_b and E'_b
     - 6 bits, then 16 bits
     - leading zeros in 40 bits, S' and E' 16 bits
     - correct. E never exceeds S, so E << sh_b stays inside 40 bits
   * - cfr_split.sv 161, 163, 172
     - limits widened, E' << 20, ``product[36:0]`` into the headroom register
     - 37 bits signed
     - H = L S' - (E' << 20), one 37x16 multiplier
     - correct. H lies from -68,718,428,160 to 4,294,836,225, 2\ :sup:`20` inside 37
       bits
   * - cfr_split.sv 171, 173
     - cross products
     - 53 bits signed
     - X0 = H0 S'1 and X1 = H1 S'0, width not given
     - open. \|X| stays below 2\ :sup:`52`
   * - cfr_split.sv 189-192
     - D = X0 - X1, P = X0 + X1, 64 D - P and 64 D + P
     - 54 and 61 bits signed
     - 64 \|X0 - X1| > \|X0| + \|X1|, width not given
     - open. \|64 D +/- P| stays below 2\ :sup:`60`
   * - cfr_split.sv 206, 207, 226, 227, 229, 230, 235, 236
     - clamp of k, steps of k, weights
     - 6 bits signed, 16-bit weights
     - k from -21 to 21, s0 and s1 in Q2.14
     - correct
   * - cfr_regs.sv 229-231, 285, 286
     - write data [16:0], strobes [2:0] and their merge
     - 17 bits
     - widest field 17 bits (THRESHOLD)
     - correct
   * - cfr_regs.sv 345-348, 350, 353, 356, 357
     - stored fields
     - T 17, h 8, d 8, BLOCK_LEN 16 with its floor, LIMIT 16 bits
     - register table of :doc:`interface`
     - correct
   * - cfr_regs.sv 378, 385-392, 394
     - read fields
     - SPLIT {s0, zeros, k}, E and S in [31:0] and [39:32], BIST_STATUS 20 bits
     - register table
     - correct
   * - cfr_regs.sv 475, 479-481, 515, 516, 536
     - table index [9:2], word, strobes, byte merge, read count
     - 8, 16, 2 and 2 bits
     - WINDOW at 0x400 + 4i, 16-bit words
     - correct
   * - cfr_regs.sv 588, 591, 594, 597, 600, 603, 606
     - event and block counters
     - 32 bits wrapping, 16 bits saturating
     - register table
     - correct
   * - cfr_mbist.sv 115, 121, 131
     - drain count and address steps
     - 2 and 9 bits
     - 512-address sweep
     - correct. ``drain_count`` wraps to 3 as the run leaves the drain, where it is no
       longer read
   * - cfr_mbist.sv 206, 211, 215, 254, 256
     - compare selects and status packing
     - 32 or 16 bits, fail bits from bit 4
     - macro order of :doc:`interface`
     - correct
   * - cfr_sram_dp256x32.sv 70, cfr_sram_sp256x16.sv 61
     - BIST address [7:0]
     - 8 bits, upper half gated off
     - the 256-word macros take the first 256 addresses
     - correct
   * - cfr_tap.sv 137, 144, 146
     - BIST_STATUS capture and the shifts
     - 20 and 32 bits
     - 20-bit BIST_STATUS, 32-bit IDCODE
     - correct
   * - cfr_top.sv 294, 295, 357, 360, 532
     - slot packing, tdata, TAP status
     - 16 bits a slot, {Q, I}, 20 bits
     - Q in tdata[31:16], status bit order
     - correct

.. list-table:: Testbench
   :header-rows: 1
   :widths: 18 24 18 22 18

   * - file and lines
     - cast or truncation
     - width in the testbench
     - specification
     - verdict
   * - cfr_tb.sv 391, 392, 806, 807, 1105, 1106, 1358, 1359
     - ``longint'($signed())`` of I and Q
     - 64 bits
     - Q1.15 samples
     - correct
   * - cfr_tb.sv 820
     - ``int'()`` of M after a 64-bit CORDIC
     - 32 bits
     - M at most 46,341
     - correct
   * - cfr_tb.sv 826-828
     - gain with sat16, then [15:0]
     - 64, then 16 bits
     - y
     - correct
   * - cfr_tb.sv 854, 855, 857-859
     - interpolator sums and sat16
     - 64, then 16 bits
     - x_i
     - correct
   * - cfr_tb.sv 284, 840
     - stream entry [31:0]
     - 32 of 33 bits
     - {valid, Q, I}
     - correct
   * - cfr_tb.sv 904, 905, 1052, 1053, 1116
     - setup and status words
     - 12-bit address, 32-bit data
     - vector format
     - correct
   * - cfr_tb.sv 907
     - table index (address - 0x400) / 4, w = data[15:0]
     - 12-bit arithmetic
     - WINDOW at 0x400 + 4i
     - correct. An address above 0x7FC would index past the array, but its setup write
       would not answer OKAY
   * - cfr_tb.sv 910-917
     - configuration fields
     - 1, 17, 8, 8, 8, 16, 16 and 16 bits
     - register table
     - correct
   * - cfr_tb.sv 972, 973
     - ``int'()`` of length.hex
     - 32 bits
     - range checked on the next line
     - correct
   * - cfr_tb.sv 995, 996
     - in_b*.hex [32:0]
     - 33 of 36 bits
     - {3'b000, valid, Q, I}
     - correct. The three top bits are not checked to be zero
   * - cfr_tb.sv 1186, 1224
     - k from SPLIT[5:0]
     - 6-bit two's complement
     - SPLIT [5:0]
     - correct
   * - cfr_tb.sv 1225
     - ``16'(16384 + 256 * k)`` and [15:6] zero
     - 16 bits
     - SPLIT [31:16] s0
     - correct
   * - cfr_tb.sv 1289, 1290, 1303, 1449
     - peaks.hex fields
     - j 24 bits, e 16 bits
     - vector format
     - correct
   * - cfr_tb.sv 1300, 1306
     - v = (e w + 2\ :sup:`15`) >>> 16
     - 64 bits
     - v
     - correct
   * - cfr_tb.sv 1341, 1856, 2061, 2083, 2092, 2163, 2364, 2398, 2405
     - register and table addresses
     - 12 bits, at most 0x7FC
     - 12-bit byte address
     - correct
   * - cfr_tb.sv 1345
     - ``int'()`` of BLOCK_COUNT
     - 32 bits
     - wrapping count
     - correct
   * - cfr_tb.sv 1363, 1364, 1366-1368
     - per-sample >>> 8, block sums, [39:0] compare, [31:8] zero
     - 64, then 40 bits
     - pe, ps, E and S
     - correct
   * - cfr_tb.sv 1490, 1495, 1497, 1509, 1510, 1512
     - load figures
     - 64 bits and real
     - the testbench's own figures
     - correct
   * - cfr_tb.sv 1579, 1580
     - ``16'()`` of the ramps of the counter segment
     - 16 bits
     - every value lies from -21,147 to 29,703
     - correct
   * - cfr_tb.sv 1624, 1649
     - strobe merge, field mask, BLOCK_LEN floor
     - 32 bits
     - strobes and floor of the register table
     - correct
   * - cfr_tb.sv 1802-1804
     - Dv, q and e at k = 0
     - 64 bits, e at most 65,535
     - Dv, q and e
     - correct
   * - cfr_tb.sv 1810, 1812-1814
     - v and r of the bench model
     - 64 and 32 bits
     - v and r
     - correct
   * - cfr_tb.sv 1819, 1820
     - u and g at s = 16,384
     - 64 bits
     - u and g
     - correct
   * - cfr_tb.sv 2055
     - ``8'()`` bytes of a table word
     - 8 bits
     - 16-bit words
     - correct
   * - cfr_tb.sv 770, 779, 787, 788, 2338, 2341
     - IDCODE, bypass and BIST_STATUS selects
     - 32, 10 and 20 bits
     - TAP data registers
     - correct
   * - cfr_tb.sv 1138, 1140, 1142, 1144
     - UNDERRUN and OVERRUN against the bench's own counts
     - 32 bits against ``int``
     - 16-bit saturating counts
     - correct. The bench does not saturate, and no run reaches 65,535 (at most 8,192
       ticks)
   * - cfr_slot_probe.sv 33
     - walking flags of four slots
     - 4 bits
     - ``SLOT_COUNT`` 4, checked at elaboration
     - correct

===========  =====  =====  =======  ====  ======
files        rows   sites  correct  open  faults
===========  =====  =====  =======  ====  ======
``rtl/``     41     160    119      41    0
``tb/``      27     92     92       0     0
===========  =====  =====  =======  ====  ======

No fault was found, so no test was added and no RTL change is proposed.
Every open site holds every value that an input can reach. Three quantities
come close to their limit:

* y after the first two CORDIC iterations, which reaches the least value of
  its width for the input (-32768, -32768),
* the slot's 32-bit sum, 98,303 below 2\ :sup:`32`,
* the gain's 32-bit signed product, 65,535 below 2\ :sup:`31`.

The 40-bit monitor accumulators reach 2\ :sup:`39` only with a block of
65,536 samples at (-32768, -32768). No testbench run drives such a block,
and the monitor harness covered it.

One literal reads oddly. ``cfr_hbi.sv`` line 125 writes the lower clamp as
``-16'sh8000``, which negates -32,768 and wraps back to 16'h8000 in 16 bits.
The value is right, and the interpolator harness drove the sum to its lowest
value, but ``16'sh8000`` says the same thing directly.

Shift registers written as concatenations, which drop their oldest bit by
design, and ``void'()`` of a function result were not counted as sites. The
reference model, ``compare/``, ``formal/`` and the kit's models were not
read. The testbench was not run again, because neither ``rtl/`` nor ``tb/``
changed.

Split hold (release 1.4)
------------------------

Release 1.4's RTL, model and testbench were patches that make applied to
a copy, so that release 1.3's sources stayed as they were (commit
``d3c12f0`` still builds it so). From release 1.5 on they are ordinary
source, folded in at commit ``1a01874``: ``make model-test`` and ``make
bench`` run them, and ``make cases`` writes every vector folder, the two
new cases ``split_hold`` and ``split_hold_reset`` included, byte for byte
as committed. The paragraphs below describe the run as release 1.4 added
it.

The new run, ``split_hold``, checks the outcomes of the interface, "Split
hold", cycle by cycle:

* the hold set in traffic over at least three block ends, with k, SPLIT and
  both weights constant while ERROR0 .. SIGNAL1 and BLOCK_COUNT update and
  every output sample matches the model;
* release of the hold, and the next block that the rules allow stepping;
* set and clear with ``bvalid`` in the last cycle that decides a block
  (*c* + 5) and in the first that does not (*c* + 6), on blocks of both
  phases of clk_cfg;
* ENABLE cleared and set again with writes of 0x2 and 0x3 while held, and
  the hold set while a step is in its 12-cycle loop;
* rst_core_n alone with the hold set, mid-traffic (CTRL kept, k back to 0
  and held from block 0), and rst_cfg_n alone with the hold set (CTRL read
  as zero in the first register cycle after it, k kept, no step until
  ENABLE is written);
* a CTRL access in the first register cycle after each reset ends, and,
  after rst_cfg_n with the engine idle, a write and a read presented
  together there, where the read returns the value written;
* readback of both bits, writes with ``wstrb[0]`` low, writes of other
  registers with bit 1 set or clear, and writes refused during BIST and
  with TABLE_INVALID set, none of which changes SPLIT_HOLD.

The sign-off command takes at most twelve runs, and release 1.3 has twelve,
so ``split_hold`` runs after ``split`` in one run (``+test=split
+then=split_hold``): once ``split`` has made its checks, the testbench
asserts all three resets again and starts ``split_hold`` from there. The
run fails if either part fails, and an unknown name after ``+then`` fails
it too. Every run of release 1.3 passes on the patched RTL with the same
number of checks.

The patch changes two existing lines of the testbench (line numbers of
release 1.3's ``tb/cfr_tb.sv``), both because CTRL now has two bits:

* line 910, the testbench's copy of CTRL after a write, keeps bits 1:0
  instead of bit 0;
* line 1743, the readback of CTRL after a write of all ones, expects 3
  instead of 1.

Working the first-cycle cases showed one statement of the interface wrong
for release 1.3 as well: in the first register cycle after rst_cfg_n ends,
``arready`` is still low, so a read presented together with a write is
taken one register cycle later and returns the written value, not the value
before the write. The interface now says so, and ``split_hold`` expects it.

The mutant draw of the fix's sign-off (30 of 30 over all modules, 18 of 20
in control logic) drew no mutant in the new lines, and neither did a second
draw (``--seed 2``), so the new lines were mutated by hand, one mutant at a
time in the patched copy, each judged by the combined run:

==============================================  ======  =================
mutant of the patched RTL                       errors  verdict
==============================================  ======  =================
rst_cfg_n no longer clears SPLIT_HOLD           1       caught
SPLIT_HOLD loaded from bit 0 of the write       1,672   caught
read data bit 1 stuck at 0                      33      caught
SPLIT_HOLD read back on bit 0                   33      caught
the hold left out of the step term              1,521   caught
the hold inverted in the step term              1,189   caught
SPLIT_HOLD loaded by a write of any register    2       caught
bit 1 of the old value stuck at 0               1       caught
==============================================  ======  =================

The first and the seventh survived the first version of the run, which
wrote CTRL in the first cycle after rst_cfg_n together with its read, and
never wrote another register with bit 1 set while checking CTRL. The run
now reads CTRL alone in that cycle and checks CTRL after writes of
THRESHOLD and LIMIT0. The hold sampled a cycle late was caught with 172
errors by the first version and was not tried again. The fifth mutant of
the table stands in the fix's sign-off configuration as a fault that the
combined run must catch.

The second draw (``--seed 2``, 27 of 30 and 16 of 20) left three survivors
over all modules and four in control logic, all in release 1.3's logic:
bit 7 of the peak's saturated divide stuck at 0, bit 43 of the split's
difference stuck at 0, slot 3's abort term stuck at 1, the test-mode term
of the register reset's synchroniser, the BIST read enable inverted, slot
2's table read request, and a delay line's BIST write enable stuck at 1.
The frozen testbench was not extended for them, and they are listed here
as weaknesses of release 1.3's tests.

In the testbench the first register cycle after rst_cfg_n is counted from
the release at the pin. Through the reset's two-flop synchroniser, a
request presented one register cycle later is taken at the same edge, so
the window in which a read follows a write presented with it is two
register cycles wide. The interface counts from the release and was left
as it is.

Netlist checks
--------------

Three scripts of the project simulate a netlist with the kit's cell and
memory models (``tools/checks.mk``):

================  ==============================================================
script            checks
================  ==============================================================
scan_flush.py     enters SCAN_MODE through the TAP, loads every flop of all 8
                  chains with its position and reads it back, then shifts a
                  flush pattern and checks each scan_out after exactly the
                  chain's length; writes the chain order for the test protocol
xcheck.py         four-state run from power-up: no control output (tvalids,
                  AXI4-Lite ready, valid and response, tdo, scan_out) is unknown
                  after the resets, also after each reset alone mid-traffic
gate_bist.py      BIST through the TAP: running alone over the TAP halfway
                  through the run, done with no fail bit over the TAP and
                  AXI4-Lite, and exactly the March C- operations counted at the
                  pins of every macro; run again (``make gate-bist-fault``)
                  with one slot-table output bit held at zero, which must show
                  that macro's fail bit alone at the end and no fail bit over
                  the TAP halfway
================  ==============================================================

All of them pass on the ECO's netlist of the sign-off run at RTL freeze
(runs 8 and 9 of the run records). Each was seen to fail on a bad input: two flops
swapped in the chain file, a broken chain link, an X forced on a control
output, a stuck bit on a macro output without ``--fault-expected``, and the
stuck-bit run on the synthesised netlist of the RTL before the fail bits
were gated, where the TAP showed them halfway through the run.

Not covered
~~~~~~~~~~~

* A fault injected into a macro in the testbench. The kit's macro model has
  no way to inject one, and the bench cannot reach inside the design, so the
  bench's BIST run only shows passing macros; its read over the TAP during a
  run would pass with the fail bits ungated too. The gate-level run with a
  stuck output bit (``make gate-bist-fault``) covers one fault on one macro:
  it passes on the synthesised netlist of the current RTL and failed on that
  of the RTL before the fail bits were gated by the synchronised done flag,
  which showed them over the TAP halfway through the run.
* Counter saturation is not exercised at the top level.
* The SCAN_MODE check only shows the reset bypass at work; scan_en is raised
  only in the scan shift simulation of the netlist.
* The split check's closing note prints the largest \|k\| that SPLIT read.
  Under Verilator it reads 0 in every run. The four-state simulator prints
  1 in the split run (case r2_weak_band keeps k within one step of 0) and
  21 in the directed and changes runs, whose cases reach the split limit,
  as the model's traces do. The figure is wrong only under Verilator, and
  only in the print: the C++ that Verilator 5.046 writes for the testbench
  holds the text "largest \|k\| read 0" as a constant. Its liveness pass
  takes ``worst`` in ``check_split_records`` (testbench lines 1208 to 1230)
  for its value before the loop and folds the print, although the loop
  raises it. The same testbench built with ``-fno-life`` prints 1 in the
  split run and 21 in the changes run, as the four-state simulator does.
  The testbench and its make rules are frozen with release 1.3, so the
  flag is not applied. The SPLIT
  reads themselves are compared with the model's trace in both simulators,
  and the runs fail on a wrong value.
* The spare cells are not simulated beyond gate-level simulation of the
  final netlist, where their inputs are constant. Their use in a fix is
  tested by that fix's own runs.

Reset crossings
---------------

Each reset asserts at once, so a flop that it clears asynchronously changes
between clock edges. If that flop reaches a flop of another domain through
logic, the capture sees the change at an arbitrary time, and two captures of
one decision can disagree. ``make reset-crossing`` checks the synthesised
netlist for such paths with ``scripts/reset_crossing.py``. The script reads
the netlist and the kit's typical Liberty files of the standard cells and
the three macros, and takes every cell's pins, functions and class (flop,
latch, clock gate, macro or logic) from them. A cell that it cannot
classify, or a netlist or Liberty file that it cannot read, fails the check.

For each reset the script does the following:

* It finds the flops that the reset clears, forward from the reset pin
  through logic, and through a flop only from its clear or preset pin to
  its output. This walks the synchroniser and its test mode OR.
* It traces each flop's clock back through buffers, inverters,
  multiplexers and clock gates to clk_core, clk_cfg or tck. A flop whose
  clock reaches no clock pin fails the check, and one with two clocks is
  listed. A macro input belongs to the clock of its own port (the setup
  arcs of the macro's Liberty file), and an output port to the clock of its
  interface.
* It follows the reset pin and the outputs of its flops through logic to
  the capture points, which are flop data, scan data and scan enable pins,
  latch data, clock gate enables, macro inputs and output ports.
* A capture point whose cell the reset does not clear and whose domain is
  not the reset's own (clk_core for rst_core_n, clk_cfg for rst_cfg_n, tck
  for trst_n) is a reset crossing, and any crossing that is not allowed
  fails the check.

The check runs in the functional mode, with scan_en and the TAP's test mode
register held low and both carried through the logic. Note that trst_n
clears the test mode register itself, so without this hold trst_n would
reach every core and register file flop through the reset bypass. The BIST
selects are left free, so BIST is covered too. The allowed crossings are
the first flops of three synchronisers without a reset, whose inputs cross
on purpose:

==========  ===================================  =========================================
reset       capture                              why
==========  ===================================  =========================================
rst_core_n  ``u_core_in_reset_sync`` first flop  the register file's view of the core
                                                 reset, which answers core accesses with
                                                 SLVERR
rst_cfg_n   ``u_cfg_in_reset_sync`` first flop   the core's view of the register reset,
                                                 which disables the engine first
trst_n      ``u_bist_request_sync`` first flop   the BIST request, a level from the TAP
                                                 whose rising edge starts a run
==========  ===================================  =========================================

The report also counts, by unit, the captures in a reset's own domain by
cells that it does not clear. These are not crossings.

``make reset-crossing-bad`` rewires the D pin of
``u_regs.s_axil_rdata[0]`` (clk_cfg) to the output of
``u_monitor[0].block_error[0]``, which rst_core_n clears, and must see the
check fail with exactly that crossing. ``make reset-crossing
RESET_CROSSING_NETLIST=...`` checks another netlist as it is, and we ran it
on the synthesised netlist of release 1.5 (c2f85c3). Each run takes about 3 s.

======================  =============================  =========  ================
netlist                 flops cleared by rst_core_n,   crossings  verdict
                        rst_cfg_n and trst_n
======================  =============================  =========  ================
current RTL (61db760)   5,399, 93, 55                  0          PASS, 3 allowed
release 1.5 (c2f85c3)   5,781, 93, 55                  54         FAIL
planted copy            5,399, 93, 55                  1          FAIL, as it must
======================  =============================  =========  ================

All 54 crossings of release 1.5 come from rst_core_n. ``u_peak.idle`` and
``u_regs.table_invalid`` reach bit 1 of ``s_axil_bresp`` and the enables of
the eight configuration clock gates. With the event counters, the block
count, the latched energies, ``split_k`` and the BIST controller's status
they reach all 32 bits of ``s_axil_rdata``. In tck the BIST controller's done, refused and
fail bits reach the first flops of the TAP's done and refused synchronisers
and eleven bits of its data register. Commit 3ab2b77 moved all of these
flops to the synchronised core reset, and the current netlist has none of
these paths.

The own-domain captures of the current netlist are 533 in clk_core and 127
in clk_cfg. The register file's latched energies take the monitors' block
energies, and the peak detector's idle flag and the split state take logic
of flops that rst_core_n clears. These flops are cleared synchronously, and
the register file reads them one clk_core cycle or more after they capture.
In clk_cfg, the configuration registers and their eight clock gates read
the write channel's address, data, strobe and state registers, which
rst_cfg_n clears asynchronously. A register reset that asserts in the cycle
that accepts a write can therefore reach a configuration clock gate's latch
between clock edges, and the core reads those registers directly.

Not covered
~~~~~~~~~~~

* Paths that pass a further flop of the same domain before they cross, as
  described above. The check stops at the first capture.
* The scan modes, in which the reset pins reach the flops directly.
* The placed netlist. The final netlist of run 36 (``eco.v``, with scan
  flops, the lockup latch, buffers and spare cells) passes the same check
  with the same three allowed crossings
  (``make reset-crossing RESET_CROSSING_NETLIST=build/pnr/eco.v``).

Clock gates (release 1.5)
-------------------------

Release 1.5 clocks register groups through gates (the specification,
Power) and must keep release 1.4's function at every port, cycle for
cycle. The testbench is release 1.4's, unchanged, and the checks of the
function are these:

* The 12 testbench runs pass on the RTL under Verilator (``make bench``)
  and in sign-off's bench, gate-level simulation and coverage.
* ``make compare-release`` runs the 12 runs on the folded RTL of release
  1.4 (``b766f97``) and on the current RTL with a dump of every port of
  ``cfr_top`` at every rising clock edge: 12 of 12 runs equal in every
  port at every edge.
* Sign-off's mutant draw on the gated RTL caught 30 of 30 over all modules
  and 18 of 20 in control logic. Two of the draw's mutants fell in the new
  logic and both were caught: a gate's clock input stuck at zero (by
  ``reset_core``) and the skew fill count's restart term inverted (by
  ``reset_core``). The two survivors are the ones described under
  Mutants, in logic that release 1.5 did not change. No mutant of this
  draw leaves a gate open.
* The three faults of the sign-off configuration are caught, the split
  hold fault with its patch moved to the gated split controller.
* The scan flush, the four-state reset (CTRL read as zero after each
  reset, and a wrong expectation refused) and gate-level BIST with and
  without a stuck bit run on the final netlist in ``make signoff``.

Coverage fell from 98.7% to 98.1% of lines and from 96.4% to 95.0% of
branches. The eight arms of the cap table in ``cfr_peak`` for \|k| = 11 to 16,
18 and 19 were no longer reached, because the cap index moves through the
divider only with a local peak, and none of those runs has a peak while
\|k| sits at those values. The cap-arm cases of the directed run now reach
every arm with a capped peak (Cap table at every \|k|).
