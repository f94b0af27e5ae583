Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading
of the plan later added six more cases (S1 to S6). Every finding below held
for the plan as written, and the plan and :doc:`specification` now carry the
fix. No requirement was eased.

The last column names the testbench run (``+test=...``) and vector case, the
model test, or the flow run that covers the finding. Runs are described in
:doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With e = (A - T)/A and g_b = 1 - s_b e, T = 0.6, M = (0.2, 0.8) and
       s = (1.5, 0.5) leave a composite of 0.72 at the peak, 1.6 dB over T.
     - high
     - The divisor is s0 M0 + s1 M1, so the composite at an accepted peak is
       exactly T whatever the split. e is capped at 1 / max(s0, s1).
     - ``+test=directed`` (cases r1_split_b0 and r1_split_b1, k held at +21
       and -21, every accepted peak checked against T); model test of the
       composite at k = 0, +21 and -21
   * - R2
     - The split compared absolute energy margins. Band 1 at -10 dB with
       equal 5% limits settled at s0 = 1.52 with band 0 at 4.85% EVM.
     - high
     - The decision is the sign of (L0 S0 - E0) S1 - (L1 S1 - E1) S0 on
       normalised mantissas. The loop is 12 of the 14 cycles allowed.
     - ``+test=split`` (case r2_weak_band, within one step of k = 0 over 100
       blocks); model test of each step's direction against L_b - E_b/S_b in
       floating point
   * - R3
     - Overlapping windows were summed. Peaks of 1.4T at n and 1.3T at n + 8
       with h = 127 gave r = 0.514 and 0.68T at n.
     - medium
     - The slot outputs are combined by a max tree.
     - ``+test=directed`` (case r3_two_peaks, output composite at n equals T)
   * - R4
     - A BIST start crossed as a toggle. A reset of either side alone then
       looked like a toggle and started March C- with MEN high one cycle
       before BIST_EN.
     - high
     - Level request (BIST_START in Run-Test/Idle), synchronised, edge
       register reset to one; start refused unless disabled and idle; MEN
       and BIST_MEN low one cycle each side of a BIST_EN change.
     - ``+test=bist`` and ``+test=reset_tap``; wrapper assertions on the
       cycles around BIST_EN; gate-level runs from all ones
   * - R5
     - After a core reset the pointers restarted while the skew and delay
       macros held old or random words, so up to about 815 stale samples per
       band reached the output.
     - high
     - A fill counter per line makes unwritten words read as zero. The
       monitors start with the first sample of a full delay line.
     - ``+test=reset_core`` (first 1,000 outputs after a mid-traffic core
       reset against the model); gate-level runs from random starts
   * - R6
     - With the write on tvalid and the read on the tick, a skew of 255 read
       the word being written in the same cycle.
     - medium
     - The input register is written at the tick at p, p - d is read, and a
       skew of 0 is served from the register.
     - ``+test=stream`` (skew 0, 254 and 255, tvalid on and off the tick
       cycle); wrapper assertion that the ports never meet on one word
   * - R7
     - Table access was interlocked on ENABLE. A write ten cycles after the
       enable was cleared cut a playing window or met a slot read on the
       single-port macro.
     - medium
     - Clearing ENABLE stops new peaks only; IDLE; table, h and skew
       accesses need IDLE and otherwise complete with SLVERR.
     - ``+test=regs`` (enable cleared mid-window, table write at the first
       possible cycle refused until IDLE, whole symmetric window, write lands
       after)
   * - R8
     - The slot channel of 160 um held 63,200 um\ :sup:`2` against about
       130,000 needed, and the east channel was about 90,000 um\ :sup:`2`
       short.
     - medium
     - Slot channel about 350 um; monitors and split controller west of the
       delay macros; regions sized from Liberty area at 65% density.
     - First placement record: density per region 42.6 to 49.5% after
       detailed placement, no global-route overflow
   * - R9
     - The 52% outline was taken before the scan swap, which adds
       14.5 um\ :sup:`2` a flop and would start the block at 55 to 57%.
     - medium
     - The outline is computed from the swapped area.
     - CI floorplan check: utilisation after the swap at 52 +/- 0.5%
   * - R10
     - With two north VSS taps the region above the keep-out dropped
       1.92% on VSS against 1.6%.
     - medium
     - Three taps north and two south per rail, one north tap of each rail
       east of the keep-out's west edge.
     - Sign-off IR drop with the ten taps as sources: 0.47% on VDD and 0.32%
       on VSS in the first sign-off run, 0.46% and 0.31% in the run at RTL
       freeze (runs 8 and 9 of the run records); grid check at every grid stage
   * - R11
     - The core sampled configuration registers that a register-file reset
       changed at an arbitrary time within a core cycle.
     - low
     - The core takes a synchronised copy of rst_cfg_n and disables the
       engine; see also S3.
     - ``+test=reset_cfg`` (outputs continue at gain one, first access after
       release)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With L0 = 0.0064 and L1 = 0.0012 the split ran to s0 = 2, s1 = 0. A peak
       with M = (0.05, 0.9) and T = 0.7 then had e capped at 0.5, so band 0
       was blanked and the composite stayed at 0.9.
     - high
     - The split state k is clamped to -21 .. 21 (weights 0.672 .. 1.328,
       inside 2/3 .. 4/3), where the cap cannot bind below 2T. No step is
       made while S0 or S1 is zero.
     - ``+test=directed`` (case case_end_stop); model test that the cap
       binds only above 2T
   * - S2
     - The cap used the weights at detection, the gain those of a later
       block. With s0 stepping from 1.75 to 1.7656 mid-window, s0 r = 1.009
       and an unsigned gain wrapped to full scale.
     - medium
     - s_b r saturates at one in the gain and in the model. A window that
       spans a step is applied with the new weight from the step on, and
       the composite at its peak then differs from T by at most
       \|M0 - M1\| / 64.
     - ``+test=directed`` (case case_cap_step); model test of the gain range
       across a step
   * - S3
     - rst_cfg_n cleared h, T, the skews and the enable at once, while core
       flops sampled them; h = 0 mid-window broke the table addresses.
     - medium
     - The configuration registers are reset synchronously on clk_cfg, after
       the core has seen the synchronised reset, freed every slot and forced
       r to zero.
     - ``+test=reset_cfg`` (windows playing when the reset asserts)
   * - S4
     - An asynchronous core reset changed macro address and enable flops
       between clock edges with MEN high, which can damage table words that
       the engine then uses again.
     - medium
     - The flops at the macro pins have no asynchronous reset; their enables
       are reset synchronously from a synchronised copy of rst_core_n.
     - ``+test=reset_core`` (the tables are reused after the reset, outputs
       model-exact)
   * - S5
     - IDLE stayed set during BIST, so table writes were acknowledged and
       lost, the engine could be enabled, and BIST data left on the outputs.
     - medium
     - A BIST run clears IDLE, refuses ENABLE and holds the output tvalid
       low. After it the fill counters restart and TABLE_INVALID blocks the
       enable until WINDOW[255] is written.
     - ``+test=bist``
   * - S6
     - The plan called the BIST start both a toggle and a level, showed no
       refused start, and let a core reset start a run when the
       synchroniser flops reset to zero.
     - medium
     - A level in both places, the synchroniser flops reset to one like the
       edge register, and a refused bit in BIST_STATUS.
     - ``+test=bist`` (two consecutive starts, a refused start) and
       ``+test=reset_core``

Area recovery review (release 1.1)
----------------------------------

Release 1.1 changes the microarchitecture of release 1.0 to recover area
(Size, in :doc:`specification`), so its plan had the same review: one reader
with no part in it, given the requirements and the plan with its area
measurement, worked cases through each candidate. The plan was fixed before
the changes were taken.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The magnitude and interpolator changes made the input-to-output
       latency about 8 cycles shorter. A mid-traffic ``rst_cfg_n`` then
       forces gain one from another sample on, and a THRESHOLD write in
       traffic reaches another envelope sample, so ports differ from
       release 1.0.
     - high
     - Every port keeps its values and cycles. The two latency-changing
       candidates were measured and not taken.
     - ``make bench`` (11 runs, unchanged), and every port compared with
       release 1.0 at every clock edge of the 11 runs by
       ``make compare-release``
   * - A2
     - I and Q share the interpolator's datapath in alternate cycles, so a
       one-stage pre-add, product and sum has one cycle, not two (about
       6.6 ns at the slow corner with prefix adders).
     - high
     - The interpolator change is not taken. The path was measured in a
       trial at 0.16 ns to spare by synthesis's estimate.
     - trial synthesis, recorded in the run record "Area recovery of
       release 1.1"
   * - A3
     - The proposed split schedule read the normalised mantissas and LIMIT1
       after the block-end cycle, when the monitors' sums already hold the
       next block's first samples (N = 16 with a step).
     - medium
     - The mantissas of both bands are registered in the block-end cycle,
       and LIMIT1 is held from the cycle in which LIMIT0 is read. The cycle
       table is in the specification.
     - ``+test=split`` and ``+test=directed``; a random comparison with
       release 1.0's unit over one million blocks, outside the repository
   * - A4
     - The gain-stage alignment had no stage map: the monitors' reference
       sample, the fill counter's distance and a change of h could each
       land one to four cycles off.
     - medium
     - Two sample stages stay for the bypass and the reference, the fill
       counter compares with the longer distance, and h reaches the read
       address four cycles late.
     - ``+test=reset_cfg`` (h returns to 0 while the stream runs),
       ``+test=bist``, ``+test=workload``
   * - A5
     - The estimates summed to 102,000 um\ :sup:`2`, 12,500 above the aim, with
       the magnitude and interpolator figures optimistic once wider adders
       are counted.
     - medium
     - Each candidate was measured with ``make synth-units`` before it was
       taken.
     - the specification's candidate table, the run record "Area recovery
       of release 1.1"
   * - A6
     - A folded squarer on a 15-bit magnitude gives 0 for -32768.
     - medium
     - The squares are taken of the signed 16-bit component.
     - a random comparison with release 1.0's unit over two million cycles,
       -32768 included, outside the repository. The fixed vectors were not
       checked for -32768.
   * - A7
     - A fixed testbench need not kill mutants of the new arithmetic, such
       as a stale H0 in the cross-product cycle.
     - medium
     - The testbench and vectors are fixed for this release. Each changed
       unit was compared with release 1.0's in random simulation, and
       sign-off's mutants run on the new RTL. A formal comparison with
       release 1.0 proves the monitor equal and leaves the split controller
       undecided, stalled before the end of the first block.
     - sign-off's mutants (28 of 30 and 18 of 20 on release 1.1, one
       survivor that changes an output is listed in :doc:`verification`),
       ``make unit-equiv`` and ``make unit-equiv-bad``
   * - A8
     - At release 1.0's outline the recovered netlist starts at about 48%,
       so the floorplan check's 52% +/- 0.5 fails.
     - medium
     - The frozen outline is release 1.1's floorplan target. The check holds
       the outline to it and the utilisation to at most 52.5%.
     - ``make check-floorplan`` (CI)
   * - A9
     - The plan kept the 0.12 ns pre-ECO aim because "the recovered netlist
       has the same paths", but the one-cycle multiplies are new paths.
     - medium
     - The aim stays, for that reason, and the correlation is measured
       again on the new layout.
     - ``make correlation`` on the layout run of release 1.1
   * - A10
     - The plan cited run records by file name.
     - low
     - Run records are cited by title.
     - the specification
   * - A11
     - The layout cell table counted the four antenna diodes among the
       logic cells' rows but not in their total.
     - low
     - Diodes stand below the total, and the synthesised count is given as
       61,701 standard cells (61,711 with the macros).
     - ``make layout-cells``
   * - A12
     - IDLE rises at most 540 cycles (4.4 us) after the enable is cleared at
       h = 255, not about 4.6 us.
     - low
     - Corrected.
     - the specification

Floorplan review (release 1.2)
------------------------------

Release 1.2 moves the block to the outline of release 1.1's netlist
(Floorplan and Power grid, in :doc:`specification`). The new floorplan plan
had the same review before the layout run that decided it: one reader with
no part in it, given only the requirements and the plan, worked cases
through the pins, channels, taps, drop, congestion, chains and hold. It
rebuilt every macro coordinate of the plan from the stated sizes to
0.01 um, and found the outline, the areas and utilisations, the pin counts
and layers, the tap positions and the drop estimate to hold. It showed no
failing case for the chains round the keep-out or for hold on the shorter
wires.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The gain and output channel shrank from 509.8 to 464.4 um between
       the macro edges (429.8 to 384.4 inside the halos). Scaled from run
       13's fullest gcell in its west mouth, 106% would become about 118%.
     - high
     - The lower delay pair stands one row above the keep-out instead of a
       halo above it, since nothing is placed in the keep-out. The channel
       is 502.2 um again. The halos on the channel's side stay at 40 um.
       The floorplan was judged at global route before detailed routing.
     - the run record "Release 1.2 at the outline of release 1.1's
       netlist" (runs 15 and 16), ``make congestion-map``, and the
       floorplan check's "delay memories just above the keep-out"
   * - B2
     - The requirements name 12 macros with six slot tables. With six
       slots the macros take 715,222 um\ :sup:`2` and the outline starts at
       53.82%, which fails the plan's 52% +/- 0.5.
     - medium
     - The plan states the slot count of four and points to the trial
       synthesis under Size that chose it. The floorplan script stops on
       another count of skew or delay memories, or of slot tables outside
       four to eight.
     - the floorplan stage, ``make check-floorplan`` (CI)
   * - B3
     - The 40 um of the clock and reset pins lie inside the north span of
       the other 128 pins, so their widest pitch is 6.2 um, not 6.5.
     - low
     - Corrected.
     - the specification; pin spacing by sign-off's routing and DRC checks
   * - B4
     - The skew macros' Metal3 blockage reaches their top edge at
       148.31 um, where the band inputs' span began, so a wire from the
       lowest pin would run along it.
     - low
     - The band inputs start at the top of the skew macros' halo,
       188.31 um. The floorplan check refuses a band input below it; on
       release 1.1's layout it found 26.
     - ``make check-floorplan`` (CI)
   * - B5
     - The plan put 51.88% down to the keep-out's snapping. It comes from
       rounding the die to 380 rows (379 rows give 52.16%); the snapping
       moves it by 0.03 points.
     - low
     - Corrected.
     - the specification
   * - B6
     - The channel table gave heights between the macro edges under a
       heading that said inside the halos.
     - low
     - Both are given, each named.
     - the specification

Spare-cell review (release 1.3)
-------------------------------

Release 1.3 adds spare cells for a later metal-only fix (Spare cells, in
:doc:`specification`). The first spare-cell plan had the same review before
the layout run that decided it: one reader with no part in it, given only
the requirements and the plan, worked a 20-gate fix in the gain channel, in
the slot channel and above the keep-out, a fix flop on clk_core and on
clk_cfg, the routing over the groups, utilisation and hold with the spares,
and what each sign-off check sees. The first plan had groups of 12 with one
plain reset flop, its reset tied high, on an 11 x 8 grid. The reader found
the group's area and ties, the utilisation with the spares (52.19%), the
routing cross-section of the gain channel (1.42 tracks a net, 1.40 with a
fix's nets), leakage and fanout to hold, and showed no unconstrained
endpoint or hold case from the spares.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan called release 1.2 the layout that goes to the mask shop,
       yet the spares come only with release 1.3, whose placement differs.
       No silicon would carry them.
     - high
     - Release 1.3 replaces release 1.2 as the base-layer release and gets
       its own full sign-off.
     - the specification; the release run of release 1.3
   * - C2
     - A two-flop fix needs a second group, up to 455 um away at the east
       end of the gain channel and 471 um in the slot channel, past the
       plan's 300 um. The reader also placed cells in the row between the
       keep-out and the lower delay pair, 432 um from a group.
     - medium
     - Each group holds two flops (44 groups of 13 make the 1%). The row
       above the keep-out lies in the delay pair's halo and is cut, so no
       cell stands there; the floorplan check measures the farthest placed
       cell.
     - ``make check-floorplan`` (CI), the spare count and farthest-cell
       items
   * - C3
     - The 300 um bound had no timing behind it. One spare gate driving
       300 um adds 1.13 to 1.49 ns at the slow corner, 14 to 19% of the
       7.888 ns left after uncertainty.
     - medium
     - No change of pitch: a denser grid in the channels would take more
       than the 1% of cells. The specification gives the cost, and a fix
       drives a long wire from the group's buf_2. The fix's own sign-off
       times it.
     - the specification; the sign-off of the metal-only fix
   * - C4
     - The spare flop's RESET_B was tied high. A fix flop needs its domain's
       reset, and repair leaves every reset leaf at 8 loads, so one more
       load breaks the fanout limit.
     - high
     - The spare stage connects each spare flop's RESET_B to the reset of
       its clock, on the nearest register's reset net, and repair keeps
       the nets within the limit.
     - ``make check-floorplan`` (CI), "flops on a clock tree and its
       reset"; sign-off's fanout check
   * - C5
     - The spare flop was the plain cell, so every flop that a fix adds
       would stay off the scan chains, with no metal-only way back.
     - medium
     - The spare flop is the scan twin, sg13g2_sdfrbpq_1, with its scan
       enable and scan input tied low. It stays off the chains, and a fix
       can stitch it in metal only.
     - ``make check-floorplan`` (CI), "no spare on a scan chain or on
       scan_en"; the test protocol
   * - C6
     - The dont-touch marks stop a fix: the database refuses to disconnect
       a pin of a marked spare or tie net, the planned clock-pin move too.
     - low
     - The fix removes the mark from exactly the spares and tie nets that
       it rewires. Written in the specification and the integration notes.
     - the metal-only fix's script and sign-off
   * - C7
     - Only one group had a clk_cfg flop, and moving a spare flop to
       clk_cfg had no bound. An 800 um branch shifts a clk_cfg leaf by 21
       to 80 ps at the fast corner, against 50 ps of hold uncertainty.
     - low
     - The second flop of a group takes the other clock where any of its
       registers is within 100 um (five clk_cfg flops in four groups). A
       move stays within 100 um of a leaf of the new clock.
     - the spare stage's log; the integration notes
   * - C8
     - The plan said that two nand2 or nor2 cells build a21oi, o21ai and
       a22oi. None of the three can be built so.
     - low
     - Corrected: a21oi is an and2 and a nor2, o21ai an or2 and a nand2,
       a22oi two nand2 and an and2.
     - the specification

Metal-only fix review (release 1.4)
-----------------------------------

Release 1.4 adds CTRL.SPLIT_HOLD to release 1.3 in metal only. Its plan
(the ECO notes, "Split hold in metal only", with the interface's "Split
hold") had the same review before the layout run that decided it: one
reader with no part in it, given only the requirements and the plan, worked
a CTRL write that sets or clears the hold in the block-end cycle, the hold
set while a step is in the 12-cycle loop, each reset alone with the hold
set, ENABLE cleared and set again while held, the new flop's paths at both
corners, the scan stitching, the equivalence of a spare flop that stands
for a named register, and what the frozen comparison of sign-off counts
(on a small layout of its own). It recomputed the delays from the kit's
Liberty files and found the block-end outcomes, the resets, the scan chains
(861, 860 and 859 flops, 0.23% apart), the net count of 25 and the choice
of the inverter over the tie-high as the plan gives them. The make
targets and scripts of the fix named below are in commit ``d3c12f0``.

Two questions it could not settle from the plan were answered from the
design. ``u_split.step_allowed`` is a five-stage shift register whose last
stage gates both step directions, so its first stage, which the fix gates,
is the only entry. The router's scratch design carries the keep-out's
blockages, and every wire of the 25 nets on the development layout lies
within x = 770 to 1,029 um and y = 864 to 1,386 um, far from the keep-out
(x above 1,608.8 um, y below 478.8 um). The split_hold run holds the split
only while k climbs; a hold against a step toward band 0 is not simulated,
and rests on the one stage that both directions read.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A CTRL write of 0x3 during BIST, or with TABLE_INVALID set, is
       refused with SLVERR. The plan's formula had no refusal term, so
       SPLIT_HOLD would become 1 and CTRL read 2 instead of 0. The
       script's query checks the form of the load net, not its function.
     - medium
     - The plan defines ``load_ctrl`` as the accepted CTRL write that loads
       ENABLE, the refusal included, and says that the function of the
       found nets is proved by equivalence, not by the query.
     - ``+test=split +then=split_hold`` ("CTRL during BIST", "CTRL with
       TABLE_INVALID": 0x3 refused and CTRL reads 0 or 2, 0x2 accepted);
       sign-off's equivalence of the fixed layout
   * - D2
     - The read-back splice is right only if the o21ai input that it takes
       is active low and an A input beside the read select. The plan
       called it the values of bit 1; with active-high values, bit 1 would
       always read 0.
     - low
     - The plan names the net the inverted values of bit 1, on an A input,
       active low. Its polarity is proved by equivalence.
     - sign-off's equivalence; CTRL read as 2 with ENABLE clear in
       ``+test=split +then=split_hold``
   * - D3
     - The interface said that clearing ENABLE and setting it again leaves
       SPLIT_HOLD as it is. A release 1.3 driver that writes 0x0 and then
       0x1 clears the hold with the first write.
     - low
     - The interface now says that every CTRL write with ``wstrb[0]`` high
       writes both bits: 0x2 then 0x3 keeps the hold, 0x0 then 0x1 clears
       it.
     - ``+test=split +then=split_hold`` (ENABLE cleared and set while
       held; a write of 0x1 releases the hold and the next block steps)
   * - D4
     - The fix runs on the database that ``make`` rebuilds. If a rebuild
       differed from release 1.3 as signed off, the frozen comparison,
       which compares the fix with that same rebuild, would still report
       no change.
     - medium
     - ``eco/release_1.3.sha256`` holds the digests of the rebuilt netlist
       and of the ECO's DEF and netlist; the fix's first step stops on any
       difference. The netlist's digest is the one recorded for run 21.
     - the fix's first step in every ``make signoff``; seen to fail on a
       DEF with one placement status changed
   * - D5
     - The plan's nine masks were never checked on the GDS, which the
       frozen comparison does not read, and the plan did not say how
       metal fill is handled.
     - medium
     - ``eco/mask_diff.py`` compares the two GDS files layer by layer;
       ``make eco-masks`` fails if a layer other than Metal2 to Metal5 and
       Via1 to Via4 differs. The block has no metal fill, and sign-off's
       DRC runs on the fixed GDS. Metal1 turned out unchanged (eight
       masks).
     - ``make eco-masks`` in ``make signoff``; ``make eco-masks-bad``
       (Metal5 left out of the plan) fails
   * - D6
     - If a new path missed hold, the plan's fallbacks (the group's buffer,
       an inverter pair of another group) route 26 to 30 nets, past the
       goal of 25.
     - low
     - The plan gives each fallback's count and says that the goal would
       be raised to the counted figure, with its net list, before the run.
       No fallback was needed.
     - the goal ``nets_rerouted`` in the fix's sign-off
   * - D7
     - The 400 um leg to ``or2_0`` and the 360 um leg to ``mux2_0`` can
       break the antenna ratio, and a diode would be an added cell.
     - low
     - Antennas are repaired by layer changes only; the fix's last stage
       fails if any net is over the ratio.
     - the antenna check of ``eco/finish_fix.tcl``; sign-off's antenna
       check on the fix
   * - D8
     - The plan said that four groups hold the other clk_cfg flops and
       named three.
     - low
     - Three groups hold the other four clk_cfg flops.
     - the floorplan check's list of unused spares

Power review (release 1.5)
--------------------------

Release 1.5 clocks register groups of release 1.4's RTL through gates
(the specification, Power). Its plan had the same review before the RTL
change: one reader with no part in it, given only the requirements and
the plan, worked each reset alone in mid-traffic with a gate closed, BIST
and TAP access with the functional gates closed, scan shift and capture,
the worst enable path at the slow corner with the gate's early clock and
hold at the gate at the fast corner, a block end with SPLIT_HOLD and
ENABLE changing while the split's gates are closed, the equivalence of RTL
and netlist and of each unit with its folded copy, and whether the
full-load run still keeps every slot busy and the drop at 1.25 times load.
It recomputed the plan's table and totals and found them consistent with
its stated model, and found no fault in BIST, TAP, scan, the enables'
timing, the split's cases or the load of the full-load run.

Two of its findings were gaps in the plan's text, not in the design: the
configuration registers' enable already needed an accepted write and
loaded the strobe-merged word, and the skew line's pointer is cleared
asynchronously. The plan now says both. The other findings changed the
plan before the RTL: the multiplier operands are no longer zeroed, the
estimate counts only clock power for groups that held through a
multiplexer, and the slots' excess stages were added for margin.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A configuration register with an enable of its address compare alone
       would load the whole word on a write with a byte's strobe low, on a
       CTRL write refused during BIST, and on a HALF_WINDOW or skew write
       refused while IDLE is clear.
     - high
     - The enable is the accepted write (``config_write``, which completes
       with OKAY) to the register's address, or the register reset, and
       the value is the write merged with the old value by the strobes,
       as in release 1.4. The plan now says so.
     - ``+test=regs`` (read-back with eight strobe patterns, refused
       writes); ``+test=split +then=split_hold`` (CTRL during BIST and with
       TABLE_INVALID); port comparison with the folded RTL; unit
       comparison of ``cfr_regs``
   * - E2
     - If the skew line's pointer were cleared synchronously, a gate open
       only at ticks would lose the clear under rst_core_n, and p would
       stay unknown after power-up.
     - high
     - The pointer and every other gated core register are cleared
       asynchronously by rst_core_n, so they clear with the gate closed.
       The core registers that clear synchronously (the macro pin flops
       and the table port) are not gated. The plan now says which.
     - ``+test=reset_core``; four-state reset on the RTL and on the final
       netlist (``make xcheck-rtl``, ``make xcheck``)
   * - E3
     - A skew fill count enabled until 255 without the tick would count in
       every cycle after a core reset, so with SKEW0 = 200 ticks 100 to 199
       would read old words instead of zero. The delay line's count has the
       same gap if its enable lacks the write.
     - medium
     - The skew count's enable is the tick while below 255, or a restart
       or func_off; the delay count's is the line's write while below 511,
       or a restart or func_off. The plan now says so.
     - ``+test=changes`` (skew change after a core reset), ``+test=skew``;
       unit comparison of ``cfr_skew`` and ``cfr_delay``
   * - E4
     - Zeroing the divisor multipliers' operands behind the local-peak
       compare puts about 2 ns of logic ahead of a 16x8 multiply, leaving
       it about 4.9 ns at the slow corner with OCV.
     - medium
     - The operands are not zeroed; the product stage is right without it
       because it loads only behind its enable. The estimate counts no
       saving in those multipliers.
     - sign-off's setup check at the slow corner in the recorded run
   * - E5
     - The estimate scaled the whole power of groups that held through a
       multiplexer, whose data changed only when loading before and after;
       quiet groups draw 4.4 to 5.0 uW a register, not 5.45. With the
       zeroed operands' toggling, the 1.3 mW margin at full load was used
       up (105.0 against 105.2 mW).
     - medium
     - The estimate now counts only clock pin power for *held* groups (the
       group's own power where that is lower), counts held logic only
       where every input comes from the measure's registers or from
       registers that change in under 1% of cycles, and scales the
       clk_cfg groups. The slots' excess stages (1.1 mW) were added. It
       gives 13.6 mW (11.6%) at full load and 15.0 mW on the workload.
     - the power runs of the first layout and the recorded sign-off run
   * - E6
     - A comparison that maps registers one to one cannot prove
       ``cfr_peak`` and ``cfr_split``, whose stages now hold old values in
       cycles that no output reads.
     - medium
     - Each changed unit is compared with its folded copy at its ports
       from a common reset, sequentially, so stale contents that no port
       shows are not a difference; a unit that no engine decides is listed
       as undecided. Every port of the block is also compared at every
       clock edge of the 12 testbench runs.
     - ``make unit-equiv-all``; ``make compare-release``
   * - E7
     - The smallest group that pays was derived from 5.45 uW a register,
       more than the quietest groups draw (4.4 to 5.0 uW), which moves the
       thresholds to 0.1, 0.55 and 0.77.
     - low
     - The plan gives both sets of thresholds. CTRL and the 8-bit groups
       pay at d near zero either way.
     - the plan's table (``make power-plan``)

Release 1.6
-----------

Release 1.6 mends seven defects of release 1.5 (the BIST interlock at a
run's start and end, TABLE_INVALID after a run that a core reset stops,
BLOCK_COUNT against the block energies, a skew change from 0, a block cut
by a BIST start, the asynchronous core reset reaching the register file's
decisions) and times scan_en in the scan modes. One reader with no part
in the mends, given the requirements, the documents and the RTL change,
worked the BIST start against CTRL writes at every edge around a start and
a run's end (with SPLIT_HOLD too, and during a register reset), every way
a run can be cut, reads, writes and table accesses in the first cycles of
a core reset and after it, skew changes at every phase and value, block
counting against BIST starts and core resets at every point of a block,
and the scan-mode constraints at placement and global route. It found the
interlock, the skew change and the block counting sound at four and eight
slots. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 28 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A table write with rst_core_n falling 3.0 to 3.99 cycles after it is
       accepted: IDLE, now cleared synchronously, still allows the write,
       the macro wrapper drops its enable under the synchronised reset, and
       the register port answers OKAY for a word that was not written; a
       lost write of word 255 clears TABLE_INVALID.
     - high
     - A table write is acknowledged at the edge at which the wrapper
       registers it, and the same synchronised reset that drops the enable
       answers it with SLVERR. Word 255 clears TABLE_INVALID only once
       written (commit ``f206ca1``).
     - ``+test=table_reset`` (rst_core_n swept over the write)
   * - F2
     - With scan_en free in the scan modes, scan_out gated by scan_en is a
       path from a 20 ns input to a 20 ns output in a 40 ns cycle: -2.4 ns
       at global route in both scan modes, so no layout routes. The test
       protocol cannot give scan_out at 20 ns in the cycle in which scan_en
       rises at 20 ns.
     - high
     - scan_out is gated by the test mode register instead, so it shows the
       last cell of its chain in shift and capture and is 0 outside test
       mode; the tap mode holds the gates closed. The test protocol and the
       testbench's scan_out monitor say so.
     - sign-off slack in both scan modes; ``make check-floorplan`` (the
       gate on test_mode); gate-level ``+test=tap``
   * - F3
     - Both resets together clear TABLE_INVALID, so a chip reset during or
       after a run leaves March C- data in the tables with ENABLE allowed.
     - medium
     - None in this release. Setting the bit at power-up instead would
       refuse ENABLE until the table is written after every power-up, a
       change that seven register checks and the split hold run showed
       software-visible. The documents state that a reset of both sides
       together clears the bit and that the table must then be written, as
       the power-up sequence does.
     - ``+test=bist_reset`` (both resets clear the bit, as documented)
   * - F4
     - With rst_cfg_n released two core cycles after power-up while
       rst_core_n stays low, TABLE_INVALID stays unknown in a four-state
       run of the netlist.
     - low
     - The integration notes require the two resets to overlap by two
       clk_cfg cycles at power-up.
     - ``make xcheck`` (resets held together)
   * - F5
     - IDLE, cleared synchronously, can rise for two cycles at the start of
       a core reset while a disabled engine finishes its windows, and a
       BIST start can be accepted there; the reset then stops the run and
       sets TABLE_INVALID with the tables intact.
     - low
     - None: the outcome is the conservative one, and with F1 mended every
       access decided there is carried out as answered. The specification
       says so.
     - ``+test=bist_reset``, ``+test=table_reset``
   * - F6
     - The documents still described release 1.5: reads at the start of a
       core reset, TABLE_INVALID cleared by rst_core_n, the BIST request
       synchroniser's reset, 68 clock gates.
     - low
     - The documents were brought up to date.
     - reading
