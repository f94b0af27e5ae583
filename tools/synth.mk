# Synthesis and equivalence rules, included by the top Makefile

DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_DIR ?= build/synth
NETLIST ?= $(SYNTH_DIR)/cfr_top.v
# The TAP mode holds only scan_en, so it times every path of the three
# at-speed modes, the BIST and the test-mode fan-out included.
SDC ?= constraints/cfr_tap.sdc
THREADS ?= 4
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_WALL_S ?= 3600

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: synth equiv

synth: $(NETLIST)

$(NETLIST): tools/synth.tcl $(RTL) $(wildcard constraints/*.sdc) $(DESIGN_JSON)
	mkdir -p $(dir $@)
	rm -rf $(dir $@)stages
	gatesyn tools/synth.tcl $@ $(SDC) $(THREADS) $(RTL) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E '^(Warning|Note): \[(FLOW-040|FLOW-046|OUT-012|SDC-)' $(dir $@)synth.log || true

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so the job runs in the real folder with inputs one below.
# The scan outputs are gated by the test mode register, which the RTL lacks,
# so both sides are compared without them (scan_en is held at 0).
EQUIV_DROPPED_PORTS ?= scan_out
equiv: $(EQUIV_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top cfr_top --lib $(STDCELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_DROPPED_PORTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	python3 scripts/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_DROPPED_PORTS)
	cp -r $(dir $(NETLIST))stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/cfr_job.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

# The final netlist, ECO and spares included, against the RTL. It stands in for
# sign-off's rtl check, whose register pairing is open (signoff/pending).
EQUIV_FINAL_DIR ?= build/equiv_final
.PHONY: equiv-final equiv-final-bad
equiv-final:
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/eco.v EQUIV_DIR=$(EQUIV_FINAL_DIR)/run

# It must refuse a copy of the final netlist whose buffer on m_axis_b0_tdata[0]
# is an inverter, and name that cell as the suspect
equiv-final-bad:
	rm -rf $(EQUIV_FINAL_DIR)_bad
	mkdir -p $(EQUIV_FINAL_DIR)_bad
	python3 scripts/plant_netlist_fault.py $(PNR_RESULTS)/eco.v $(EQUIV_FINAL_DIR)_bad/eco_bad.v
	! $(MAKE) equiv EQUIV_NETLIST=$(EQUIV_FINAL_DIR)_bad/eco_bad.v EQUIV_DIR=$(EQUIV_FINAL_DIR)_bad/run \
	  > $(EQUIV_FINAL_DIR)_bad/equiv.log 2>&1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_FINAL_DIR)_bad/equiv.log
	grep -q 'suspect: .*(sg13g2_inv_[0-9]*) net m_axis_b0_tdata\[0\]' $(EQUIV_FINAL_DIR)_bad/equiv.log
	@echo "equiv-final-bad: the planted inverter was refused"

# Area by unit: the same synthesis with every unit kept as a module
UNITS_DIR ?= build/synth_units
UNITS_LABEL ?= the working tree

.PHONY: synth-units
synth-units:
	mkdir -p $(UNITS_DIR)
	gatesyn tools/synth_units.tcl $(UNITS_DIR)/cfr_top.v $(SDC) $(THREADS) $(RTL) > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; exit 1)
	python3 scripts/unit_area.py $(UNITS_DIR)/synth.log --label "$(UNITS_LABEL)" --out $(UNITS_DIR)/units.inc
