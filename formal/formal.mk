# Unit comparison against a release commit, included by the top Makefile

FORMAL_RELEASE ?= b766f97
FORMAL_TIMEOUT ?= 1200
FORMAL_JOBS ?= 4
FORMAL_DIR ?= build/formal
NEW_RTL ?=
OFFSET ?=
FILL ?=
RESET_CYCLES ?=
INDUCTION_DEPTH ?=
BMC_DEPTH ?=

UNIT_EQUIV = python3 formal/unit_equiv.py --release $(FORMAL_RELEASE) --timeout $(FORMAL_TIMEOUT) --jobs $(FORMAL_JOBS)
FORMAL_UNITS = $(shell awk '!/^\#/ && NF { print $$1 }' formal/units.tsv)

.PHONY: unit-equiv unit-equiv-all unit-equiv-bad

# make unit-equiv UNIT=cfr_peak compares the unit in rtl/ with the same unit
# at FORMAL_RELEASE, port for port and cycle for cycle from a common reset,
# over every input sequence. The miter is generated from the unit's ports,
# which must agree in the two copies, and formal/UNIT_contract.svh adds input
# rules where a unit needs them. Each copy reads its sub-units from its own
# commit. NEW_RTL names working files that replace their namesakes in rtl/.
#
# The last line printed is the verdict, and only PROVED passes. FAILED
# (exit 1) names the counterexample's trace, UNDECIDED (exit 3) and TIMEOUT
# (exit 4) say that no engine decided, and ERROR (exit 2) that a run could
# not be made. A clean bounded check alone is UNDECIDED. FORMAL_TIMEOUT is
# the wall time in seconds of each group of engines that run side by side,
# and FORMAL_JOBS the number of tool runs at a time.
unit-equiv:
	@test -n "$(UNIT)" || { echo "unit-equiv: give UNIT, one of $(FORMAL_UNITS)" >&2; exit 2; }
	$(UNIT_EQUIV) --unit $(UNIT) --new-rtl "$(NEW_RTL)" --out $(FORMAL_DIR)/$(UNIT) \
	  --offset "$(OFFSET)" --fill "$(FILL)" --reset "$(RESET_CYCLES)" --induction "$(INDUCTION_DEPTH)" \
	  --bmc "$(BMC_DEPTH)"

# Every unit of units.tsv, each to its own verdict
unit-equiv-all:
	status=0; for unit in $(FORMAL_UNITS); do \
	  $(MAKE) --no-print-directory unit-equiv UNIT=$$unit || status=1; done; exit $$status

FORMAL_BAD_DIR ?= build/formal_bad

# Planted faults
# Each one changes one line of a copy of a unit, and the comparison must
# refuse it with a counterexample. The monitor's first fault sits in the
# squares and its second in the block end. The split controller's sit in its
# block counter and in the dead-band compare. The last one adds a term to the
# enable of the skew line's tick gate, so the gated registers load in fewer
# cycles than the release copy's.
FORMAL_FAULTS ?= energy_lsb block_done block_last dead_band gate_enable
fault_unit_energy_lsb = cfr_monitor
fault_energy_lsb = s/energy_sum\[index\] <= energy\[index\]\[31:8\];/energy_sum[index] <= energy[index][31:8] ^ (index == 0);/
fault_unit_block_done = cfr_monitor
fault_block_done = s/block_done <= valid_delay\[3\] \&\& last_delay\[3\];/block_done <= valid_delay[3] \&\& !last_delay[3];/
fault_unit_block_last = cfr_split
fault_block_last = s/in_block \&\& (remaining == '0);/in_block \&\& (remaining != '0);/
fault_unit_dead_band = cfr_split
fault_dead_band = s/below_dead_band = difference_less_sum\[60\]/below_dead_band = !difference_less_sum[60]/
fault_unit_gate_enable = cfr_skew
fault_gate_enable = s/\.enable      (tick),/.enable      (tick \&\& !restart),/

unit-equiv-bad: $(addprefix unit-equiv-bad-,$(FORMAL_FAULTS))

unit-equiv-bad-%:
	mkdir -p $(FORMAL_BAD_DIR)/$*
	source=rtl/$(fault_unit_$*).sv; \
	  sed -e "$(fault_$*)" $$source > $(FORMAL_BAD_DIR)/$*/$(fault_unit_$*).sv; \
	  test "$$(diff $$source $(FORMAL_BAD_DIR)/$*/$(fault_unit_$*).sv | grep -c '^>')" = 1 \
	  || { echo "$*: the fault was not planted on exactly one line"; exit 1; }
	$(UNIT_EQUIV) --unit $(fault_unit_$*) --new-rtl $(FORMAL_BAD_DIR)/$*/$(fault_unit_$*).sv --out $(FORMAL_DIR)/bad_$*; \
	  status=$$?; test $$status = 1 && grep -q '^FAILED' $(FORMAL_DIR)/bad_$*/verdict.txt \
	  || { echo "$*: not refused with a counterexample (exit $$status)"; exit 1; }
	@echo "$*: refused with a counterexample"
