# Testbench rules for Verilator and Poppy, included by the top Makefile

DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_RUNS ?= workload full_load directed split changes stream regs reset_core reset_cfg reset_tap tap bist
# Runs that go on into a second test in the same simulation (RUN=NAME), as
# design.json gives them with +then
BENCH_THEN ?= split=split_hold regs=block_status stream=skew_start reset_core=bist_reset tap=bist_block \
  bist=bist_interlock reset_tap=bist_release reset_cfg=table_reset
bench_plusargs = +test=$(1)$(foreach pair,$(filter $(1)=%,$(BENCH_THEN)), +then=$(word 2,$(subst =, ,$(pair))))
CLOCK_PERIOD_NS ?= 8.138
SIM_DIR ?= build/tb
THREADS ?= 4

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(foreach macro,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
  $(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SOURCES = $(RTL) $(BENCH) $(SRAM_MODELS) $(CELL_MODELS)

# A run passes when its last line before the simulator's own trailer is BENCH PASS
define bench_verdict
	grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
	  || (echo "$(1): failed"; grep -m 5 'BENCH ERROR' $(1); exit 1)
endef

.PHONY: bench bench-four-state

# Verilator
VERILATOR_BIN = $(SIM_DIR)/verilator/Vcfr_tb

VERILATOR_FLAGS = --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL --top cfr_tb

$(VERILATOR_BIN): $(SIM_SOURCES) $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator/obj -o ../Vcfr_tb \
	  $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -20 $(SIM_DIR)/verilator/build.log; exit 1)

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(VERILATOR_BIN)
	$(VERILATOR_BIN) $(call bench_plusargs,$*) +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/verilator/$*.log 2>&1; true
	$(call bench_verdict,$(SIM_DIR)/verilator/$*.log)

# Slot probe. The testbench counts the samples on which every slot plays from the case's accepted
# peaks; the probe counts the cycles in which every slot walks its window inside the design. Both
# counts must be printed and equal.
PROBE_RUNS ?= workload full_load
PROBE_SOURCE = tb/cfr_slot_probe.sv
PROBE_BIN = $(SIM_DIR)/probe/Vcfr_tb

define probe_verdict
	bench=$$(awk '$$1 == "FIGURE" && $$2 == "all_slots_samples" {print $$3}' $(1)); \
	  probe=$$(awk '$$1 == "FIGURE" && $$2 == "probe_all_slot_cycles" {print $$3}' $(1)); \
	  echo "$(1): every slot playing on $${bench:-no} samples by the testbench, $${probe:-no} cycles in the design"; \
	  test -n "$$bench" && test "$$bench" = "$$probe"
endef

.PHONY: slot-probe slot-probe-four-state

$(PROBE_BIN): $(SIM_SOURCES) $(PROBE_SOURCE) $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)/probe
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/probe/obj -o ../Vcfr_tb \
	  $(SIM_SOURCES) $(PROBE_SOURCE) > $(SIM_DIR)/probe/build.log 2>&1 || (tail -20 $(SIM_DIR)/probe/build.log; exit 1)

slot-probe: $(addprefix slot-probe-,$(PROBE_RUNS))

slot-probe-%: $(PROBE_BIN)
	$(PROBE_BIN) +test=$* +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/probe/$*.log 2>&1; true
	$(call bench_verdict,$(SIM_DIR)/probe/$*.log)
	$(call probe_verdict,$(SIM_DIR)/probe/$*.log)

# Poppy, four-state
POPPY_FILES = $(SIM_DIR)/poppy/files.f

$(POPPY_FILES): $(SIM_SOURCES) $(DESIGN_JSON)
	mkdir -p $(dir $@)
	printf '%s\n' +define+FUNCTIONAL -nospecify --timescale 1ns/1ps $(SIM_SOURCES) > $@

bench-four-state: $(addprefix bench-four-state-,$(BENCH_RUNS))

bench-four-state-%: $(POPPY_FILES)
	poppy sim -f $(POPPY_FILES) --top cfr_tb --threads $(THREADS) --seed 1 $(call bench_plusargs,$*) \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/poppy/$*.log 2>&1; true
	$(call bench_verdict,$(SIM_DIR)/poppy/$*.log)

POPPY_PROBE_FILES = $(SIM_DIR)/poppy/probe_files.f

$(POPPY_PROBE_FILES): $(SIM_SOURCES) $(PROBE_SOURCE) $(DESIGN_JSON)
	mkdir -p $(dir $@)
	printf '%s\n' +define+FUNCTIONAL -nospecify --timescale 1ns/1ps $(SIM_SOURCES) $(PROBE_SOURCE) > $@

slot-probe-four-state: $(addprefix slot-probe-four-state-,$(PROBE_RUNS))

slot-probe-four-state-%: $(POPPY_PROBE_FILES)
	poppy sim -f $(POPPY_PROBE_FILES) --top cfr_tb --threads $(THREADS) --seed 1 +test=$* \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/poppy/probe_$*.log 2>&1; true
	$(call bench_verdict,$(SIM_DIR)/poppy/probe_$*.log)
	$(call probe_verdict,$(SIM_DIR)/poppy/probe_$*.log)

# Port comparison with an earlier release. The testbench runs once on that
# release's RTL and once on the current RTL, each with a port dump bound into
# cfr_top, and every line of the two dumps must agree. The testbench and its
# cases may only have gained lines since that release. The default is the
# folded RTL of release 1.4, the function that release 1.5 keeps.
COMPARE_RELEASE ?= b766f97
COMPARE_DIR ?= build/compare
COMPARE_RELEASE_SIDE ?= $(COMPARE_DIR)/release
COMPARE_RELEASE_ROOT = $(COMPARE_RELEASE_SIDE)/$(COMPARE_RELEASE)
COMPARE_CURRENT_ROOT ?= .
COMPARE_CURRENT_SIDE ?= $(COMPARE_DIR)/current
COMPARE_CURRENT_LABEL ?= $(if $(filter .,$(COMPARE_CURRENT_ROOT)),RTL $(shell git log -1 --format=%h -- rtl $(DESIGN_JSON))$\
  $(shell git diff --quiet HEAD -- rtl $(DESIGN_JSON) || echo ' with local changes'),RTL in $(COMPARE_CURRENT_ROOT))
COMPARE_SUMMARY ?= $(COMPARE_DIR)/summary.txt
COMPARE_SOURCE = compare/cfr_port_dump.sv
BENCH_DATA ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["data"]))' $(DESIGN_JSON))

# RTL files of the design.json in a folder, with the folder's path
compare_rtl = python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], name) \
  for name in json.load(open(os.path.join(sys.argv[1], "design.json")))["files"]))' $(1)

COMPARE_PORTS = python3 scripts/compare_ports.py --runs $(BENCH_RUNS)
COMPARE_DUMPS = $(foreach side,$(COMPARE_RELEASE_SIDE) $(COMPARE_CURRENT_SIDE),$(BENCH_RUNS:%=$(side)/%.dump))

.PHONY: compare-release compare-release-dumps compare-release-bad

compare-release: compare-release-dumps
	test -z "$$(git diff --numstat $(COMPARE_RELEASE) -- $(BENCH) $(BENCH_DATA) | awk '$$2 != 0')" \
	  || { echo "the testbench or its cases drop lines of $(COMPARE_RELEASE)"; exit 1; }
	$(COMPARE_PORTS) --release $(COMPARE_RELEASE_SIDE) --current $(COMPARE_CURRENT_SIDE) \
	  --labels "release $(COMPARE_RELEASE)" "$(COMPARE_CURRENT_LABEL)" --summary $(COMPARE_SUMMARY)

compare-release-dumps: $(COMPARE_DUMPS)

# Release RTL, taken from its commit
$(COMPARE_RELEASE_ROOT)/design.json:
	rm -rf $(@D)
	mkdir -p $(@D)
	git show $(COMPARE_RELEASE):design.json > $(@D)/release.json
	git archive $(COMPARE_RELEASE) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(@D)/release.json) | tar -x -C $(@D)
	mv $(@D)/release.json $@

define compare_build
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../Vcfr_tb $$($(call compare_rtl,$(1))) \
	  $(BENCH) $(SRAM_MODELS) $(CELL_MODELS) $(COMPARE_SOURCE) > $(@D)/build.log 2>&1 \
	  || (tail -20 $(@D)/build.log; exit 1)
endef

$(COMPARE_RELEASE_SIDE)/Vcfr_tb: $(COMPARE_RELEASE_ROOT)/design.json $(BENCH) $(COMPARE_SOURCE)
	$(call compare_build,$(COMPARE_RELEASE_ROOT))

$(COMPARE_CURRENT_SIDE)/Vcfr_tb: $(COMPARE_CURRENT_ROOT)/design.json $(BENCH) $(COMPARE_SOURCE) \
    $(if $(wildcard $(COMPARE_CURRENT_ROOT)/design.json),$(shell $(call compare_rtl,$(COMPARE_CURRENT_ROOT))))
	$(call compare_build,$(COMPARE_CURRENT_ROOT))

# The verdict of each run is read by the comparison, so a failing run still leaves its dump
define compare_run
	$< $(call bench_plusargs,$*) +period_ns=$(CLOCK_PERIOD_NS) +port_dump=$@ > $(basename $@).log 2>&1; true
endef

$(COMPARE_RELEASE_SIDE)/%.dump: $(COMPARE_RELEASE_SIDE)/Vcfr_tb
	$(compare_run)

$(COMPARE_CURRENT_SIDE)/%.dump: $(COMPARE_CURRENT_SIDE)/Vcfr_tb
	$(compare_run)

# Bad inputs, each of which the comparison must refuse: the current RTL with
# one bit planted, and damaged copies of the current dumps
COMPARE_BAD_DIR ?= build/compare_bad
COMPARE_PLANTED = $(COMPARE_BAD_DIR)/planted

$(COMPARE_PLANTED)/source/design.json: $(RTL) $(DESIGN_JSON) scripts/damage_compare.py
	python3 scripts/damage_compare.py plant --design $(DESIGN_JSON) --out $(@D)

compare-release-bad: compare-release-dumps $(COMPARE_PLANTED)/source/design.json
	$(MAKE) compare-release-dumps COMPARE_CURRENT_ROOT=$(COMPARE_PLANTED)/source COMPARE_CURRENT_SIDE=$(COMPARE_PLANTED)
	python3 scripts/damage_compare.py check --release $(COMPARE_RELEASE_SIDE) --current $(COMPARE_CURRENT_SIDE) \
	  --planted $(COMPARE_PLANTED) --out $(COMPARE_BAD_DIR) -- $(COMPARE_PORTS)
