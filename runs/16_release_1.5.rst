Release 1.5: power recovery
===========================

Release 1.5 keeps release 1.4's function and lowers its power by clock
gates written into the RTL (the plan is in the specification, Power).
This record keeps the runs that decided it.

Power of release 1.4's function (run 28)
----------------------------------------

Release 1.4's RTL, model and testbench patches were folded into the
source at commit ``1a01874`` (``b766f97`` with the make rules), and run 28
laid that RTL out with release 1.4's scripts (``make eco-gds THREADS=8``,
17 minutes from synthesis to GDS). Synthesis gave 50,200 cells, 6,935 of
them registers. The pre-ECO timing run read setup +0.738 ns and hold
+0.060 ns. Both power runs then ran on the ECO's layout, each as
``signoff run signoff/cfr.toml --only power`` with its own output folder
(``make power-runs``):

====================  =========  ========
figure                full load  workload
====================  =========  ========
power_mw              117.15     110.76
sequential            50.91      48.08
clock tree            12.52      12.35
macros                32.41      30.47
combinational         21.31      19.86
====================  =========  ========

This is 0.2 mW above release 1.4's own layout (116.95 mW, run 26), from a
new placement and tree of almost the same netlist. The tables below are
written by ``make power-report`` from these two runs. Combinational cells
are given to the unit of the registers or macros that they drive. The load
fraction of a register is the fraction of cycles in which its output
changes, a lower bound of the cycles in which it loads.

.. include:: 16_power_run28.inc

Three things stand out. Every macro is enabled exactly in the cycles whose
data the function uses, so the macros' 32.4 mW cannot be cut by enables.
1,959 registers change in under 1% of the cycles and still draw 9.5 mW,
mostly clock pin power. And the registers that load every second cycle
(the interpolators' tap lines, the skew line's pointer and stages) or only
for a local peak (the divider) load the same value or a value that nobody
reads in the other cycles.
