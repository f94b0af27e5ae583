# Testbench rules for Verilator and Poppy, included by the top Makefile

DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_RUNS ?= workload directed split stream regs reset_core reset_cfg reset_tap tap bist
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

$(VERILATOR_BIN): $(SIM_SOURCES) $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL --top cfr_tb -Mdir $(SIM_DIR)/verilator/obj -o ../Vcfr_tb \
	  $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -20 $(SIM_DIR)/verilator/build.log; exit 1)

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(VERILATOR_BIN)
	$(VERILATOR_BIN) +test=$* +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/verilator/$*.log 2>&1; true
	$(call bench_verdict,$(SIM_DIR)/verilator/$*.log)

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
