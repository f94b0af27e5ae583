Split loop hunting on the weak-band case
========================================

Review finding R2 asks that a band at -10 dB with equal limits and equal
relative EVM keeps the split within one step of 1:1 over 100 blocks. The
model as first specified did not: on the r2_weak_band case (N = 16, h = 16)
k wandered to +/-2, and a sweep over seeds, N = 16 and 64 and h = 4 to 64
reached 3 to 5.

We found two causes. New weights reach the gain 18 samples after a block's
last sample, so with N = 16 the next block is still gained with the old
weights, and its decision repeats the step. At k = 0 the two headrooms tie
by construction, and the per-sample truncation of ``pe`` and ``ps`` (8 LSB)
decides the sign, biased against the weaker band.

The specification now has two rules. A block steps only if all of its
samples were gained with the weights in force at its end, and it steps only
when ``64 |X0 - X1| > |X0| + |X1|``. Neither adds a multiplier or a cycle to
the loop. The old absolute-margin rule, with both rules added, still runs to
k = 12 on the same case, so the R2 test still catches the original fault.

======================================  ==========  ==========  ================
maximum \|k\| over 100 blocks            old rule    hold only   hold + dead band
======================================  ==========  ==========  ================
r2_weak_band                            2           1           1
sweep, worst of 10 seeds, N = 16        3 to 5      2 to 3      1
sweep, worst of 10 seeds, N = 64        2 to 3      2           1
900 runs (3 thresholds), at \|k\| >= 2   811         381         1
======================================  ==========  ==========  ================

The one run left at 2 is T = 20000, N = 16, h = 64. The cost is a slower
split: at N = 16 a step now takes three blocks, and the headrooms are
balanced only to within about 3% of their mean. The model test of the R2
property now passes, and the testbench's split run checks the RTL against
the model's k after every block.
