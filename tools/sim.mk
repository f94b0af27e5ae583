# Testbench rules for Verilator and Poppy, included by the top Makefile

DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_RUNS ?= workload full_load directed split stream regs reset_core reset_cfg reset_tap tap bist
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
	$(VERILATOR_BIN) +test=$* +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/verilator/$*.log 2>&1; true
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
	poppy sim -f $(POPPY_FILES) --top cfr_tb --threads $(THREADS) --seed 1 +test=$* \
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
