First synthesis and the slot count
==================================

The first synthesis of the whole design ran with the planned six slots, at
the slow corner (1.08 V, 125 C) under the functional constraints, with every
RTL register kept under its own name.

.. code-block:: text

   [FLOW-040] 65390 cells, 8127 of them registers, area 1653855.0;
   the clock of 8.14 ns is met with 0.30 ns to spare, by an estimate of the layout

That is 938,600 um\ :sup:`2` of standard cells besides the 715,222
um\ :sup:`2` of the twelve macros, about twice the 31,000 cells and
630,000 um\ :sup:`2` of the plan. The cells are spread over the arithmetic
rather than one unit:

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

The split controller needs the H and cross-product multipliers and the
dead-band compare of its loop, and each monitor has four squarers and two
40-bit accumulators, so nothing can be left out without cutting a function.
Each slot costs about 1,600 cells and one table macro. With 4 to 8 slots
allowed, four slots come nearest the planned cell count, so ``SLOT_COUNT`` is
4 and the block has ten macros.

======================  ======  =====  ==============  ==============
SLOT_COUNT              cells   flops  cells um\ :sup:`2`  macros um\ :sup:`2`
======================  ======  =====  ==============  ==============
6 (first synthesis)     65,390  8,127  938,600         715,222
4 (commit 9d7d431)      61,821  7,779  893,100         658,968
======================  ======  =====  ==============  ==============

With four slots the workload case accepts 106 peaks and drops 110, against
149 and 67 with six. Throughput is unchanged (1,000 samples per 1,000
cycles in both). The cell count stays about twice the plan, and the README
lists it as open. (The plan was later corrected to this size: see Size in the specification.)
