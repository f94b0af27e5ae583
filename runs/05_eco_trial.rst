ECO trial on the first routed layout
====================================

The ECO stage (``make eco``) ran on the finished database of the first
sign-off run (record 04), timed with that run's own SPEF files
(``ECO_PARASITICS=build/signoff/cfr/parasitics``). It buffered the two
slot-table output nets, repaired setup and hold in the five modes at both
corners, and re-routed only the touched nets:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   ECO: 336 cells new, resized or moved, 648 nets to route again

By the flow's own extraction afterwards the worst setup slack is +0.186 ns
(slow corner, func, bist and tap) and the worst hold slack +0.111 ns (fast
corner). A sign-off run of ``slack``, ``electrical``, ``clocks`` and ``routing`` on
the ECO's DEF, with a scratch copy of the configuration, found nothing
failing but the two pending rows, which it asks to remove since their items
now pass:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  clocks       55 of 55 items passed
   fail pending/capacitance/*: nothing fails under the pending row cfr:electrical:capacitance/*: remove the row
   fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row cfr:slack:setup/*/slow_1p08V_125C: remove the row

=====================  ===============  ===============
item                   before (run 04)  after the ECO
=====================  ===============  ===============
setup, slow, func      -0.036 ns        met
capacitance misses     2 pins           0
router markers         0                0
=====================  ===============  ===============

The clock checks also pass on it, although a trial ECO on an earlier layout
had pushed the clock slew at the typical corner to 155 ps against 150. Not
done yet: ``make signoff`` does not take the ECO's views, and the other
checks were not run on them. That waits for the next run, which also carries
the RTL change for the crossing, so the pending rows stay until then.
