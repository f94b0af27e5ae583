Actinolite-CFR specification
============================

Actinolite-CFR is the crest factor reduction engine of a dual-band small-cell
radio unit. It takes one 20 MHz carrier in each of two bands at 61.44 Msps,
interpolates each by two to 122.88 Msps, and limits the peaks of the composite
envelope by peak windowing before the two streams go to the upconverters. The
block is one flat level (``cfr``, top module ``cfr_top``) in IHP SG13G2 with one
core clock of 122.88 MHz, a register clock of 61.44 MHz and a test clock.

This document is the design's specification. The ports and registers are in
:doc:`interface`, chip-level matters in :doc:`integration`, and the findings of
the plan's review in :doc:`design_review`.

Data flow
---------

Each band passes the same chain of units. Samples are signed 16-bit two's
complement in Q1.15, with I in ``tdata[15:0]`` and Q in ``tdata[31:16]``.

.. code-block:: text

   s_axis_bN -> input register -> cfr_skew -> cfr_hbi -+-> cfr_delay -> cfr_gain -> m_axis_bN
                                                       |                  ^
                                                       +-> cfr_mag        | weights, r
                                                            |             |
                     (both bands) cfr_peak <- envelope <----+   cfr_slot x SLOT_COUNT -> cfr_combine
                                     |                                ^
                                     +--------- excess e -------------+
                     cfr_gain -> cfr_monitor (per band) -> cfr_split -> weights

The main path carries the samples through the skew delay, the interpolator,
the alignment delay and the gain multipliers. The side path computes the
magnitude of each band, the composite envelope, the peaks and their excess,
and plays one window per accepted peak. The alignment delay is exactly as
long as the side path plus the half window, so that the centre tap of a
window meets its own peak sample at the gain multipliers.

Time base
~~~~~~~~~

The core runs on a fixed cadence from the end of a core reset, whether or
not samples arrive. The core leaves reset on the second rising edge of
``clk_core`` after ``rst_core_n`` rises, and the cycle that this edge starts
is cycle 0. Input ticks are the even cycles (0, 2, 4, ...), and tick *t* is
cycle 2\ *t*.

Every tick produces two interpolated samples, so interpolated sample *j*
belongs to tick ``floor(j / 2)``. All later stages run one sample a cycle on
index *j*, and both bands share it. The output stream of each band is
``y[0], y[1], ...`` with one sample in every cycle once the stream has started.

Input register and ticks
~~~~~~~~~~~~~~~~~~~~~~~~

A sample with ``tvalid`` high in cycle *c* is accepted unless the same band
accepted a sample in cycle *c* - 1. An accepted sample is captured at the end
of cycle *c* and is written at the first tick after cycle *c*. A ``tvalid`` in
the cycle after an accepted one is an overrun: that sample is dropped and
counted. A tick that finds no new sample writes zero, and from the first
tick after the band's first accepted sample since a core reset, such a tick
counts as an underrun. Any source phase works, since a sample offered in
either cycle of a tick pair reaches the next tick.

We write ``x_in[t]`` for the value written at tick *t* (a sample or zero).
During a core reset, and in the cycles before cycle 0, ``tvalid`` is ignored.

Skew delay (cfr_skew)
~~~~~~~~~~~~~~~~~~~~~

Each band has a skew of *d* ticks (``SKEW0``, ``SKEW1``, 0 to 255). The skew
output at tick *t* is ``x_s[t] = x_in[t - d]``, and zero where ``t - d < 0``.
The 2P 256x32 macro holds ``{Q, I}``. At each tick port A writes the input
register at address *p* and port B reads address *p* - *d*, so the two ports
never address one word in one tick. A skew of 0 is served from the input
register itself. A fill counter of the ticks written since the core reset
makes every word not yet written read as zero.

Half-band interpolator (cfr_hbi)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator is a 23-tap half-band filter with an interpolation gain of
two, built as two phases. For each of I and Q:

.. code-block:: text

   x_i[2t]     = sat16((sum_{k=0..11} C[k] * x_s[t - k] + 2^14) >>> 15)
   x_i[2t + 1] = x_s[t - 5]

``>>>`` is an arithmetic shift (floor), ``sat16`` clamps to -32768 .. 32767,
and samples before tick 0 are zero. The coefficients are symmetric,
``C[k] = C[11 - k]``, and sum to exactly 32768, so the DC gain is one:

======  ======  ======  ======  ======  ======
C[0]    C[1]    C[2]    C[3]    C[4]    C[5]
======  ======  ======  ======  ======  ======
-28     244     -867    2301    -5651   20385
======  ======  ======  ======  ======  ======

They come from a Kaiser-windowed sinc (beta 6). The passband ripple over
+/-10 MHz is under 0.005 dB, and the image band from 51.44 MHz up is 64 dB down.

Magnitude (cfr_mag)
~~~~~~~~~~~~~~~~~~~

The magnitude of each interpolated sample is computed by 12 CORDIC vectoring
iterations with two guard bits, then scaled by the inverse CORDIC gain:

.. code-block:: text

   x = |I| << 2,  y = |Q| << 2            (|-32768| = 32768)
   for i in 0 .. 11:
       if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
       else:       x, y = x - (y >>> i), y + (x >>> i)
   M = (x * 39797 + 2^17) >> 18

M is unsigned Q1.15 in 16 bits (at most 46,341). 39797 is 2^16 / 1.646760
rounded. The largest error against the exact magnitude is below 0.1% of full
scale.

Envelope and peak detector (cfr_peak)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The composite envelope is ``A[j] = M0[j] + M1[j]`` (unsigned, 17 bits). Sample
*j* is a peak when the engine is enabled and

.. code-block:: text

   A[j] > T  and  A[j] > A[j - 1]  and  A[j] >= A[j + 1]

where T is ``THRESHOLD`` and A before sample 0 is zero. The strict and the
weak comparison pick one sample of a plateau, and two peaks are never
adjacent.

The excess of a peak uses the split weights s0 and s1 (see the split
controller):

.. code-block:: text

   N  = A[j] - T
   Dv = (s0 * M0[j] + s1 * M1[j]) >> 14
   q  = 65536                      if N >= Dv
        floor(N * 65536 / Dv)      otherwise
   e  = min(q, CAP[|k|], 65535)    (unsigned Q0.16)

With this divisor the composite envelope after gain is exactly T at every
accepted peak whatever the split, since
``M0 (1 - s0 e) + M1 (1 - s1 e) = A - (A - T) = T``. ``CAP[|k|]`` is
``floor(2^22 / (64 + |k|))``, which is 1 / max(s0, s1) in Q0.16, so that
neither band's gain can go below zero at the peak:

=====  ======  ======  ======  ======  ======  ======  ======  ======
\|k|   0       1       2       3       4       5       6       7
CAP    65536   64527   63550   62601   61680   60787   59918   59074
\|k|   8       9       10      11      12      13      14      15
CAP    58254   57456   56679   55924   55188   54471   53773   53092
\|k|   16      17      18      19      20      21
CAP    52428   51781   51150   50533   49932   49344
=====  ======  ======  ======  ======  ======  ======  ======  ======

The weights are clamped to 2/3 .. 4/3 (below), so the cap can only bind for
a peak above 2T.

Window slots (cfr_slot) and combine (cfr_combine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window table holds the half window ``w[0..255]`` (unsigned Q0.16, w[0] at
the centre). A window of half length h (``HALF_WINDOW``, 0 to 255) has 2h + 1
taps, and tap *n* (0 .. 2h) of the window of peak *j* applies to output sample
``j - h + n`` with the value

.. code-block:: text

   v = (e * w[|n - h|] + 2^15) >> 16

Each accepted peak takes the lowest-numbered free slot. A slot that holds the
peak at sample *j* is free for a peak at sample *m* when ``m > j + 2h``. With
no slot free the peak is dropped and counted in ``PEAKS_DROPPED``; an accepted
one is counted in ``PEAKS_ACCEPTED``. Every slot has its own copy of the table
in a 1P 256x16 macro, so every slot reads once a cycle. An idle slot gives 0.

The reduction is the largest slot output, ``r[i] = max over slots of v``, so
overlapping windows of one cluster are not added. With ``w[0] = 65535`` the
centre tap of an isolated peak gives r = e to within one LSB.

Taps already on their way when h changes keep their timing: tap *n* applies
*n* cycles after the window's first tap. This can happen because IDLE may
rise, and h be written, a few cycles before the last taps of a window reach
the gain.

Gain (cfr_gain)
~~~~~~~~~~~~~~~

Per band, for output sample *i* with weight ``s_b`` (Q2.14) and reduction
``r[i]``:

.. code-block:: text

   u = min((s_b * r[i] + 2^13) >> 14, 65536)
   g = 65536 - u                                  (Q1.16, 0 .. 65536)
   y = sat16((x_d * g + 2^15) >>> 16)             for I and for Q

The product ``s_b * r`` saturates at one, so a weight step while a capped
window plays can never make the gain negative. A window that spans a weight
step is applied with the new weights from the step on. The composite at its
peak then differs from T by ``e * |M0 - M1| / 64`` at most, which is under
1/64 of the envelope. With r = 0 the gain is one
and ``y = x_d`` exactly. ``x_d[i]`` is the interpolated sample ``x_i[i]``
after the alignment delay.

Alignment delay (cfr_delay)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band's I and Q pass one 2P 512x16 macro each, written through port A and
read through port B every cycle. The delay is D = h + L_side, where L_side is
the fixed latency of the side path (below), so D is at most 255 + L_side,
well below 512. A fill counter of the words written since the core reset (or
since the end of a BIST run) makes every word not yet written read as zero.
The output stream starts with ``y[0]``, which is on ``m_axis`` with ``tvalid``
high in cycle 61 + h, and ``tvalid`` then stays high in every cycle until the
next core reset or BIST run.

When h changes, D changes with it, and the output stream skips or repeats
samples by the change of D. h can be written only while the engine is idle.

Error monitor (cfr_monitor)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band sums its error and signal energy over blocks of N output samples,
N = ``BLOCK_LEN`` + 1 (16 to 65,536). Block *b* covers samples ``bN`` to
``bN + N - 1``, counting from ``y[0]``; N is read at the start of each block.
Per sample:

.. code-block:: text

   pe = ((xI - yI)^2 + (xQ - yQ)^2) >> 8       (24 bits)
   ps = (xI^2 + xQ^2) >> 8                     (24 bits)
   E  = sum of pe,  S = sum of ps              (40 bits each, per block)

The accumulators are one-cycle 40-bit loops. Since ``|x - y| <= |x|`` in
each component, E never exceeds S. The block's E and S are latched at its
end and can be read as ``ERROR0`` .. ``SIGNAL1``, and ``BLOCK_COUNT``, which
counts the finished blocks, increments in the same cycle.

The monitors and the block counter count only samples that leave with
``tvalid`` high. A BIST run or a core reset drops the block in progress, and
blocks count again from the first output sample after it.

Split controller (cfr_split)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split state is an integer k in -21 .. 21, zero after a core reset. The
weights are

.. code-block:: text

   s0 = 16384 + 256 k,   s1 = 16384 - 256 k     (Q2.14, s0 + s1 = 2)

so each step is 1/64 and both weights stay within 0.672 .. 1.328, inside
2/3 .. 4/3. At the end of each block, if the engine is enabled,
``CTRL.SPLIT_HOLD`` is clear (release 1.4) and both S0 and S1 are nonzero,
the controller compares the error-vector headroom
``L_b - E_b / S_b`` of the two bands without a division. Per band, with sh_b
the number of leading zeros of S_b in 40 bits:

.. code-block:: text

   S'_b = ((S_b << sh_b) >> 24)  and  E'_b = ((E_b << sh_b) >> 24)   (16 bits)
   H_b  = L_b * S'_b - (E'_b << 20)                                 (signed)
   X0   = H0 * S'_1,   X1 = H1 * S'_0

L_b is ``LIMIT0`` or ``LIMIT1``, the limit of E/S in units of 2^-20 (an EVM
limit of 5% is 0.0025, or 2621). If X0 > X1, band 0 has more headroom and k
steps up by one (more reduction on band 0); if X0 < X1, k steps down. A step
that would leave -21 .. 21 is not made.

Two rules keep the loop from hunting:

* A block steps only if every one of its samples was gained with the weights
  in force at its end, that is, only if its first sample comes at or after
  sample ``n_s + 18``, where n_s is the last sample of the most recent block
  that changed k. With N = 16 the two blocks after a step make no step, and
  with N of 17 or more the one block after a step makes none. A block that
  makes no step (held, tied or at the clamp) does not restart this count.
* A block that may step does so only when ``64 |X0 - X1| > |X0| + |X1|``. The
  split holds while the two headrooms agree to within 1/64 of their summed
  magnitude, because below that the truncation of ``pe`` and ``ps`` in the
  monitors decides the sign, and it biases the weaker band.

The new weights are in the weight register 12 cycles after the block's last
sample leaves the gain output register, within the 14 cycles allowed
(step by step in the table below). The first output sample gained with them
is ``n + 18``, where n is the block's last sample.

==============================================  ======
step                                            cycles
==============================================  ======
error x_d - y from the gain output register     1
squares, sum and truncate                       1
two register stages                             2
accumulate, block end                           1
normalise E_b and S_b, one shift per band       1
H0 = L0 S'0 - (E'0 << 20)                       1
H1, on the same multiplier                      1
X0 = H0 S'1, on the same multiplier             1
X1 = H1 S'0, on the same multiplier             1
compare, step k                                 1
weight register                                 1
total                                           12
==============================================  ======

The two register stages after the squares only hold the block end in its
cycle. One 37x16 multiplier serves the four products, so block ends must
be at least four cycles apart, and they are at least 16.

Side path latency and weight timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These constants tie the side path to the main path. They are part of the
specification, and the reference model uses the same values.

=========  =====  ================================================================
name       value  meaning
=========  =====  ================================================================
L_side     29     cycles from the magnitude registers of sample j to the weight
                  multipliers, for the window tap that applies to sample j - h
L_gain     6      cycles from the weight multipliers to the gain output register
L_loop     12     cycles from the gain output register of a block's last sample
                  to the new weights in the weight register
=========  =====  ================================================================

One weight register serves both the gain and the divisor. The divisor of
envelope sample j uses the weights that the gain applies to output sample
``j - h - L_side + 1``. The gain applies new weights from sample
``n + L_loop + L_gain`` on.

Engine enable, idle and interlocks
----------------------------------

``CTRL.ENABLE`` lets the peak detector accept peaks. The core uses it only
while the register file is out of reset and no BIST runs. Clearing it stops
new peaks only: the slots finish their windows. ``STATUS.IDLE`` is set when
the engine is disabled, every slot is free, no peak is on its way through
the divider and no BIST runs. It rises at most 2h + 1 + L_side cycles
(540 cycles or 4.4 us at h = 255) after the enable is cleared. IDLE is clear
while the core is in reset. It falls at the third clk_core edge after
rst_core_n falls and, with the engine disabled, rises at the start of
cycle 1. Note that in the two cycles before it falls the rest of the core
is already cleared, so a disabled engine that was still finishing windows
can show IDLE set there. A table access or a HALF_WINDOW or skew write
decided in those cycles is carried out or refused as its response says,
and a BIST start accepted in them is stopped by the reset and sets
TABLE_INVALID, although no table was written.

The window table, ``HALF_WINDOW`` and the skews can be accessed only while
IDLE is set. Otherwise the access completes with SLVERR and has no effect.
Table writes go to every slot's copy at once, and table reads come from slot
0's copy. The split keeps stepping only while the engine is enabled and
``CTRL.SPLIT_HOLD`` is clear; the monitors run always. Release 1.4 adds the
hold bit in metal only, with the spare cells of release 1.3. Its outcomes
at the ports are in :doc:`interface`, "Split hold", and the plan of the fix
is in the ECO notes, "Split hold in metal only".

Clocks
------

=========  ===========  =========  ==================================================
clock      frequency    period     source
=========  ===========  =========  ==================================================
clk_core   122.88 MHz   8.138 ns   the chip's sample clock
clk_cfg    61.44 MHz    16.276 ns  divided by two from the same source, rising edges
                                   aligned with clk_core at the pins
tck        25 MHz       40 ns      the chip's TAP, asynchronous to both
=========  ===========  =========  ==================================================

Paths between clk_core and clk_cfg are timed as synchronous, two core cycles
to one register cycle, with no synchroniser. A table access crosses with a
request and an acknowledge toggle, both timed paths. Crossings between tck
and the core clocks are the BIST request (a level, synchronised into
clk_core), the BIST done, running and refused flags (each synchronised into
tck; the done flag then qualifies the capture of the fail bits, which read
zero over the TAP until done is seen) and the test mode, which is static by
procedure.
Each carries a bound in the constraints.

Resets
------

Each reset is active low, asserts asynchronously and is released through a
two-flop synchroniser in its own domain. In test mode the synchronisers are
bypassed, so the reset pins drive the flops directly.

rst_core_n
   Clears the datapath, slots, monitors, split state, counters and BIST
   controller. The output ``tvalid`` signals are low and the band inputs are
   ignored. After release the core starts from cycle 0 with empty skew and
   delay lines, so no stale memory word reaches the outputs. The register file
   keeps its values, so an enabled engine restarts enabled. While the core is in
   reset, AXI4-Lite accesses to the core-side registers and the table complete
   with SLVERR, apart from the first two register cycles that
   :doc:`interface` (Registers) describes. The register-file registers stay
   accessible.

   The flops that drive macro pins (address, write enable, MEN, BIST_EN)
   have no asynchronous reset. They are reset synchronously from a
   synchronised copy of rst_core_n, MEN and BIST_MEN low, so that the
   macros never see a pin change between clock edges and the window tables
   survive a core reset outside a BIST run.

rst_cfg_n
   Holds every AXI4-Lite ready and valid output low, so no transfer is
   accepted. The core takes a synchronised copy of it and sees the reset at
   the second clk_core edge after the pin falls. It then disables the
   engine, drops the peaks still in the divider without counting them, frees
   every slot and forces r to zero, and every output from the cycle that
   begins at the eleventh clk_core edge after the pin falls is gained with
   r = 0. The configuration registers return to their reset values at the
   second clk_cfg edge after the pin falls, synchronously on clk_cfg. The
   core never sees a register change between clock edges, and the datapath
   keeps running with gain one. The window tables keep their contents.

trst_n
   Resets the TAP to Test-Logic-Reset, with IDCODE in the instruction
   register and the test mode cleared. The BIST request falls, which cannot
   start a BIST run.

No port accepts a transfer while the logic behind it is in reset. The clocks
must run while a reset is asserted.

Modes
-----

=============  ========  ========  =====  =======  =========  ===========================
mode           clk_core  clk_cfg   tck    scan_en  test_mode  use
=============  ========  ========  =====  =======  =========  ===========================
func           8.138     16.276    40     0        0          mission operation
scan_shift     40        40        40     1        1          the tester shifts the chains
scan_capture   40        40        40     0        1          one capture pulse (stuck-at)
bist           8.138     16.276    40     0        0          March C- at speed
tap            8.138     16.276    40     0        free       TAP access while the core runs
=============  ========  ========  =====  =======  =========  ===========================

Periods are in ns. ``test_mode`` is set by the TAP's SCAN_MODE instruction.
The tap mode leaves it and the BIST selection free, so that it times every
path of the functional and BIST modes at the same clocks together with the
paths out of the test-mode register.

Test
----

Scan
~~~~

All clk_core and clk_cfg flops are on 8 scan chains of equal length (within
2%). The TAP's flops stay off the chains, since they hold the test mode
during the test. Chains are ordered by placement, with a lockup latch
(sg13g2_dllrq_1) wherever a chain passes from one clock to the other. No
chain ends on a synchroniser's first stage. ``scan_out`` is gated by the
test mode and is zero outside it. Clock gates take ``scan_en`` on their test
enable.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. TDO changes
on the falling edge of tck.

============  ====  ========  ==============================================
instruction   code  DR bits   function
============  ====  ========  ==============================================
IDCODE        0001  32        the IDCODE parameter; loaded in Test-Logic-Reset
SCAN_MODE     0010  1         sets test_mode from Update-IR; bypass DR
BIST_START    0011  1         requests a BIST run in Run-Test/Idle; bypass DR
BIST_STATUS   0100  20        captures the BIST status
BYPASS        1111  1         bypass
============  ====  ========  ==============================================

Every other code acts as BYPASS. The BIST_STATUS register holds, from bit 0:
done, fail (any macro), refused, running, then one fail bit for each macro in
the order of :doc:`interface` (bits 4 to 19).

Memory BIST
~~~~~~~~~~~

The BIST runs March C- (10N) on all macros in parallel through their BIST
ports, clocked by clk_core:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Data are all zeros and all ones. Writes use port A, and every read element
reads both ports of a 2P macro. The 256-word macros take the first 256 of the
512 addresses. A run takes about 5,200 cycles of clk_core.

A run is requested by the rising edge of a level, high while BIST_START is
the current instruction and the TAP is in Run-Test/Idle. The level is
synchronised into clk_core by two flops without reset, and the edge register
behind them is reset to one, so that no reset of either side alone can start
a run. A start is accepted at a clk_core edge only if ``CTRL.ENABLE`` is
clear and the engine idle in the cycle that the edge ends. Otherwise it is
refused, and ``refused`` set. The macro enables (MEN and BIST_MEN) are held
low for one cycle on each side of every BIST_EN change, as the macro
datasheet requires.

While a run is in progress the engine is blocked and IDLE is clear.
BIST_ACTIVE rises at the clk_core edge after the one that accepts the start,
and the output ``tvalid`` signals are low in every cycle in which it is set.
A write of CTRL that sets ENABLE completes with SLVERR if its ``bvalid``
rises at the edge that accepts a start or later in the run, and afterwards
while ``STATUS.TABLE_INVALID`` is set. When a start and such a write meet,
exactly one of them is accepted (:doc:`interface`, Requests that can meet).
The skew and delay fill counters are held at zero during the run, since the
function writes are blocked, so both lines refill from empty afterwards.

TABLE_INVALID is set at the clk_core edge at which BIST_ACTIVE falls at the
end of a run, since March C- leaves every table at zero. A run that a core
reset stops sets it too, because the tables then hold what March C- has
written so far. A write to table word 255 that completes with OKAY clears
it, so software writes the table in ascending order. A reset of both sides
together (rst_core_n and rst_cfg_n asserted at the same time, as at
power-up) also clears it, and the window table must then be written again
as in the power-up sequence of :doc:`integration`. A reset of one side
alone leaves it as it is.

The status reaches the TAP with done, running and refused synchronised into
tck, and the fail bits behind the synchronised done flag, so that over the
TAP they read zero until done is seen. It is also readable as
``BIST_STATUS`` over AXI4-Lite.

Floorplan
---------

The block is a rectangle of 1.6:1, wider than tall. Its size follows from a
starting utilisation of 52%, taken as (standard-cell area + macro area) /
(core area - keep-out area) after the scan-flop swap and before the clock
tree and repair. The swap adds 14.5 um\ :sup:`2` to each flop
(sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1), so the outline is computed from the
swapped area. The floorplan script derives the outline from the netlist by
bisection on the die height, rounds it to whole rows and sites, and prints
it. Every coordinate of the macros, pins, keep-out and taps is derived from
the outline and from the macros found in the netlist, so a new outline moves
all of them.

The outline is fixed at RTL freeze. Releases 1.0 and 1.1 used the outline
of release 1.0's netlist. Release 1.2 takes the outline of the netlist of
release 1.1, whose RTL was frozen again at ``ca69168``:

==============================  ==============================  ==============================
item                            releases 1.0 and 1.1            release 1.2
==============================  ==============================  ==============================
netlist                         release 1.0 (61,711 cells)      release 1.1 (50,211 cells)
standard cells after the swap   about 1,007,000 um\ :sup:`2`    847,884 um\ :sup:`2`
macros (2 + 4 + 4)              658,968 um\ :sup:`2`            658,968 um\ :sup:`2`
die                             2,412.96 x 1,508.22 um          2,298.24 x 1,436.40 um
die area                        3,639,275 um\ :sup:`2`          3,301,192 um\ :sup:`2`
core margin                     10.08 um (x), 11.34 um (y)      10.08 um (x), 11.34 um (y)
keep-out, southeast corner      724.32 x 502.74 um, 10.0%       689.76 x 476.28 um, 9.95%
utilisation after the swap      52.00% (release 1.1: 47.04%)    51.88%
==============================  ==============================  ==============================

The height that gives exactly 52% lies between 379 and 380 rows, and the
script rounds it to the nearest row, 380. At 379 rows the start would be
52.16%; at 380 it is 51.88%. The floorplan check holds it to 52% +/- 0.5.

RTL freeze
~~~~~~~~~~

The RTL was first frozen from the change that gates the BIST fail bits over
the TAP by the synchronised done flag, and again at ``ca69168`` for release
1.1. From then on an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit and in the run records.

Macros and channels
~~~~~~~~~~~~~~~~~~~

With four slots (``SLOT_COUNT`` 4, under Size) the block has ten macros:
two skew memories, four delay memories and four slot tables. The floorplan
script stops if the netlist holds another number of skew or delay memories,
or fewer than four or more than eight slot tables.

The macros are placed from the data flow. The two skew macros sit side by
side on the south edge west of the keep-out, flipped (MX) so that their pins
face north towards the input registers and interpolators. The band inputs
enter on the west edge just above them. The slot tables sit at the
north-west corner, two at the top edge (R0, pins south) and two below them
(MX, pins north), facing a channel of about 350 um that holds the slot
logic. The four delay macros sit on the east side, two on the north edge
(R0) and two just above the keep-out (MX), facing the channel that holds the
gain stages, the monitors' inputs and the output registers. The outputs
leave on the east edge in that channel. The north centre has no macros and
takes the AXI4-Lite, TAP, scan, clock and reset pins, the register file, the
TAP and the BIST controller. Macro halos are 40 um.

The lower delay pair stands one row above the keep-out. Nothing is placed
in the keep-out, so a halo on that side would only take height from the
gain channel. At the smaller outline the other placement rules stay and the
channels shrink with the die. Heights and widths are given between the
macro edges, which the router can use in full, and inside the halos, which
bound the placement. The load comes from the placed layout of run 13,
counted inside the halos. The north gap lies between the slot tables and
the delay macros, and the west column between the skew macros and the
lower slot tables. Figures in parentheses are inside the halos:

================================  ===================  ===================  ===================================
channel                           release 1.1          release 1.2          load in run 13
================================  ===================  ===================  ===================================
slot channel, height              353.7 um (273.7)     353.7 um (273.7)     64,999 um\ :sup:`2` of cells (30%),
                                                                            601 nets leave it
gain and output channel, height   509.8 um (429.8)     502.2 um (422.2)     147,017 um\ :sup:`2` (39.7%),
                                                                            1,072 nets leave it
north gap, width                  1,033.1 um (953.1)   918.4 um (838.4)     AXI4-Lite, TAP and scan pins
west column, height               755.1 um (675.1)     683.3 um (603.3)     interpolators, magnitudes, peak
skew macros to keep-out, width    233.0 um (193.0)     152.8 um (112.8)
================================  ===================  ===================  ===================================

The gain and output channel is the one to watch. It held the fullest
gcells of run 13 (106% in its west mouth at 47% utilisation). Had the lower
pair kept its halo above the keep-out, the channel would have lost 45 um of
height. Standing one row above the keep-out, it loses 7.6 um. The west mouth
of 502 um gives 1,196 tracks on Metal3 and 984 on Metal5, where each strap
of 2 um and its spacing take 17.7%, so about 1,530 horizontal tracks remain
after the global router's 30% cut. That is 1.42 tracks for each of the
1,072 nets of run 13 that leave the channel, against 1.44 in release 1.1
(1.32 with the halo above the keep-out). Inside the halos the channel
offers 357,000 um\ :sup:`2`, so the cells that it held in run 13 would
fill 41% of it. The slot channel keeps its height and the west column
shrinks with the die.

Pins
~~~~

Ports enter on the edges that face their logic, at 4 um at least between
pins, on Metal3 on the west and east edges and on Metal4 on the north edge:

=======================  =====  ===============================================  ============
edge and ports           pins   span in release 1.2                              widest pitch
=======================  =====  ===============================================  ============
west, band inputs        66     188.31 to 791.60 um (y), skew macros' halo to    9.1 um
                                lower slot tables' halo
east, band outputs       66     739.83 to 1,162.04 um (y), the gain channel      6.4 um
                                inside the halos
north, bus, TAP, scan    128    563.52 to 1,401.92 um (x), the north gap         6.2 um
                                inside the halos, less 48 um for the clocks
north, clocks, resets    4      40 um at the centre of the edge                  10 um
=======================  =====  ===============================================  ============

In releases 1.0 and 1.1 the band inputs could take the west edge from the
core's bottom to the keep-out's height, and the pin placer put 16 of them
beside the skew macro, whose west side is only 10 um from the die edge.
From release 1.2 they start at the top of the skew macros' halo, since the
macros' Metal3 blockage reaches up to their top edge, and a pin level
with that edge would start its wire along the blockage.

Keep-out
~~~~~~~~

The keep-out in the southeast corner holds the transceiver's trim fuse bank.
It has a placement blockage and routing blockages on every layer from Metal1
to TopMetal1, so nothing of the block lies below TopMetal2 there. Signal
routing uses Metal1 to TopMetal1; TopMetal2 belongs to the chip. The scan
chains are stitched by placement, so no chain crosses the keep-out.

Power grid
----------

Metal1 rails follow the rows. Metal5 carries horizontal straps over the
core, 2 um wide every four rows (15.12 um), and over each macro a denser set
that crosses the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
TopMetal1 carries vertical straps of 16 um, 82 um apart per pair, which stop
at the keep-out and connect down to the rails and the Metal5 straps. Each
rail enters at five TopMetal1 taps: three on the north edge and two on the
south, interleaved, with one north tap of each rail east of the keep-out's
west edge, since the region above the keep-out can only be fed from the
north. A TopMetal1 bar at each tap joins the straps of its net next to it.

The taps divide the north edge into six equal parts and the south edge west
of the keep-out into four. In release 1.2 they stand at (x in um):

======  ===========================  ======================
edge    VDD                          VSS
======  ===========================  ======================
north   191.5, 957.6, 1,723.7        574.6, 1,340.6, 2,106.7
south   603.3, 1,407.7               201.1, 1,005.5
======  ===========================  ======================

The static IR limit is 2% at 1.25 times full-load power, so the drop allowed
at the full-load workload (both bands at full scale, every slot busy) is
2% / 1.25 = 1.6%. In run 13 the worst drop was 0.482% on VDD, at the east
edge just above the keep-out, the point farthest from the north taps, and
0.356% on VSS. For release 1.2 the same power is drawn from a core 9.3%
smaller, so the current density rises by 10%, while the straps from the
north edge down to the keep-out shorten from 1,005 to 960 um, which lowers
their drop by the square of the length (0.91). The estimate is therefore
0.49% on VDD at full load and 0.61% at 1.25 times, against the 2% limit.
The pitch stays at 82 um, which gives 27 strap pairs across the new core
(29 before). A wider pitch would save TopMetal1 tracks that signal routing
does not need, and the region above the keep-out keeps the margin for the
longer feed.

Spare cells
-----------

From release 1.3 on, a fix to the block must change metal only, so release
1.3 replaces release 1.2 as the layout whose base layers go to the mask
shop. It carries spare cells that such a fix can wire up: small groups of
the design's common gates, two of its reset scan flops and tie cells, spread
in a regular grid over the standard-cell area. The RTL, the synthesised
netlist and the outline stay those of release 1.2. Every spare instance is
named ``spare_c<column>_r<row>_<kind>_<index>``, after its place in the
grid.

Group
~~~~~

One group holds the gates that a small logic fix needs most often, in the
sizes that the netlist uses most:

==============  ===================  =====  ========================================
kind            cell                 count  connections
==============  ===================  =====  ========================================
inverter        sg13g2_inv_1         2      input low, output open
buffer          sg13g2_buf_2         1      input low, output open
nand2           sg13g2_nand2_1       2      inputs low, output open
nor2            sg13g2_nor2_1        2      inputs low, output open
and2            sg13g2_and2_1        1      inputs low, output open
or2             sg13g2_or2_1         1      inputs low, output open
mux2            sg13g2_mux2_1        1      inputs and select low, output open
xnor2           sg13g2_xnor2_1       1      inputs low, output open
reset flop      sg13g2_sdfrbpq_1     2      D, SCD and SCE low, CLK on a clock tree
                                            leaf, RESET_B on that clock's reset,
                                            Q open
tie low         sg13g2_tielo         4      at most 8 inputs each
tie high        sg13g2_tiehi         1      output open, for a fix that needs a one
==============  ===================  =====  ========================================

The 13 logic cells have 26 inputs to hold low. The design's fanout limit is
8, so four low ties serve them. The group's 18 cells take
263.1 um\ :sup:`2` and stand in two rows of 35.0 um. The flop is the scan
twin that every functional flop becomes at the scan swap, with its scan
enable and scan input tied low, so the spares stay outside the scan chains
while a fix can still stitch a new flop into a chain in metal only. A fix
needs more flops than the 1 in 12 of a group of single gates, since 12% of
the design's cells are flops, so each group has two. Complex gates take two
or three spares each: a21oi is an and2 and a nor2, o21ai an or2 and a nand2,
a22oi two nand2 and an and2, and an xor is the xnor with an inverter.

Count and spread
~~~~~~~~~~~~~~~~

Release 1.2 placed 57,026 logic cells (run 17). One percent of that is 570
cells, or 44 groups of 13. The spare stage lays a grid over the core whose
places are near square (within 1.25:1), drops every place whose group box,
with 5 um and one row around it, is not on free rows (the rows are already
cut at the macro halos) or touches the keep-out, and takes the grid with
the fewest places that still holds 44 groups. On release 1.2's outline
that grid is 11 x 7 places at a pitch of 207.1 x 202.0 um, of which 46 are
free:

========================================  =====================================
item                                      value
========================================  =====================================
groups                                    46 (598 logic cells, 1.05% of 57,026)
instances with the ties                   828
area                                      12,102 um\ :sup:`2`
starting utilisation                      51.88% without, 52.30% with the spares
farthest standard cell from each kind     300 um at most, Manhattan
========================================  =====================================

Inside the grid every standard cell lies within half a pitch in x and y of
a group, 104 + 101 = 205 um. Where a place falls in a halo, the nearest
group can be the next one in y, up to 104 + 202 = 306 um from the group's
centre where no cell is kept out by the halo. The floorplan check holds the
farthest placed standard cell from each kind to 300 um, measured on the
placed layout. The rows between the keep-out and the lower delay pair lie in that
pair's halo and are cut, so no cell stands there. Each group holds every
kind, so the distance is about the same for every kind.

Eight groups stand in the gain channel, on the lines at 920 and 1,122 um
(columns 7 to 10), so a fix of 20 gates there takes the two nearest of
them. The slot channel holds three, on the line at 1,122 um (columns 0 to
2). A wire of 300 um adds about 1 ns at the slow corner when a spare gate
of drive 1 drives it (design review, finding C3), so a fix that reaches a
far group drives the long wire from the group's buf_2 and is timed by its
own sign-off.

Clocks and resets
~~~~~~~~~~~~~~~~~

Each spare flop is a clock tree leaf from the start. Before the tree is
built, the spare stage connects the group's first flop to the clock that
most registers within 100 um use, and the second to the other clock where
any of its registers is within 100 um, else to the same clock. The tree
builder then balances them with the other sinks, so a fix that uses a flop
needs no clock wiring and loads no leaf that is already full. Leaf clusters
stay at 7 sinks, one below the fanout limit. On release 1.2's placement 87
flops are on clk_core and 5 on clk_cfg, in four groups of the north
centre.

Each spare flop's RESET_B joins the reset of its clock, on the net of the
nearest register of that clock whose reset comes from the same root (the
reset synchroniser's output, through buffers and inverter pairs). Repair
then keeps those nets within the fanout limit, so a fix flop is reset like
its neighbours without a new load on a full reset net.

A fix that needs a flop on the other clock moves the flop's clock pin to a
leaf net of that tree within 100 um, which has room for one more sink, and
its reset pin to that clock's reset. The fix's sign-off then times the
moved leaf for hold.

Protection
~~~~~~~~~~

* Every spare gate, tie cell and tie net is marked dont-touch, so that
  repair, resizing and buffering leave them alone.
* The spare flops are marked only once the clock tree stands, since the
  tree builder must connect their clocks. Before then they have no data
  path (D is constant, Q is open), so repair has nothing to change on them.
* After detailed placement the spares are fixed in place, so that the
  clock tree stage, the ECO and the filler insertion do not move them.
* A metal-only fix removes the dont-touch mark from exactly the spares and
  tie nets that it rewires, since the database refuses to disconnect a
  pin of a marked cell or net, and leaves the others marked.

Sign-off and the spares
~~~~~~~~~~~~~~~~~~~~~~~

* Equivalence compares the final netlist with the synthesised one. The
  spares drive no output, register or macro, so they add no compare point.
* Structure sees constant inputs and open outputs. A spare output is not a
  port, so no constant output is reported.
* Timing sees the flops as clock sinks without data paths. Their clock and
  reset pins count in the slew, fanout and skew checks.
* Gate-level simulation runs the spares with their inputs constant. The
  flops are reset with their neighbours, so the four-state check sees them
  at zero after reset.
* LVS sees them as ordinary cells in both the layout and the netlist.
* Power counts their leakage and the flops' clock pins.
* Scan sees none of them: the chains are stitched before the spares are
  placed, and their scan enables are tied low.

Size
----

``SLOT_COUNT`` sets the number of window slots (4 to 8), each with its own
table macro. Fewer slots clip dense peak clusters less, and never lower the
throughput.

The first estimate of the block, made before any synthesis, was about 31,000
cells and 12 macros. Trial synthesis corrected it. With the planned six slots
the whole design gave 65,390 cells (8,127 registers) and 938,600 um\ :sup:`2`
of standard cells at the slow corner. One slot costs about 1,600 cells, so
the smallest slot count gives the smallest block, and ``SLOT_COUNT`` is 4.
The planned size is therefore about 62,000 cells and 10 macros (61,821 cells
at four slots). The cells sit in the arithmetic, and none can be left out
without cutting a function:

==================  ======  =====  ============
unit (copies)       cells   flops  um\ :sup:`2`
==================  ======  =====  ============
cfr_split (1)       11,015  669    131,379
cfr_monitor (2)     10,120  662    122,790
cfr_hbi (2)         8,986   1,436  141,128
cfr_gain (2)        6,842   775    95,736
cfr_mag (2)         5,497   954    92,157
cfr_slot (each)     ~1,600  121    ~18,800
cfr_peak (1)        4,332   691    68,476
==================  ======  =====  ============

The unit figures are from the six-slot synthesis. The split controller needs
the H and cross-product multipliers and the dead-band compare of its loop,
and each monitor has four squarers and two 40-bit accumulators. With four
slots the workload case drops about half of its peaks (106 accepted, 110
dropped), against 149 and 67 with six.

Area recovery (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 keeps its outline (2,412.96 x 1,508.22 um), keep-out, pin edges
and supply taps, and release 1.1 recovers standard-cell area inside them. The
function does not change. Every port shows the same values in the same
cycles as in release 1.0 for any input and any register access, so the
input-to-output latency stays as it is, L_side, L_gain and L_loop keep
their values, the split loop keeps its 12 cycles and the energy accumulators
stay one-cycle loops. The testbench and its vectors are those of release
1.0. The aim is at least 10% less standard-cell area in the synthesised
netlist than release 1.0's 894,458 um\ :sup:`2` at the slow corner (at most
805,000 um\ :sup:`2`), measured by ``make synth`` with the same settings.

Release 1.0's netlist, synthesised with every unit kept as a module
(``make synth-units``), puts 76% of the standard-cell area into six units.
The layout then adds 10,477 cells to the 61,701 standard cells of the flat
netlist, 5,575 of them repair buffers and gates and 1,200 hold buffers (the
run record "Area of release 1.0 by unit and by layout step" lists the other
units and the layout's cells):

==================  ======  =====  ============
unit (copies)       cells   flops  um\ :sup:`2`
==================  ======  =====  ============
cfr_hbi (2)         9,063   1,436  141,772
cfr_split (1)       11,376  688    135,229
cfr_monitor (2)     10,193  666    123,776
cfr_gain (2)        8,174   838    111,072
cfr_mag (2)         5,818   962    95,306
cfr_peak (1)        4,417   706    69,760
==================  ======  =====  ============

A flip-flop is 49 um\ :sup:`2` (sg13g2_dfrbpq_1, 63.5 after the scan swap),
so a register bit costs as much as five or six gates, and the pipeline
registers are half of the area of the interpolators, the magnitude units and
the peak detector. The candidates below were judged from these figures
before any RTL changed, and each was then tried in its unit and measured by
``make synth-units``. The last column gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - candidate
     - estimated saving (um\ :sup:`2`)
     - change, latency and split loop
     - measured, and the decision
   * - split controller arithmetic
     - 35,000
     - Four 16x8 multipliers for H and four 38x9 multipliers for the cross
       products work in every cycle, though they have one result a block.
       The block's sums are valid only in the block-end cycle, so the
       normalised mantissas of both bands are taken there, and LIMIT1 is
       held from the same cycle as LIMIT0. One 37x16 multiply-subtract then
       forms H0, H1, X0 = H0 S'1 and X1 = H1 S'0 in four consecutive
       cycles, and the dead-band compare registers its step 6 cycles after
       the block end, as before (split loop table below). Block ends are at
       least 16 cycles apart, and the multiplier is busy for four.
     - 60,019 um\ :sup:`2` against 135,229 (-75,210). Taken.
   * - squarers of the monitors
     - 15,000
     - Each energy was a product of each component with its own low and
       high byte, a full 16x16 array for a square. A plain square of the
       signed component, I and Q squared and summed in one stage, registered
       at the 24 bits that the truncation keeps, came out smaller than a
       folded squarer on the magnitude (a magnitude of -32768 needs 16 bits).
       The two register stages after it keep the block end in its cycle.
     - 79,703 um\ :sup:`2` against 123,776 (-44,073). Taken.
   * - gain stage sample alignment
     - 12,000
     - Each gain unit delayed I and Q by six register stages to meet the gain
       pipeline. The delay line now reads every sample four cycles later (its
       read distance is ``DELAY_OFFSET + 4 - 4 + h``, at most 300 words), so
       the sample reaches the gain multipliers straight from the line's
       output register, and two stages remain for the unity-gain bypass and
       the monitors' reference. h reaches the read address four cycles
       late, so that a change of h moves the output in the same cycle as
       before. Each gain multiplier multiplies and rounds in its first stage.
     - cfr_gain 85,159 against 111,072, cfr_delay 12,052 against 8,926
       (-22,787 together). Taken.
   * - magnitude, two CORDIC iterations a stage
     - 20,000
     - Twelve one-iteration stages of two 19-bit registers become six. The
       magnitude leaves 8 cycles earlier.
     - -24,698, but the block's input-to-output latency falls by 8 cycles,
       so every register write and reset lands on another sample than in
       release 1.0. Padding the magnitude back to 16 cycles keeps about
       12,000. Not taken, since the three changes above meet the aim.
   * - interpolators, fewer pipeline registers
     - 20,000
     - The pre-add, the constant multipliers and the sum of the even phase
       are registered three times. I and Q share the datapath in alternate
       cycles, so a one-stage datapath has one cycle.
     - -27,376 with one stage and tap lines that swap I and Q every cycle,
       which makes the 384 tap flip-flops of each band toggle twice as often
       and moves the stream one cycle. Not taken.
   * - PEAK_LATENCY padding
     - 3,000
     - Ten 17-bit stages carry every sample's capped excess, although a local
       maximum comes at most every second cycle. A queue of five entries
       would hold the same values.
     - Not tried. The queue's pointers and read multiplexer take back more
       than half of the saving.
   * - inferred clock gating
     - 15,000 to 20,000
     - 1,863 registers load under an enable through a multiplexer. Clock
       gates in their place remove the multiplexers.
     - Not tried. It adds clock gates to the tree and test enables to scan.
   * - ECO hold margin
     - layout only, about 470 cells
     - The ECO repairs hold to 0.1 ns on sign-off's own parasitics, and
       added 473 hold buffers to a layout whose hold passed at +0.057 ns.
       The flow's hold came within 12 ps of sign-off's, so 0.05 ns keeps
       room.
     - Taken. The layout run of release 1.1 gives the count.
   * - pre-ECO repair aim of 0.12 ns
     - layout only
     - The loose global-route estimate (run record "Flow timing against
       sign-off") makes the setup repairs before the ECO aim 0.12 ns above
       the clock. The recovered netlist has new critical paths (the split's
       one-cycle multiply, the monitors' one-stage squares, the gain's
       multiply and round), so the aim stays, and the correlation is
       measured again on the first layout of release 1.1.
     - Kept.

The three changes taken give a flat netlist of 747,794 um\ :sup:`2` of
standard cells (50,211 cells), 16.4% below release 1.0, with the clock met
by synthesis's estimate (0.23 ns to spare against 0.28). The outline that
this netlist alone would need at 52% starting utilisation is printed by
the floorplan stage and recorded with the layout run, for a later
derivative; release 1.1 keeps release 1.0's.

Power (release 1.5)
~~~~~~~~~~~~~~~~~~~

Release 1.5 goes to a new mask set with release 1.4's function unchanged at
every port, cycle for cycle, and every other target as in release 1.4. It
must draw at least 10% less power than release 1.4 at the typical corner,
with the power runs, their steady windows and the functional mode as
release 1.4 has them:

=================================================  ======================  ==============
figure                                             release 1.4             release 1.5
=================================================  ======================  ==============
power at full load (``+test=full_load``)           116.95 mW (run 26)      at most 105.2 mW
power on the workload run (``+test=workload``)     110.6 mW (run 21)       at most 99.5 mW
standard-cell area as placed                       926,318 um\ :sup:`2`    at most 926,318 um\ :sup:`2`
=================================================  ======================  ==============

The outline, keep-out, pin edges, supply taps, macro places, spare grid and
the 8 chains stay as they are. The full-load figure is a goal of the
sign-off configuration.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Run 28 laid out the folded RTL of release 1.4 (commit ``b766f97``) with
release 1.4's scripts and measured both runs on it. It reads 117.15 mW at
full load and 110.76 mW on the workload, a little above release 1.4's own
layout:

==============================  =========  ========
group (mW)                      full load  workload
==============================  =========  ========
flip-flops                      50.91      48.08
clock tree                      12.52      12.35
macros                          32.41      30.47
combinational                   21.31      19.86
total                           117.15     110.76
==============================  =========  ========

The flip-flops take 43%. Apart from the slots' datapath, every flop is
clocked in every cycle, whether it loads or not. A clk_core scan flop whose
output never changes still draws 5.45 uW from its clock pin (2.66 uW on
clk_cfg), and the leaf buffer that drives it another 1.23 uW, against 7.44
uW for the average clk_core flop. So a register that loads in few cycles
costs nearly as much as one that loads in every cycle. Power by unit and the
registers of each unit counted by how often they load are in the run record
"Power of release 1.4's function" with the clock tree by clock and each
macro's accesses.

The macros already see their enables only in the cycles that use them. The
skew lines write and read once a tick, the alignment delay lines write and
read every cycle once they are filled (every output sample reads a word),
and a slot's table is read only while the slot walks its window. Their 32.4
mW therefore stays, and the saving must come from the logic's 84.7 mW.

Measures
^^^^^^^^

Each measure clocks a register group through the clock gate wrapper
(``cfr_clock_gate``, the kit's latch-based gate with a test enable), whose
enable is the group's own load condition. The ``if`` in front of the
registers goes away, and with it the multiplexer that synthesis builds for
it. The gates are written in the RTL, one per group and enable; no
synthesis option infers any. Every gate takes ``scan_en`` on its test
enable, as the slots' gates do, so that every gated flop shifts in scan
shift while capture goes through the functional enable.

The estimate below takes each group's load fraction d from the duty of its
enable in run 28's activity. What falls with the cycles in which a register
does not load depends on how it loaded before. A register that held its
value through a multiplexer (kind *held*) changed its data only when it
loaded, before and after, so only its clock pin power falls, taken as the
mean power of the registers of its clock that never change in run 28 (5.45
uW on clk_core, 2.66 uW on clk_cfg), or the group's own power where that is
lower. A register that loaded in every cycle (*loaded*) loses all its power
in those cycles, and where the gated registers alone feed some logic
(*logic*), that logic is counted as switching only when they load. A
logic cell counts only if every path from it ends at the measure's
registers and every input comes from them or from registers that change in
under 1% of the cycles. Each register's leaf buffer share (1.23 uW) falls
too. Other combinational power is taken as unchanged, and each gate costs
5.24 uW, the mean of the slots' four gates in the same run, which are open
in every cycle at full load. Shares and gate costs are halved on clk_cfg.

.. include:: power_plan.inc

The plan thus estimates 13.6 mW (11.6%) at full load and 15.0 mW (13.5%) on
the workload, which would give 103.6 mW and 95.8 mW against the limits of
105.2 and 99.5. The margin at full load is 1.6 mW, so the estimate is
checked on the first layout and again by a whole power run before the
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 22 20

   * - measure
     - enable, and why the ports cannot tell
     - area
     - timing
     - test
   * - divider pipeline (``cfr_peak``)
     - Each stage of the product, the divisor sum, the eight divider stages
       and the ten excess delay stages loads only with the valid bit that
       enters it; the product stage with the local-peak flag. The valid bits
       stay on the free clock, so abort clears them in any cycle. A stage's
       contents are read only behind its valid bit, and the excess reaches a
       slot only with a start, which needs the last valid bit. The
       multiplier operands are not held, since the magnitude registers load
       in every cycle.
     - 20 gates (these registers loaded in every cycle and had no
       multiplexer)
     - The product stage's enable is the local-peak compare, about 2 ns of
       logic from the envelope registers. The other enables come straight
       from flops.
     - 12 testbench runs, ``workload`` and ``full_load`` with many local
       peaks, ``directed`` with isolated and capped ones; port comparison;
       sequential unit comparison with the folded copy
   * - tap lines, even sample (``cfr_hbi``)
     - The tap lines shift only with ``skew_valid``, once a tick, and the
       even I sample waits in a register loaded only in phase 3. Both
       loaded the same values before, and held otherwise.
     - 4 gates, 800 multiplexers fewer
     - Enables from flops
     - every testbench run; unit comparison
   * - line pointer, zero-skew path, skew output, fill count
       (``cfr_skew``)
     - The pointer and the zero-skew stages load at ticks, the output
       register three cycles after one, and the fill count at ticks until
       it reaches 255, or with a restart or func_off. Each loaded the same
       value or held before. The pointer and the stages are cleared
       asynchronously by rst_core_n, so a core reset clears them with the
       gate closed.
     - 6 gates, 224 multiplexers fewer
     - Enables from flops, the fill count's through an 8-bit compare
     - ``skew``, ``skew_zero``, ``changes`` (skew change after a core
       reset), ``reset_core``, ``bist`` (restart); unit comparison
   * - fill count, window stages (``cfr_delay``)
     - The fill count loads with each write of the line until it reaches
       511, or with a restart or func_off. The four stages of h load only
       while some stage differs from the one before it or from HALF_WINDOW;
       when all are equal a load changes nothing.
     - 4 gates and four 8-bit compares more, 18 multiplexers fewer
     - The window enable is four 8-bit compares from flops
     - ``directed`` and ``split`` change h while idle; unit comparison
   * - excess alignment (``cfr_slot``)
     - The three stages that carry a window's excess to the multiplier load
       at the start and two and three cycles after it, as their
       multiplexers did. Each gate sits on the core clock, since a start
       always opens the slot's datapath gate as well.
     - 12 gates, 192 multiplexers fewer
     - Enables from flops, the first stage's from the peak detector's slot
       allocation, which reads every slot's busy flag
     - ``full_load``, ``workload``, ``directed``, ``r3_two_peaks``; unit
       comparison
   * - mantissas, shared multiplier (``cfr_split``)
     - The mantissas load only at block_done. The multiplier's registers and
       the error registers run from block_done to phase 4: they are read
       from block_done to phase 5, and the error registers are zero from
       phase 3 on, so a stopped clock keeps what a running one would load.
       The headroom register no longer feeds the multiplier a new value in
       every cycle, so the 37x16 multiplier stops between blocks.
     - 2 gates, 32 multiplexers fewer
     - Enables from flops
     - ``split``, ``split_hold``, ``full_load`` (block ends); sequential
       unit comparison
   * - latched energies, counters (``cfr_regs``)
     - The energies load at block_done, each counter with its registered
       event (and for the saturating ones, while below full scale). They
       held before. All are cleared asynchronously by rst_core_n.
     - 8 gates, 320 multiplexers fewer
     - Enables from flops; the saturating counters' through a 16-bit compare
     - ``regs`` reads every counter and energy; ``full_load``, ``workload``
   * - configuration registers (``cfr_regs``, clk_cfg)
     - Each register loads on an accepted write to its own address (one that
       completes with OKAY, so a refused write loads nothing) or under the
       register reset (``cfg_in_reset``), which clears it synchronously.
       The value loaded is the write merged byte by byte with the register's
       old value by the strobes, as before, so a write with a byte's strobe
       low keeps that byte.
     - 8 gates, 91 multiplexers fewer
     - The enable is the write address compare and the write state, from
       clk_cfg flops, with a whole register cycle
     - ``regs`` (strobes, refused writes), ``reset_cfg`` (register reset in
       mid-traffic), ``changes``

The smallest group that pays for its gate follows from the same figures.
A gated clk_core register that held through a multiplexer saves
(c + 1.23)(1 - d) uW at a load fraction d, where c is its clock pin power,
and a gate costs 5.24 uW. With c = 5.45 uW, the mean of the registers that
never change, one register pays where d is below 0.2, two where d is below
0.6 and four up to 0.8. The quietest groups draw less per register (4.4 to
5.0 uW in the mantissas, energies and block count), which gives 0.1, 0.55
and 0.77. In area a gate is 30.8 um\ :sup:`2` and a multiplexer 18.1, so
from two registers on the gate also pays in area. The smallest groups
above are the two-bit CTRL register on clk_cfg and the 8-bit registers, at
d near zero.

Weighed and not taken:

* The BIST controller (56 flops, 0.3 mW) and the registers of the SRAM
  wrappers that only BIST reads (the BIST address and data at every macro,
  and the port A read-back of the two-port macros, about 230 flops and 1.2
  mW). Their comparison with the folded copies would need a model of the
  macros' BIST pins, and the BIST start path would run through a gate.
* The skew input register: a sample is accepted in either cycle of a tick
  pair and the tick clears the register, so its enable would be open in
  most cycles.
* The 92 spare flops (0.5 mW): a metal-only fix needs them on a running
  clock.
* The magnitude, interpolator arithmetic, gain and monitors: they work on
  every sample.
* The peak detector's magnitude registers: THRESHOLD can change in any
  register cycle, so whether a sample can become a peak is known only in
  the cycle that reads them.

Result
^^^^^^

The recorded sign-off of release 1.5 (run 31) reads 103.51 mW at full load
and 95.99 mW on the workload run, 13.6 and 14.8 mW below run 28 against the
plan's estimate of 13.6 and 15.0 mW, with 909,493 um\ :sup:`2` of standard
cells as placed. Its before-and-after table against release 1.4 and the
power of each unit are in the run record "Release 1.5 against release 1.4".
