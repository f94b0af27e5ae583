Interface
=========

``cfr_top`` has two sample inputs, two sample outputs, an AXI4-Lite register
port, a TAP and the scan ports. This page gives what each port and register
does, fully enough to verify the block from it. The arithmetic and the timing
relations of the datapath are in :doc:`specification`.

Parameters
----------

==========  =============  ==============================================
parameter   default        meaning
==========  =============  ==============================================
SLOT_COUNT  4              window slots, 4 to 8, each with a table macro
IDCODE      32'h1CF0_0001  the TAP's IDCODE, set at integration (bit 0 is 1)
==========  =============  ==============================================

Ports
-----

===================  ===  =====  ========  ===========================================
port                 dir  width  clock     function
===================  ===  =====  ========  ===========================================
clk_core             in   1                core clock, 122.88 MHz
clk_cfg              in   1                register clock, 61.44 MHz, aligned to clk_core
rst_core_n           in   1      async     core reset, active low
rst_cfg_n            in   1      async     register file reset, active low
s_axis_b0_tdata      in   32     clk_core  band 0 sample, Q in [31:16], I in [15:0]
s_axis_b0_tvalid     in   1      clk_core  band 0 sample valid
s_axis_b1_tdata      in   32     clk_core  band 1 sample
s_axis_b1_tvalid     in   1      clk_core  band 1 sample valid
m_axis_b0_tdata      out  32     clk_core  band 0 output sample
m_axis_b0_tvalid     out  1      clk_core  band 0 output valid
m_axis_b1_tdata      out  32     clk_core  band 1 output sample
m_axis_b1_tvalid     out  1      clk_core  band 1 output valid
s_axil_awaddr        in   12     clk_cfg   write address (byte address)
s_axil_awvalid       in   1      clk_cfg
s_axil_awready       out  1      clk_cfg
s_axil_wdata         in   32     clk_cfg
s_axil_wstrb         in   4      clk_cfg   byte strobes
s_axil_wvalid        in   1      clk_cfg
s_axil_wready        out  1      clk_cfg
s_axil_bresp         out  2      clk_cfg
s_axil_bvalid        out  1      clk_cfg
s_axil_bready        in   1      clk_cfg
s_axil_araddr        in   12     clk_cfg   read address (byte address)
s_axil_arvalid       in   1      clk_cfg
s_axil_arready       out  1      clk_cfg
s_axil_rdata         out  32     clk_cfg
s_axil_rresp         out  2      clk_cfg
s_axil_rvalid        out  1      clk_cfg
s_axil_rready        in   1      clk_cfg
tck                  in   1                test clock, 25 MHz
tms                  in   1      tck       sampled on the rising edge
tdi                  in   1      tck       sampled on the rising edge
tdo                  out  1      tck       changes on the falling edge
trst_n               in   1      async     TAP reset, active low
scan_en              in   1      test      scan shift enable
scan_in              in   8      test      scan chain inputs
scan_out             out  8      test      scan chain outputs, zero outside test mode
===================  ===  =====  ========  ===========================================

Band streams
~~~~~~~~~~~~

The inputs are valid-only AXI4-Stream: there is no ``tready``, and the block
takes every sample offered except as below. Each band takes one sample a tick
(every second cycle of clk_core), and each output gives one sample in every
cycle.

==================================  ===============================================
case                                outcome
==================================  ===============================================
tvalid in the cycle after an        the second sample is dropped and counted in
accepted sample (overrun)           OVERRUNn
no sample between two ticks         the tick writes zero; counted in UNDERRUNn once
(underrun)                          the band has had its first sample since reset
tvalid during a core reset          ignored, not counted
tvalid during a BIST run            accepted into the skew line as usual; the outputs
                                    are invalid until the line refills after the run
==================================  ===============================================

The output ``tvalid`` is low during a core reset and during a BIST run. After
either, it rises with the first sample that leaves a full delay line, and
then stays high in every cycle.

AXI4-Lite
~~~~~~~~~

The register port is an AXI4-Lite slave on clk_cfg with 12-bit byte
addresses and 32-bit data. It handles one write and one read at a time. A
write needs both its address and its data; ``awready`` and ``wready`` rise
together once both are valid. Writes take effect at the write response;
``wstrb`` bits that are zero leave their bytes unchanged.

===========  ===================================================================
response     when
===========  ===================================================================
OKAY (00)    the access was carried out
SLVERR (10)  refused by an interlock or the core reset (below); nothing changed
DECERR (11)  no register at that address; reads return zero
===========  ===================================================================

Requests that can meet:

* A read and a write are served independently. When they name one register
  or table word, the read returns the value before the write if its address
  handshake comes at an earlier clk_cfg edge than the write's, and the value
  after it otherwise.
* A table access while IDLE is clear, or a write to HALF_WINDOW, SKEW0 or
  SKEW1 while IDLE is clear, completes with SLVERR and has no effect. Reads
  of HALF_WINDOW and the skews are always allowed.
* A BIST start is accepted at a clk_core edge only if CTRL.ENABLE is clear
  in the cycle that the edge ends. A write of CTRL that sets ENABLE
  completes with SLVERR and leaves CTRL unchanged if its ``bvalid`` rises at
  the edge that accepts a start or at any later edge of the run, and
  afterwards while TABLE_INVALID is set. When a start and such a write
  meet, exactly one of them is accepted. The write is accepted if its
  ``bvalid`` rises before the edge that would accept the start, and the
  start is then refused.
* While rst_core_n is asserted (as seen through the register clock's
  synchroniser), every access to a core-side register (marked *core* below)
  or the table completes with SLVERR. An access in progress when the core
  reset asserts completes with SLVERR as well.
* While rst_cfg_n is asserted, ``awready``, ``wready``, ``arready``,
  ``bvalid`` and ``rvalid`` are low. rst_cfg_n must stay low for at least
  two clk_cfg cycles. The release reaches the register file through the
  two-flop synchroniser of clk_cfg, and the first cycle after it is counted
  from the release at the pin, so that first cycle is two register cycles
  wide. An access presented in it is served normally. ``arready`` rises
  only at the first clk_cfg edge after the register file has left reset.
* A table access and the slots' reads never meet on one macro, since table
  accesses need IDLE. A BIST run and the table never meet either, since BIST
  needs IDLE and clears it.

Registers
---------

Addresses are byte offsets. RW registers read back what was written, with
unused bits zero. Counters are cleared only by rst_core_n. Core-side status
registers (*core*) are held in clk_core and read directly, since the two
clocks are synchronous.

=======  ==============  ====  ====  ============  =====================================================
offset   name            type  side  reset         fields
=======  ==============  ====  ====  ============  =====================================================
0x000    ID              RO    cfg   0x4346_5201   block identifier
0x004    CTRL            RW    cfg   0             [0] ENABLE, [1] SPLIT_HOLD (release 1.4)
0x008    STATUS          RO    cfg                 [0] IDLE, [1] TABLE_INVALID, [2] BIST_ACTIVE,
                                                   [3] CORE_RESET
0x00C    THRESHOLD       RW    cfg   0x1FFFF       [16:0] T, unsigned Q2.15
0x010    HALF_WINDOW     RW    cfg   0             [7:0] h; write needs IDLE
0x014    SKEW0           RW    cfg   0             [7:0] d of band 0 in ticks; write needs IDLE
0x018    SKEW1           RW    cfg   0             [7:0] d of band 1; write needs IDLE
0x01C    BLOCK_LEN       RW    cfg   4095          [15:0] N - 1; a value below 15 after the byte merge
                                                   is stored as 15
0x020    LIMIT0          RW    cfg   2621          [15:0] limit of E/S for band 0, units of 2^-20
0x024    LIMIT1          RW    cfg   2621          [15:0] limit of E/S for band 1
0x040    SPLIT           RO    core  0x4000_0000   [5:0] k (two's complement), [31:16] s0 (Q2.14)
0x044    PEAKS_ACCEPTED  RO    core  0             [31:0] wrapping count
0x048    PEAKS_DROPPED   RO    core  0             [31:0] wrapping count
0x04C    UNDERRUN0       RO    core  0             [15:0] saturating count
0x050    OVERRUN0        RO    core  0             [15:0] saturating count
0x054    UNDERRUN1       RO    core  0             [15:0] saturating count
0x058    OVERRUN1        RO    core  0             [15:0] saturating count
0x060    ERROR0_LO       RO    core  0             E of band 0, bits [31:0], of the last block
0x064    ERROR0_HI       RO    core  0             [7:0] E of band 0, bits [39:32]
0x068    SIGNAL0_LO      RO    core  0             S of band 0, bits [31:0]
0x06C    SIGNAL0_HI      RO    core  0             [7:0] S of band 0, bits [39:32]
0x070    ERROR1_LO       RO    core  0             band 1, as above
0x074    ERROR1_HI       RO    core  0
0x078    SIGNAL1_LO      RO    core  0
0x07C    SIGNAL1_HI      RO    core  0
0x080    BLOCK_COUNT     RO    core  0             [31:0] finished blocks, wrapping
0x084    BIST_STATUS     RO    core  0             [0] done, [1] fail, [2] refused, [3] running,
                                                   [19:4] fail bit of each macro
0x400    WINDOW[0..255]  RW    core                [15:0] w[i] at 0x400 + 4i; needs IDLE
=======  ==============  ====  ====  ============  =====================================================

A write to an RO register completes with SLVERR and changes nothing. Any
offset not in the table, and any address whose two low bits are not zero,
answers DECERR. A read that completes with SLVERR returns zero.

A table write with some byte strobes low is carried out as a read, a merge
and a write of the word on the core side. HALF_WINDOW and the skews also
refuse writes while CTRL.ENABLE is set, which covers the cycles before IDLE
falls.

The two halves of ERROR0 .. SIGNAL1 are read directly, so a pair of reads
that straddles a block end can mix two blocks. BLOCK_COUNT increments in the
same clk_core cycle in which ERROR0 .. SIGNAL1 take the finished block's
values. Software therefore reads BLOCK_COUNT before and after the halves,
and when the two counts are equal the halves belong to one block.

The register port sees rst_core_n through a two-flop synchroniser on
clk_cfg. A core reset must therefore last at least four clk_cfg cycles.
Every core flop that the register file reads is reset synchronously, so the
register file's decisions and read data change only at clock edges. The
core-side registers and IDLE are cleared at the third clk_core edge after
rst_core_n falls. A read of a core-side register whose
``rvalid`` rises at the first or second clk_cfg edge after rst_core_n falls
completes with OKAY and returns either the value before the reset or the
register's reset value, never a mix of the two. Later ones complete with
SLVERR. A table access whose response is given with OKAY in those two cycles
has been carried out, and one that is still waiting then gets SLVERR and
changes nothing. No access is carried out after the reset ends.

The fields of STATUS: IDLE as in :doc:`specification`. TABLE_INVALID is set
at the clk_core edge at which BIST_ACTIVE falls at the end of a run, also of
a run that a core reset stops, since March C- may then have overwritten the
tables. It is cleared by a write to WINDOW[255] that completes with OKAY, and
by a reset of both sides together (rst_core_n and rst_cfg_n asserted at the
same time, as at power-up), after which the window table must be written again as
in the power-up sequence of :doc:`integration`. A reset of one side alone
leaves it as it is. BIST_ACTIVE is high from a BIST start to its end.
CORE_RESET is high while rst_core_n is asserted.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration register changes at the clk_cfg edge at which the
``bvalid`` of its write rises. Let *b* be the clk_core cycle that this edge
begins, the first cycle in which ``bvalid`` is high. A sample leaves in the
cycle in which it is on ``m_axis`` with ``tvalid`` high. A peak is named by
the cycle in which its centre sample y[j] leaves, and a block by the cycles
in which its first and last samples leave. h is HALF_WINDOW.

=================  ===========================================================
register           first use of the new value
=================  ===========================================================
ENABLE             every peak whose centre sample leaves in cycle *b* + 34 + h
                   or later, and the steps at block ends as for SPLIT_HOLD
THRESHOLD          every peak whose centre sample leaves in cycle *b* + 34 + h
                   or later
BLOCK_LEN          every block whose first sample leaves in cycle *b* or later
LIMIT0, LIMIT1     every block whose last sample leaves in cycle *b* - 6 or
                   later
HALF_WINDOW        the output samples from cycle *b* + 10 on, which leave with
                   the new alignment delay
SKEW0, SKEW1       every tick from cycle *b* on (tick *t* with 2\ *t* >= *b*)
SPLIT_HOLD         as in Split hold (below)
=================  ===========================================================

For example, with h = 10 a THRESHOLD write whose ``bvalid`` is first high in
cycle 1,000 decides every peak centred on an output sample of cycle 1,044 or
later by the new threshold, and every earlier peak by the old one. A skew
change leaves no gap in the band's stream: every tick takes either the old or
the new skew, and none reads zero because of the change.

Split hold
~~~~~~~~~~

``CTRL.SPLIT_HOLD`` stops the split controller from stepping, so that a
predistortion capture downstream sees fixed weights, while the engine keeps
reducing peaks. It was added in release 1.4 as a metal-only change. Release
1.3 reads CTRL[1] as zero and ignores writes to it; nothing else differs.

The bit is written, read back and reset like ENABLE. Both bits are in byte 0,
so a CTRL write with ``wstrb[0]`` low changes neither, and a CTRL write that
is refused with SLVERR (ENABLE set during BIST or with TABLE_INVALID) leaves
SPLIT_HOLD unchanged too. Setting SPLIT_HOLD alone is never refused.

While SPLIT_HOLD is 1, a block end makes no step: k, SPLIT and both weights
keep their values. The monitors, ERROR0 .. SIGNAL1, BLOCK_COUNT, the peak
path and the outputs run exactly as with the bit clear. A held block counts
as a block that makes no step, so it does not restart the settling count of
the last step (:doc:`specification`, "Split controller"). Once SPLIT_HOLD is
0 again, the next block end that the two rules of the split controller allow
makes its step.

SPLIT_HOLD is sampled once per block, in its block-end cycle, together with
ENABLE. Take block *b* with last sample y[n], and let clk_core cycle *c* be
the cycle in which y[n] is on ``m_axis_b0_tdata`` with ``tvalid`` high. Its
block-end cycle is *c* + 5. A CTRL write changes SPLIT_HOLD at the clk_cfg
edge at which its ``bvalid`` rises, so:

=========================================  ===========================================
``bvalid`` of the CTRL write first high    block *b* is decided by
=========================================  ===========================================
in cycle *c* + 5 or earlier                the value written
in cycle *c* + 6 or later                  the value before the write
=========================================  ===========================================

A write that sets SPLIT_HOLD with its ``bvalid`` first high in cycle *c* + 5
therefore holds block *b* first, and a write that clears it in that cycle
lets block *b* step first (if the two rules allow it). With ``bvalid`` in
cycle *c* + 6 the next block is the first one decided by the new value. A
step that block *b* has already decided (its block-end cycle came before
the write) is completed: the new k is in SPLIT from cycle *c* + 12, and the
first output sample gained with the new weights is y[n + 18], even though
SPLIT_HOLD reads 1 by then.

A block steps only when, in its block-end cycle, ENABLE is 1, SPLIT_HOLD is
0, no BIST runs and rst_cfg_n has not been seen by the core. Both bits lie
in byte 0, so every CTRL write with ``wstrb[0]`` high writes both. To stop
and restart the engine while the split stays held, software writes 0x2 and
then 0x3. A release 1.3 driver that writes 0x0 and then 0x1 clears the hold
on the way, and the next block end that the rules allow steps.

Each reset alone:

* rst_cfg_n clears SPLIT_HOLD, ENABLE and the other configuration
  registers at the second clk_cfg edge after the pin falls, as described
  for rst_cfg_n in :doc:`specification`. k keeps its value, and no step is
  made until ENABLE is written again. CTRL then reads zero.
* rst_core_n leaves CTRL as written, SPLIT_HOLD included, and returns k to
  0 and both weights to one as before. If SPLIT_HOLD is still 1 after the
  reset, k stays at 0 over every block end until it is cleared. CTRL can be
  read and written during the core reset.

Macro order
~~~~~~~~~~~

The fail bits of BIST_STATUS (over AXI4-Lite and over the TAP) follow the
macro order below, from bit 4 up. Bits for slots that SLOT_COUNT leaves out
are zero.

=====  =====================  ======================================
bit    instance               macro
=====  =====================  ======================================
4      u_skew[0].u_ram        RM_IHPSG13_2P_256x32_c2_bm_bist
5      u_skew[1].u_ram        RM_IHPSG13_2P_256x32_c2_bm_bist
6      u_delay[0].u_ram_i     RM_IHPSG13_2P_512x16_c2_bm_bist
7      u_delay[0].u_ram_q     RM_IHPSG13_2P_512x16_c2_bm_bist
8      u_delay[1].u_ram_i     RM_IHPSG13_2P_512x16_c2_bm_bist
9      u_delay[1].u_ram_q     RM_IHPSG13_2P_512x16_c2_bm_bist
10+s   u_slot[s].u_ram        RM_IHPSG13_1P_256x16_c2_bm_bist
=====  =====================  ======================================

TAP
~~~

The TAP state machine, instruction codes and data registers are in
:doc:`specification`. The instruction register captures ``0001`` in
Capture-IR. IDCODE is selected in Test-Logic-Reset. The BIST_STATUS data
register captures the status in Capture-DR and shifts out bit 0 first. Its
done, refused and running bits come through synchronisers on tck. The fail
bits (bit 1 and bits 4 to 19) change only during a run, and the register
captures them only while the synchronised done flag is set: until done is
seen over the TAP they read zero. A capture that meets the start or end of
a run can read either value of them.
