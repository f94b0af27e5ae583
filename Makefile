# Actinolite-CFR build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
export THREADS
PNR_THREADS ?= $(THREADS)

# Set before the includes, which default it to empty.
# The ECO times the finished layout with the SPEF files of a sign-off run of
# its timing checks on that layout (build/signoff/pre_eco), unless
# ECO_PARASITICS names other ones.
PRE_ECO_OUT = build/signoff/pre_eco
ECO_PARASITICS ?= $(PRE_ECO_OUT)/parasitics

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/handoff.mk
include tools/closure.mk
include formal/formal.mk

SIGNOFF_CONFIG = signoff/cfr.toml
PLACED_DEF = $(PNR_RESULTS)/5_detail_place.def


# Spare groups of the ECO's layout for the integration notes (reads the
# finished layout without rebuilding it)
SPARE_LABEL ?= the ECO's layout
.PHONY: spare-table
spare-table:
	python3 scripts/spare_table.py $(PNR_RESULTS)/eco.def --label "$(SPARE_LABEL)" --output doc/spare_groups.inc

.PHONY: layout-cells
# Cells that the layout added to the synthesised netlist, by kind (no
# prerequisites, so it reads finished results without rebuilding them)
layout-cells:
	python3 scripts/layout_cells.py $(NETLIST) $(PNR_RESULTS)/final.def $(PNR_RESULTS)/eco.def \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --label "$(UNITS_LABEL)" \
	  --out $(PNR_RESULTS)/layout_cells.inc

# Reset crossings of the synthesised netlist
# No flop that a reset clears asynchronously may reach a capture point of
# another clock domain. A netlist named on the command line is checked as it
# is, without synthesis.
RESET_CROSSING_NETLIST ?= $(NETLIST)
RESET_CROSSING_DIR ?= build/reset_crossing
RESET_CROSSING_ARGS = --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),--liberty $(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: reset-crossing reset-crossing-bad
reset-crossing: $(if $(filter command line,$(origin RESET_CROSSING_NETLIST)),,$(NETLIST))
	mkdir -p $(RESET_CROSSING_DIR)
	python3 scripts/reset_crossing.py $(RESET_CROSSING_NETLIST) $(RESET_CROSSING_ARGS) \
	  --report $(RESET_CROSSING_DIR)/report.txt

# The check must refuse a copy of the netlist in which a register file flop of
# clk_cfg takes its D from a monitor flop that rst_core_n clears, and name
# that crossing
PLANTED_CAPTURE = u_regs.s_axil_rdata[0]
PLANTED_SOURCE = u_monitor[0].block_error[0]
reset-crossing-bad: $(NETLIST)
	mkdir -p $(RESET_CROSSING_DIR)
	python3 scripts/plant_reset_crossing.py $(NETLIST) --capture '$(PLANTED_CAPTURE)' --source '$(PLANTED_SOURCE)' \
	  --output $(RESET_CROSSING_DIR)/planted.v
	python3 scripts/reset_crossing.py $(RESET_CROSSING_DIR)/planted.v $(RESET_CROSSING_ARGS) \
	  > $(RESET_CROSSING_DIR)/planted.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then tail -n 5 $(RESET_CROSSING_DIR)/planted.log; \
	    echo "reset-crossing-bad: the check ended with $$status, not with a crossing"; exit 1; fi
	grep -F 'CROSSING $(PLANTED_CAPTURE) D (data, clk_cfg) <- $(PLANTED_SOURCE)' $(RESET_CROSSING_DIR)/planted.log \
	  || { grep -E 'CROSSING|verdict' $(RESET_CROSSING_DIR)/planted.log; \
	       echo "reset-crossing-bad: refused without the planted crossing"; exit 1; }
	@echo "reset-crossing-bad: the planted crossing was refused"

# Where the power goes, from the sign-off power runs at full load and on the
# workload (no prerequisites, so it reads finished results without rebuilding
# them). Each macro is held against the register that marks the cycles whose
# data the function uses.
POWER_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_USED = u_skew*=tick \
  $(foreach band,0 1,u_delay[$(band)]*=u_delay[$(band)].started) \
  $(foreach slot,0 1 2 3,u_slot[$(slot)]*=u_slot[$(slot)].walking)
POWER_LABEL ?= the power runs of the current layout
POWER_ARGS = --netlist $(PNR_RESULTS)/eco.v --liberty $(POWER_LIBERTY) $(foreach used,$(POWER_USED),--used '$(used)')

.PHONY: power-report power-report-bad
power-report:
	mkdir -p build/power
	python3 scripts/power_report.py --full $(POWER_FULL) --workload $(POWER_WORKLOAD) $(POWER_ARGS) \
	  --label "$(POWER_LABEL)" --out build/power/power_report.inc

# The report must refuse a copy of the full-load run whose instance table has
# one line cut, with its own message
POWER_DAMAGED = build/power/damaged
power-report-bad:
	rm -rf $(POWER_DAMAGED)
	mkdir -p $(POWER_DAMAGED)/power $(POWER_DAMAGED)/activity
	cp $(POWER_FULL)/report.json $(POWER_DAMAGED)/report.json
	ln -s $(abspath $(POWER_FULL))/activity/activity.tcl $(POWER_DAMAGED)/activity/activity.tcl
	awk -F '\t' -v OFS='\t' 'NR == 2000 { print $$1, $$2, $$3; next } { print }' \
	  $(POWER_FULL)/power/instances.tsv > $(POWER_DAMAGED)/power/instances.tsv
	if python3 scripts/power_report.py --full $(POWER_DAMAGED) $(POWER_ARGS) > $(POWER_DAMAGED)/run.log 2>&1; then \
	  echo "power-report-bad: the damaged copy was accepted"; exit 1; fi
	grep '^power_report: .*instances.tsv:2000: unparsed line$$' $(POWER_DAMAGED)/run.log \
	  || { cat $(POWER_DAMAGED)/run.log; echo "power-report-bad: refused without the expected message"; exit 1; }

# Estimated saving of each measure of the power plan, from the full-load and
# workload power runs of one layout (sign-off output folders) and its netlist
POWER_FULL ?= build/signoff/power_full
POWER_WORKLOAD ?= build/signoff/power_workload
POWER_PLAN_LABEL ?= the power runs in $(POWER_FULL) and $(POWER_WORKLOAD)
.PHONY: power-runs power-plan power-plan-bad
power-runs:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_FULL) -j $(THREADS) > $(POWER_FULL).log 2>&1 & full=$$!; \
	  signoff run $(SIGNOFF_CONFIG) --only power -D power_run=test=workload --out $(POWER_WORKLOAD) -j $(THREADS) \
	    > $(POWER_WORKLOAD).log 2>&1 & workload=$$!; \
	  status=0; wait $$full || status=1; wait $$workload || status=1; \
	  grep -h '^figures:' $(POWER_FULL).log $(POWER_WORKLOAD).log; exit $$status

power-plan:
	python3 scripts/power_plan.py --measures scripts/power_measures.tsv --full $(POWER_FULL) \
	  --workload $(POWER_WORKLOAD) --netlist $(PNR_RESULTS)/eco.v --label "$(POWER_PLAN_LABEL)" \
	  --output build/power/power_plan.inc

# The estimate must refuse a power table with a line cut short, with its own message
POWER_BAD = build/power/bad
power-plan-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	cp -r $(POWER_FULL)/activity $(POWER_FULL)/report.json $(POWER_BAD)/
	head -n 1000 $(POWER_FULL)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	printf 'u_cut\tsg13g2_inv_1\t0.1\n' >> $(POWER_BAD)/power/instances.tsv
	! python3 scripts/power_plan.py --measures scripts/power_measures.tsv --full $(POWER_BAD) \
	  --workload $(POWER_WORKLOAD) --netlist $(PNR_RESULTS)/eco.v --label bad --output $(POWER_BAD)/plan.inc \
	  > $(POWER_BAD)/plan.log 2>&1
	grep -q '^power_plan: .*instances.tsv:1001 is not six columns$$' $(POWER_BAD)/plan.log
	@echo "power-plan-bad: the cut line was refused"

.PHONY: all test model-test cases ci signoff-function early check-floorplan equiv-placed signoff targets clean

all: place

# Tests: the reference model and every run of the testbench
test: model-test bench

model-test:
	python3 -m pytest -q model

# The vectors are committed; this rebuilds them from the model
cases:
	python3 model/gen_cases.py

# Sign-off of the function: locked limits, design description, testbench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# Constraints and taps of the placed layout in every mode
early: $(PNR_RESULTS)/5_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PNR_RESULTS)/5_detail_place.odb
	python3 scripts/check_floorplan.py --placed $(PLACED_DEF) --swapped $(PNR_RESULTS)/2_scan_swap.def \
	  --chains $(PNR_RESULTS)/scan_chains.txt --taps $(PNR_RESULTS)/supply_taps.toml

# The floorplan check must refuse a placed layout whose spares are damaged
.PHONY: check-floorplan-bad
check-floorplan-bad: $(PNR_RESULTS)/5_detail_place.odb
	python3 scripts/damage_spares.py --placed $(PLACED_DEF) --swapped $(PNR_RESULTS)/2_scan_swap.def \
	  --chains $(PNR_RESULTS)/scan_chains.txt --taps $(PNR_RESULTS)/supply_taps.toml

# The placed netlist, scan chains and repair buffers included, against the RTL
equiv-placed: $(PNR_RESULTS)/5_detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/5_detail_place.v

ci: test reset-crossing reset-crossing-bad signoff-function place equiv-placed early check-floorplan

# Sign-off's timing and electrical checks on the finished layout, before the
# ECO. Their misses are what the ECO is for, so the verdict is not judged
# here; the SPEF files of both corners must be there.
$(PRE_ECO_OUT)/report.json: $(PNR_RESULTS)/8_final.odb $(SIGNOFF_CONFIG) $(PNR_MODE_SDC)
	mkdir -p $(dir $(PRE_ECO_OUT))
	signoff run $(SIGNOFF_CONFIG) -D layout=final --only slack,electrical --out $(PRE_ECO_OUT) -j $(THREADS) \
	  > $(PRE_ECO_OUT).log 2>&1; tail -n 30 $(PRE_ECO_OUT).log
	test -s $(PRE_ECO_OUT)/parasitics/slow_1p08V_125C.spef && test -s $(PRE_ECO_OUT)/parasitics/fast_1p32V_m40C.spef

$(PNR_RESULTS)/9_eco.odb: $(if $(filter $(PRE_ECO_OUT)/parasitics,$(ECO_PARASITICS)),$(PRE_ECO_OUT)/report.json)

# Every level from a clean checkout to the ECO's GDS, then the sign-off
# command, the project's own simulations of the final netlist and its
# equivalence with the RTL (make equiv-final, with its refusal of a planted
# fault, which stands in for the sign-off rtl check while that is open). The second
# part always runs, so a failing sign-off still leaves the scan, BIST and
# reset results. It ends with the hand-off views and their check, and the
# check refusing damaged views.
# SIGNOFF_FLAGS may add --record or --release; SIGNOFF_JOBS sets the
# sign-off run's jobs, THREADS every build step's.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff: eco-gds
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/cfr.log 2>&1; status=$$?; \
	  grep -v '^ *note:' build/signoff/cfr.log | tail -n 45; \
	  signoff run $(SIGNOFF_CONFIG) --only power -D power_run=test=workload --out $(POWER_WORKLOAD) -j $(SIGNOFF_JOBS) \
	    > $(POWER_WORKLOAD).log 2>&1 || status=1; grep '^figures:' $(POWER_WORKLOAD).log; \
	  $(MAKE) netlist-checks NETLIST=$(PNR_RESULTS)/eco.v || status=1; \
	  $(MAKE) equiv-final equiv-final-bad || status=1; \
	  $(MAKE) targets targets-bad || status=1; \
	  { $(MAKE) handoff && $(MAKE) check-views check-views-bad; } || status=1; \
	  $(MAKE) check-floorplan PLACED_DEF=$(PNR_RESULTS)/eco.def || status=1; \
	  exit $$status

# Targets that the sign-off command does not judge, from its report
TARGETS_ARGS = --def $(PNR_RESULTS)/eco.def --report build/signoff/cfr/report.json \
  --clock-reports $(PNR_RESULTS)/clock_report_slow.txt $(PNR_RESULTS)/clock_report_fast.txt \
  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
targets: clock-report
	python3 scripts/targets.py $(TARGETS_ARGS) --workload-report $(POWER_WORKLOAD)/report.json

# The targets must refuse a workload run over its limit: a copy of the
# workload report with its power raised to 99.6 mW
TARGETS_BAD = build/power/targets_bad
.PHONY: targets-bad
targets-bad:
	mkdir -p $(TARGETS_BAD)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = 99.6; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_WORKLOAD)/report.json $(TARGETS_BAD)/report.json
	! python3 scripts/targets.py $(TARGETS_ARGS) --workload-report $(TARGETS_BAD)/report.json > $(TARGETS_BAD)/targets.log 2>&1
	grep -q '^FAIL power on the workload run 99.60 mW, at most 99.5 mW$$' $(TARGETS_BAD)/targets.log
	@echo "targets-bad: the workload run over its limit was refused"

clean:
	rm -rf build/*
