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
directed      split held at k = +21 and -21 with the composite at every peak    R1, R3, S1, S2
              checked against T; two overlapping peaks; the end-stop and
              capped-step cases; excess above 0.8 at k = 0; four windows
              overlapping in their tails with every slot setting r
split         weak band at -10 dB, SPLIT read after every block, within one     R2
              step of k = 0 and equal to the model's trace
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
============  ================================================================  ==============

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

Mutants
~~~~~~~

The sign-off command draws mutants from the RTL and reruns the bench on
each. On release 1.1's RTL (run 13) the bench catches 28 of 30 in the draw
over all modules and 18 of 20 in the control draw (26 and 14 are needed).
Three survivors change no output that we can find, and one does:

==========================  =================================================
mutant                      why no output shows it
==========================  =================================================
cfr_skew: port B read       at skew 0 the output takes the input register, and
enabled at skew 0           the read data reaches only the BIST comparator
cfr_slot 3: read enable     table reads use slot 0's copy, and slot 3's read
during a table read         data never reaches its value register
cfr_delay: write pointer    addresses are relative to the pointer, and the
not reset                   fill counter zeroes every unwritten word
cfr_gain: bit 16 of the     it changes the gain only where s_b * r exceeds
saturation compare of       one, which needs a weight step while a capped
s_b * r held at 0           window plays; no vector has one, so this is a
                            gap of the testbench, which is fixed for release
                            1.1
==========================  =================================================

Release 1.0's draw (run 12) had a fourth unobservable survivor in place of
the last row: the load condition of the register file's table strobe, which
is captured a register cycle before the earliest table request.

Coverage
~~~~~~~~

All eleven runs together reached 98.7% of the RTL's lines and 96.4% of its
branches in the sign-off command's coverage check (run 13 of the run
records, commit ca69168, on the RTL of release 1.1; release 1.0 reached
98.7% and 96.3% in run 10). All eleven pass on the synthesised and on the
routed netlist, from three random starts and from all ones (gatesim, 22 of
22 items in run 13). Sign-off's mutants on release 1.1's RTL caught 28 of
30 in all logic and 18 of 20 in the control logic, as on release 1.0. The
survivors are listed in the run record "Area recovery of release 1.1", since
the testbench is fixed for that release.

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

``make unit-equiv UNIT=cfr_monitor`` (or ``cfr_split``) proves a unit equal
to its release 1.0 copy with SymbiYosys, Yosys and ABC (``formal/``). Both
copies see the same inputs from a common reset, and every output is
compared in every cycle over every input sequence that the miter's input
rules allow. For the monitor, each gained component lies between zero and
its reference sample. For the split controller, ``block_done`` follows
``block_last`` by five cycles and ``block_len`` is at least 15. Only PROVED
passes; an undecided engine or a time-out fails the target.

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

The gain stage and the delay line are not compared one by one, because the
sample alignment moved from one to the other, and no miter of the pair has
been written. They rest on the testbench and the port comparison.
``make unit-equiv-bad`` plants four one-bit faults, two in each unit, and
must see each refused with a counterexample. All four were refused (at
steps 6, 6, 2 and 28). The team's equivalence checker could not compare
these units, whose registers differ (``tools/README.rst``).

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
