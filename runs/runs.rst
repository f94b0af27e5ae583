Runs
====

One row for each run that decided something. Slack is at the slow corner in
func unless noted; area is standard cells without the macros.

====  =======  ==================  ===========  =======  =====  ========  ===========  =====  ============  ====================================
run   commit   stage reached       WNS ns       TNS ns   hold   overflow  router DRC   cells  area um2      record
====  =======  ==================  ===========  =======  =====  ========  ===========  =====  ============  ====================================
1     9d7d431* synthesis, 6 slots  +0.30 est.   0        n/a    n/a       n/a          65390  938,600       01_slot_count.rst
2     1e332fe  synthesis, 4 slots  +0.24 est.   0        n/a    n/a       n/a          61821  893,100       01_slot_count.rst
3     1e332fe  grid                n/a          n/a      n/a    n/a       n/a          61821  893,100       03_first_placement.rst (open VSS)
4     1e332fe  detailed placement  +0.853       0        n/a    0         n/a          61821  893,100       03_first_placement.rst
====  =======  ==================  ===========  =======  =====  ========  ===========  =====  ============  ====================================

Run 1 is the RTL of 9d7d431 with SLOT_COUNT set to 6. The split loop study
(02_split_hunting.rst) ran on the model alone. "est." marks the synthesis
tool's own estimate of the layout. Placement slack uses placement wire
estimates and ideal clocks. Hold is not judged before the clock tree.
