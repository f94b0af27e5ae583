# Netlist simulations of scan shift, reset and BIST, included by the top Makefile

DESIGN_JSON ?= design.json
PNR_RESULTS ?= build/pnr
CHECKS_DIR ?= build/checks
THREADS ?= 4
CHECKS_TIMEOUT_S ?= 3600

# The layout's final netlist, the ECO's, is checked unless NETLIST is given on
# the command line (the placed one is build/pnr/5_detail_place.v). No rule here depends on
# the netlist, so that one named on the command line is never rebuilt by the
# synthesis rule of the same variable.
LAYOUT_NETLIST ?= $(PNR_RESULTS)/eco.v
CHAINS ?= $(PNR_RESULTS)/scan_chains.txt
CHECKED_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LAYOUT_NETLIST))

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
CHECK_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(CHECK_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# Poppy, four-state from X, with the kit's functional models and no timing
CHECK_SIMULATOR = poppy sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
  -f {files} --top {top}

.PHONY: netlist-checks scan-flush xcheck xcheck-rtl xcheck-bad gate-bist gate-bist-fault

netlist-checks: scan-flush xcheck xcheck-rtl xcheck-bad gate-bist gate-bist-fault

scan-flush:
	python3 scripts/scan_flush.py --netlist $(CHECKED_NETLIST) --chains $(CHAINS) --models $(CHECK_MODELS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/scan_flush --timeout $(CHECKS_TIMEOUT_S)

# CTRL must read zero after each reset
XCHECK_READS ?= --read-expect 0x004=0

xcheck:
	python3 scripts/xcheck.py --netlist $(CHECKED_NETLIST) --models $(CHECK_MODELS) $(XCHECK_READS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/xcheck --timeout $(CHECKS_TIMEOUT_S)

xcheck-rtl:
	python3 scripts/xcheck.py --rtl $(DESIGN_JSON) --models $(CHECK_MODELS) $(XCHECK_READS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/xcheck_rtl --timeout $(CHECKS_TIMEOUT_S)

gate-bist:
	python3 scripts/gate_bist.py --netlist $(CHECKED_NETLIST) --models $(CHECK_MODELS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/gate_bist --timeout $(CHECKS_TIMEOUT_S)

# The same run with one macro output bit held, which must be reported on
# that macro's fail bit alone, and over the TAP only once done is set
GATE_BIST_STUCK ?= u_slot[2].u_ram.u_macro:A_DOUT[5]:0
gate-bist-fault:
	python3 scripts/gate_bist.py --netlist $(CHECKED_NETLIST) --models $(CHECK_MODELS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/gate_bist_fault --timeout $(CHECKS_TIMEOUT_S) \
	  --stuck '$(GATE_BIST_STUCK)' --fault-expected

# The read check must refuse a wrong expectation, CTRL read as 2 after
# reset, as a wrong transfer and not through a failed run
xcheck-bad:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/xcheck.py --netlist $(CHECKED_NETLIST) --models $(CHECK_MODELS) --read-expect 0x004=2 \
	  --simulate '$(CHECK_SIMULATOR)' --out $(CHECKS_DIR)/xcheck_bad --timeout $(CHECKS_TIMEOUT_S) \
	  > $(CHECKS_DIR)/xcheck_bad.log 2>&1; status=$$?; tail -n 3 $(CHECKS_DIR)/xcheck_bad.log; \
	  test $$status -ne 0 && grep -Eq '^xcheck: FAIL, 0 unknown samples, [1-9][0-9]* wrong transfers' $(CHECKS_DIR)/xcheck_bad.log
