Test protocol
=============

The block is tested through three structures. Full scan covers the logic of
clk_core and clk_cfg on 8 chains, March C- memory BIST covers the 10 SRAM
macros, and an IEEE 1149.1 TAP on tck sets the scan mode, starts the BIST
and reads its result. The tester reaches all of them through the TAP, scan,
clock and reset pins on the north edge. This page describes the hand-off
layout, which is the ECO's (netlist ``eco.v``, GDS ``eco.gds``).

TAP
---

The TAP has a 4-bit instruction register and no boundary-scan register, since
the block's ports are not chip pins. tms and tdi are sampled on the rising
edge of tck, and tdo changes on the falling edge. tdo is driven low outside
Shift-IR and Shift-DR instead of being released, so the chip's TAP multiplexer
must select it. Every register shifts LSB first, from tdi towards tdo, and the
codes below are written MSB first.

============  ====  =============  ====  =====================  =============================================
instruction   code  data register  bits  Capture-DR loads       effect
============  ====  =============  ====  =====================  =============================================
IDCODE        0001  IDCODE         32    0x1CF0_0001            selected in Test-Logic-Reset
SCAN_MODE     0010  bypass         1     0                      test_mode set from Update-IR
BIST_START    0011  bypass         1     0                      a run is requested while in Run-Test/Idle
BIST_STATUS   0100  BIST status    20    the status (below)
BYPASS        1111  bypass         1     0
============  ====  =============  ====  =====================  =============================================

Every other code, 0000 included, acts as BYPASS. The instruction register
captures 0001 in Capture-IR and takes a new instruction on the falling edge
of tck in Update-IR. None of the data registers has an update stage, so
Update-DR changes nothing. test_mode is set by the Update-IR of SCAN_MODE and
cleared by the Update-IR of any other instruction or by Test-Logic-Reset.

The IDCODE is the ``IDCODE`` parameter of ``cfr_top``. The hand-off netlist
was synthesised with its default, 0x1CF0_0001, so a different value needs a
new synthesis.

trst_n clears the TAP at once, but its release passes a two-flop
synchroniser on tck. The TAP therefore stays in Test-Logic-Reset for two
rising edges of tck after trst_n rises, and tms must be held high for at
least those two cycles.

Daisy chain
~~~~~~~~~~~

In the chip's chain the block adds 4 bits to the instruction path and 1, 20
or 32 bits to the data path, as the table gives. An IR scan reads 0001 from
it (the 1 first), and a DR scan straight after Test-Logic-Reset reads the
IDCODE, which lets the chip's tester find the block in the chain. Every TAP
of the chain shares tms, so this one passes through every state that the
others do. Three rules follow from that:

* While a scan test runs, the chain must never pass through Test-Logic-Reset
  or load another instruction into this TAP. An IR scan meant for another
  TAP shifts SCAN_MODE into this one again, which leaves test_mode set.
* Each entry into Run-Test/Idle with BIST_START current is a new request.
  A second entry during a run is refused, and one after the run starts it
  again and clears the result, so BIST_STATUS or BYPASS must be loaded before
  the chain returns to Run-Test/Idle for another TAP.
* trst_n must stay high through scan and BIST tests.

Scan test
---------

Every flop on clk_core and clk_cfg is a scan flop (sg13g2_sdfrbpq) on one of
the 8 chains, which are stitched by placement. Where a chain passes from one
clock to the other, a lockup latch (sg13g2_dllrq_1) holds the last bit of
the launching clock while that clock is high. In both scan modes the tester
drives clk_core and clk_cfg from one 25 MHz clock (40 ns) with aligned
rising edges. The test modes are timed at 40 ns only, so the patterns are
stuck-at patterns with one capture pulse at that rate.

Entering test mode
~~~~~~~~~~~~~~~~~~

test_mode moves the reset of every core flop from its synchroniser to the
reset pin, and timing takes it as static. The core clocks must therefore
stand still while it changes. To enter the test mode:

1. Stop clk_core and clk_cfg low, and run tck at 25 MHz or slower.
2. Reset the TAP (trst_n low, then high with tms high for two tck cycles)
   and go to Run-Test/Idle.
3. Load SCAN_MODE. test_mode rises on the falling edge of tck in Update-IR.
4. Park the TAP in Run-Test/Idle with tms low. tck may then stop.
5. Hold rst_core_n and rst_cfg_n high from here on. In test mode the reset
   pins act on the flops directly, so a low pin clears them.

We need the bypass because the reset synchronisers' own flops are on the
chains, and a 0 shifted through them would otherwise reset the core in
mid-shift.

Shift and capture
~~~~~~~~~~~~~~~~~

A pattern is loaded with scan_en high, captured with one clock pulse and
scan_en low, and unloaded while the next one is loaded.

==========================  ====================================  ==========================
pin                         shift                                 capture
==========================  ====================================  ==========================
TAP                         SCAN_MODE, parked in Run-Test/Idle    the same
scan_en                     1                                     0
clk_core, clk_cfg           one 25 MHz clock to both              one pulse on both
rst_core_n, rst_cfg_n       high                                  high
trst_n                      high                                  high
scan_in[7:0]                the next bit of each chain            any
scan_out[7:0]               read before each rising edge          the last cell of the chain
band and AXI4-Lite inputs   any                                   from the pattern
==========================  ====================================  ==========================

scan_out is gated by test_mode, so it shows the last cell of its chain in
shift and capture alike and is 0 outside test mode. The scan ports have 20 ns of the 40 ns
cycle. scan_in may change from a rising edge of the clocks to 20 ns after
it. scan_en may change in the same window between shift and capture, and
the scan modes time it so, with setup and hold at every scan flop's scan
enable and every clock gate's test enable against clk_core and clk_cfg.
scan_out is valid from 20 ns after a rising edge until the next one. These
times are counted from the clocks' mean arrival at the flops,
which at the slow corner of run 36 trails the pins by 1.484 ns (clk_core) and
1.515 ns (clk_cfg) on average (``make clock-report``).

Every clock gate takes scan_en on its test enable, so every gated clock
runs through the whole shift. In capture each gate follows its functional
enable as the pattern sets it, so a flop behind a closed gate keeps its
shifted value in the capture cycle. Release 1.4 had the four slot gates
(``u_slot[s].u_clock_gate``); the block now has 67, 59 on clk_core and 8 on
clk_cfg, in front of 2,760 of the scan flops (the specification, Power).
The layout connects each test enable to the scan_en tree by query, and the
floorplan check fails if one is left off it.

The SRAM macros are not scanned. The registers at their pins are on the
chains, so a shift toggles the memory enables, BIST_EN and the write
enables at random, and the memory contents are undefined after a scan
test. The patterns must treat the macro read data that the pin registers
capture as unknown. Before the block is used again, the window table must be
written or a BIST run made, which leaves every table at zero.

Leaving test mode
~~~~~~~~~~~~~~~~~

1. Set scan_en low and stop clk_core and clk_cfg.
2. Assert rst_core_n and rst_cfg_n. With test_mode still set, they clear
   the reset synchronisers and every flop with a reset pin at once.
3. Load another instruction (BYPASS or IDCODE), or reset the TAP. test_mode
   falls on the falling edge of tck.
4. Start the clocks at their functional rates with the resets still
   asserted, so that the flops at the macro pins, which are reset
   synchronously, are cleared too. Then go on with the power-up sequence of
   :doc:`integration`.

Chains
~~~~~~

The table below describes release 1.5. It is written by
``scripts/chain_table.py`` from the layout's chain file
(``python3 scripts/chain_table.py build/pnr/scan_chains.txt``), and its
first line names that file. The full order, cell by cell with the lockup
latch in its place, is a hand-off view that make writes into
``build/handoff/``. The run whose layout both describe is given under
Results. The chains are stitched afresh on release 1.5's placement, so
every position differs from release 1.4's, and ``u_regs.split_hold`` is an
ordinary register of the chains.

.. include:: scan_chains.inc

Flops on no chain
~~~~~~~~~~~~~~~~~

The 55 flops on tck stay off the chains. They hold test_mode and the
instruction that sets it during the test, and tck is not a test clock. In
the final netlist of run 36 they are exactly the flops without a scan input
(sg13g2_dfrbpq_1), and their count agrees with the RTL:

=================================================  =====  ============
group                                              flops  tck edge
=================================================  =====  ============
TAP controller state                               4      rising
instruction shift register                         4      rising
instruction register                               4      falling
test_mode                                          1      falling
BIST request                                       1      rising
data shift register (IDCODE, BIST status, bypass)  32     rising
tdo                                                1      falling
TAP reset synchroniser                             2      rising
BIST done, running and refused synchronisers       6      rising
total                                              55
=================================================  =====  ============

The 92 spare flops (Spare cells, in :doc:`specification`) are scan cells
with their scan enable and scan input tied low, and they are on no chain.
They hold zero after reset and drive nothing until a metal-only fix uses
them, so they add no fault that a pattern could observe. Release 1.5 uses
none of them.

The 67 clock-gate latches and the lockup latch are not scan cells either.
A gate's enable is observed through the flops behind it in capture.
Faults in the tck domain are therefore not covered by the scan patterns, and
the TAP is tested through its own instructions instead: the IR capture,
IDCODE, BYPASS and a BIST run read through BIST_STATUS.

Memory BIST
-----------

The BIST controller (``u_mbist``) runs March C- on all 10 macros in
parallel through their BIST ports, clocked by clk_core at 122.88 MHz:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each element sweeps 512 addresses with one operation a cycle. Writes use
port A, and every read reads both ports of a two-port macro. The 256-word
macros get their memory enable only in the lower half of the sweep (address
bit 8 low), so they share the sweep of the 512-word macros.

Starting a run
~~~~~~~~~~~~~~

The engine must be disabled (CTRL.ENABLE clear) and idle (STATUS.IDLE set),
with clk_core and clk_cfg at their functional rates, scan_en low and
test_mode clear. This is the state after the power-up reset, so no register
access is needed first. Then:

1. Load BIST_START.
2. Go to Run-Test/Idle and stay there for at least one tck cycle. The
   request is high while the TAP is in Run-Test/Idle, and one cycle at
   25 MHz covers the three clk_core cycles of its synchroniser and edge
   register.
3. Load BIST_STATUS, which drops the request, and read it until done is 1.

A run starts on the rising edge of the request. The edge register behind
the request's synchroniser resets to one, so neither a core reset nor a TAP
reset can start a run, even with BIST_START current in Run-Test/Idle.

Run length
~~~~~~~~~~

Counted from the controller's RTL, a run takes the same time whatever the
macros hold:

==============================================================  ===========
step                                                            core cycles
==============================================================  ===========
function ports off, then BIST_EN on                             2
March C- operations (10 x 512)                                  5,120
last reads through the read pipeline                            3
BIST_EN off, then function ports on                             2
total, from the edge that accepts the start to done             5,127
==============================================================  ===========

That is 41.72 us at 122.88 MHz. The 512-word delay macros are busy in all
5,120 operation cycles, with 2,560 writes on port A and 2,560 reads on each
port. The 256-word skew and slot macros are busy in 2,560 of them, with
1,280 writes and 1,280 reads on each port. Over the TAP, the request takes
up to four core cycles to start the run and done takes up to three tck
cycles to come back, so done can be read from about 41.9 us (1,047 tck
cycles at 25 MHz) after the TAP entered Run-Test/Idle.

Reading the result
~~~~~~~~~~~~~~~~~~

BIST_STATUS shifts out bit 0 first:

========  ==============  ===========================================  ========================================
bit       name            over the TAP                                 meaning
========  ==============  ===========================================  ========================================
0         done            synchronised into tck                        the last run has finished
1         fail            read as 0 until done is seen                 at least one macro failed
2         refused         synchronised into tck                        the last request was refused
3         running         synchronised into tck                        a run is in progress
4 to 13   macro fail      read as 0 until done is seen                 one bit per macro (below)
14 to 19                  always 0                                     slots that SLOT_COUNT 4 leaves out
========  ==============  ===========================================  ========================================

done, fail, refused and the macro bits are cleared when a start is accepted
and by rst_core_n, and hold otherwise, so they can be read any number of
times. Fail bits read with done at 0 say nothing about the macros. The same
20 bits can be read over AXI4-Lite at BIST_STATUS (0x084), where the fail
bits are not held back.

===  ==============================  ===============================  ================================================
bit  macro instance                  macro                            placed at (lower-left corner in um, orientation)
===  ==============================  ===============================  ================================================
4    ``u_skew[0].u_ram.u_macro``     RM_IHPSG13_2P_256x32_c2_bm_bist  10.08, 11.34, FS (south edge, west end)
5    ``u_skew[1].u_ram.u_macro``     RM_IHPSG13_2P_256x32_c2_bm_bist  753.12, 11.34, FS (south edge)
6    ``u_delay[0].u_ram_i.u_macro``  RM_IHPSG13_2P_512x16_c2_bm_bist  1,441.92, 1,202.04, N (north edge, east)
7    ``u_delay[0].u_ram_q.u_macro``  RM_IHPSG13_2P_512x16_c2_bm_bist  1,885.44, 1,202.04, N (north-east corner)
8    ``u_delay[1].u_ram_i.u_macro``  RM_IHPSG13_2P_512x16_c2_bm_bist  1,441.92, 480.06, FS (above the keep-out)
9    ``u_delay[1].u_ram_q.u_macro``  RM_IHPSG13_2P_512x16_c2_bm_bist  1,885.44, 480.06, FS (above the keep-out, east)
10   ``u_slot[0].u_ram.u_macro``     RM_IHPSG13_1P_256x16_c2_bm_bist  10.08, 1,304.10, N (north-west, top row)
11   ``u_slot[1].u_ram.u_macro``     RM_IHPSG13_1P_256x16_c2_bm_bist  287.04, 1,304.10, N (north-west, top row)
12   ``u_slot[2].u_ram.u_macro``     RM_IHPSG13_1P_256x16_c2_bm_bist  10.08, 831.60, FS (north-west, second row)
13   ``u_slot[3].u_ram.u_macro``     RM_IHPSG13_1P_256x16_c2_bm_bist  287.04, 831.60, FS (north-west, second row)
===  ==============================  ===============================  ================================================

The positions are those of the ECO's DEF of run 36 (release 1.6), the same
as in releases 1.2 to 1.5. Releases 1.0 and 1.1 had another outline and other
positions.

Refused starts and the state after a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rising edge of the request is refused, and refused set, while a run is in
progress, while CTRL.ENABLE is set, or while the engine is still finishing
its windows after ENABLE was cleared. IDLE rises at most 2h + 30 core cycles
after the clear (h is HALF_WINDOW). A refused request is not kept, so the
TAP must leave Run-Test/Idle and enter it again once IDLE is set.

March C- ends with every word at zero, so after a run the window tables are
zero and STATUS.TABLE_INVALID is set. Enabling the engine completes with
SLVERR until the table has been written again, ending with word 255. The
skew and delay lines refill from empty, and tvalid rises again once the
delay line is full, 52 + h cycles after the cycle in which done is set and
5,178 + h cycles after it fell at the start.

A core reset during a run stops it, with the memory enables stepped down as
the macro datasheet requires, and clears the status. TABLE_INVALID is then
set as after a whole run, since the tables hold what March C- has written so
far, and enabling the engine completes with SLVERR until WINDOW[255] is
written. Only a reset of both sides together clears TABLE_INVALID without
that write, and the window table must then be written as at power-up.

Results
-------

The checks below ran on the hand-off netlist (``eco.v``) of the run named,
as the run table and the release record give them. Run 37, the release
run of release 1.6 at commit babba79, built the same netlist and layout and
passed each of them again.
:doc:`verification` (Netlist checks) describes each check.

.. list-table::
   :header-rows: 1

   * - result
     - check
     - run
     - commit
   * - the chain order above, 4 chains of 860 cells and 4 of 861, with one
       lockup latch
     - the layout's chain file
     - 36
     - f206ca1
   * - scan shift and capture timed at 25 MHz, scan_en included, with setup
       slack +15.701 ns (slow corner) and hold slack +0.084 ns (fast corner)
     - sign-off slack
     - 36
     - f206ca1
   * - every chain loaded and read back with each cell at its listed
       position, and the flush pattern out after exactly its 860 or 861 cycles, with
       all 67 clock gates open through scan_en
     - ``make scan-flush``
     - 36
     - f206ca1
   * - March C- passes on all 10 macros with no fail bit, and every
       operation is counted at the pins of every macro
     - ``make gate-bist``
     - 36
     - f206ca1
   * - read bit A_DOUT[5] of ``u_slot[2]`` held at 0 gives fail and bit 12
       alone at the end, and running alone over the TAP halfway through
     - ``make gate-bist-fault``
     - 36
     - f206ca1
