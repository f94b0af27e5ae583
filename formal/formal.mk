# Unit comparison of release 1.1 against release 1.0, included by the top Makefile

FORMAL_RELEASE ?= b8932f9
FORMAL_TIMEOUT ?= 1200
FORMAL_JOBS ?= 3
FORMAL_DIR ?= build/formal
NEW_RTL ?= rtl/$(UNIT).sv
NEW_PKG ?= rtl/cfr_pkg.sv
OFFSET ?=
FILL ?=
INDUCTION_DEPTH ?=
BMC_DEPTH ?=

UNIT_EQUIV = python3 formal/unit_equiv.py --new-pkg $(NEW_PKG) --release $(FORMAL_RELEASE) \
  --timeout $(FORMAL_TIMEOUT) --jobs $(FORMAL_JOBS)

.PHONY: unit-equiv unit-equiv-all unit-equiv-bad

# make unit-equiv UNIT=cfr_monitor compares the unit in rtl/ with the same
# unit at release 1.0, port for port and cycle for cycle from a common reset,
# over every input sequence that the miter's input contract allows. Two units
# have a miter, cfr_monitor and cfr_split. The gain stage and the delay line
# are not compared, because release 1.1 moved the sample alignment from
# cfr_gain into cfr_delay, so neither unit alone matches its release 1.0 copy
# at its ports, and no miter of the pair has been written. The other units
# are unchanged since release 1.0.
#
# The last line printed is the verdict, and only PROVED passes. FAILED
# (exit 1) names the counterexample's trace, UNDECIDED (exit 3) and TIMEOUT
# (exit 4) say that no engine decided, and ERROR (exit 2) that a run could
# not be made. A clean bounded check alone is UNDECIDED. FORMAL_TIMEOUT is
# the wall time in seconds of each group of engines that run side by side,
# and FORMAL_JOBS the number of tool runs at a time.
unit-equiv:
	@test -n "$(UNIT)" || { echo "unit-equiv: give UNIT=cfr_monitor or UNIT=cfr_split" >&2; exit 2; }
	$(UNIT_EQUIV) --unit $(UNIT) --new-rtl "$(NEW_RTL)" --out $(FORMAL_DIR)/$(UNIT) \
	  --offset "$(OFFSET)" --fill "$(FILL)" --induction "$(INDUCTION_DEPTH)" --bmc "$(BMC_DEPTH)"

# Both units, each to its own verdict
unit-equiv-all:
	status=0; for unit in cfr_monitor cfr_split; do \
	  $(MAKE) --no-print-directory unit-equiv UNIT=$$unit || status=1; done; exit $$status

# Planted faults
# Each one inverts one bit of a copy of a new unit, and the comparison must
# refuse it with a counterexample. The monitor's first fault sits in the
# squares, which the proof in parts checks by enumeration, and its second in
# the block end. The split controller's sit in its block counter and in the
# dead-band compare. The bounded check finds the second at step 28, the first
# block's compare, which is also the step where it stalls on the good unit.
FORMAL_BAD_DIR ?= build/formal_bad
FORMAL_FAULTS ?= energy_lsb block_done block_last dead_band
fault_unit_energy_lsb = cfr_monitor
fault_energy_lsb = s/energy_sum\[index\] <= energy\[index\]\[31:8\];/energy_sum[index] <= energy[index][31:8] ^ (index == 0);/
fault_unit_block_done = cfr_monitor
fault_block_done = s/block_done <= valid_delay\[3\] \&\& last_delay\[3\];/block_done <= valid_delay[3] \&\& !last_delay[3];/
fault_unit_block_last = cfr_split
fault_block_last = s/in_block \&\& (remaining == '0);/in_block \&\& (remaining != '0);/
fault_unit_dead_band = cfr_split
fault_dead_band = s/below_dead_band = difference_less_sum\[60\]/below_dead_band = !difference_less_sum[60]/

unit-equiv-bad: $(addprefix unit-equiv-bad-,$(FORMAL_FAULTS))

unit-equiv-bad-%:
	mkdir -p $(FORMAL_BAD_DIR)/$*
	sed -e "$(fault_$*)" rtl/$(fault_unit_$*).sv > $(FORMAL_BAD_DIR)/$*/$(fault_unit_$*).sv
	test "$$(diff rtl/$(fault_unit_$*).sv $(FORMAL_BAD_DIR)/$*/$(fault_unit_$*).sv | grep -c '^>')" = 1 \
	  || { echo "$*: the fault was not planted on exactly one line"; exit 1; }
	$(UNIT_EQUIV) --unit $(fault_unit_$*) --new-rtl $(FORMAL_BAD_DIR)/$*/$(fault_unit_$*).sv --out $(FORMAL_DIR)/bad_$*; \
	  status=$$?; test $$status = 1 && grep -q '^FAILED' $(FORMAL_DIR)/bad_$*/verdict.txt \
	  || { echo "$*: not refused with a counterexample (exit $$status)"; exit 1; }
	@echo "$*: refused with a counterexample"
