First placement of the full design
==================================

The four-slot netlist (61,920 cells) went through floorplan, scan swap,
power grid, global placement, scan stitch and detailed placement at 8
threads in under a minute of layout time, at commit 1e332fe plus the two
fixes below.

Two stages failed first:

* The grid stage stopped on an open supply (PSM-0069): two VSS Metal1 rail
  pieces at x 1496 to 1688 um, y 11 to 19 um, between the east skew macro
  and the keep-out, had no VSS strap. The 20 um tall VDD tap bar on the south
  edge lay over the first two rails, and the VSS TopMetal1 straps stopped
  above it. The tap bars are now 8 um tall, clear of the edge rails, and join
  straps up to 25 um away.
* Global placement then stopped on three unconstrained endpoints, the first
  stages of the reset synchronisers (``u_cfg_in_reset_sync.first/D`` and two
  more), and detailed placement on the eight chain heads behind
  ``scan_in``. Their ``set_max_delay`` started at ports that had no arrival.
  Each reset port and ``scan_in`` outside the scan modes now gets a zero input
  delay on its own domain's clock, with the bound and the false hold path as
  before.

Results (``build/pnr``, picture ``placed.png``):

==========================================  ===============================
item                                        value
==========================================  ===============================
die                                         2,412.96 x 1,508.22 um
keep-out                                    724.32 x 502.74 um, 10.0%
utilisation after the scan swap             51.98%
scan chains                                 8 x 966 flops, 1 lockup latch
worst setup slack, func, slow corner,       +0.853 ns, TNS 0
placement estimate, ideal clocks
global route overflow                       0 (16% of the tracks used)
placed netlist against the RTL              equivalent (scan_en held low)
floorplan check                             pass
==========================================  ===============================

Cell density by region, against the 65% of review finding R8:

=============  ==============  ==============  =======
region         cells um2       rows um2        density
=============  ==============  ==============  =======
slot channel   66,922          137,883         48.5%
east channel   178,865         361,463         49.5%
north centre   288,295         589,202         48.9%
south strip    293,047         623,457         47.0%
centre         222,175         521,821         42.6%
=============  ==============  ==============  =======

The channels are wider than the plan's because the die follows the larger
netlist (slot channel 354 um, delay channel 510 um, north gap 1,030 um).
Clock trees, parasitics and hold are not judged here.
