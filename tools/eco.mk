# Release 1.4: the metal-only fix on release 1.3's database, included by the
# top Makefile. The frozen design's sources stay as they are; the patches of
# eco/ are applied to a copy in ECO_DIR, and every rule here reads that copy.

ECO_DIR ?= build/eco
ECO_COPY = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RUNS = split_hold
ECO_DESIGN_JSON = $(ECO_DIR)/design.json
ECO_NETLIST = $(ECO_DIR)/synth/cfr_top.v
ECO_SIM_DIR = $(ECO_DIR)/tb
ECO_FROZEN_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))' design.json)

.PHONY: eco-source eco-synth eco-bench eco-model-test eco-cases

eco-source: $(ECO_DESIGN_JSON)

# The copy is made afresh from the frozen sources each time, so that a
# patch never applies on top of itself.
$(ECO_DESIGN_JSON): $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) design.json eco/design_json.py
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_COPY) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_json.py --copy $(ECO_COPY) $(addprefix --run ,$(ECO_RUNS)) --output $@

# The patched model's own tests, and the vectors of the new runs
eco-model-test: $(ECO_DESIGN_JSON)
	python3 -m pytest -q $(ECO_COPY)/model

eco-cases: $(ECO_DESIGN_JSON)
	python3 $(ECO_COPY)/model/gen_cases.py --only-new

# Every run of the patched bench on the patched RTL: release 1.3's runs and
# the new ones
eco-bench: $(ECO_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(ECO_DESIGN_JSON) SIM_DIR=$(ECO_SIM_DIR) \
	  BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

# Synthesis of the patched RTL, with the frozen design's script and
# constraints; equivalence and the rtl check of the ECO's sign-off read it
# (the netlist's own rule is synth.mk's, under these names)
eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$(ECO_NETLIST)

# The fix on release 1.3's finished database. Each step leaves its result
# in ECO_PNR; the router sees the changed nets alone, every other wire held
# as fixed special wiring (eco/hold_wires.py).
ECO_PNR = $(ECO_DIR)/pnr
ECO_START_ODB = $(PNR_RESULTS)/9_eco.odb
ECO_START_DEF = $(PNR_RESULTS)/eco.def
ECO_RUN = ECO_OUT=$(abspath $(ECO_PNR)) PNR_RESULTS=$(abspath $(ECO_PNR)) laypnr -no_splash -threads $(PNR_THREADS) -exit
ECO_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: eco-layout eco-gds-fix

eco-layout: $(ECO_PNR)/12_eco.odb

$(ECO_PNR)/10_edit.def: eco/split_hold.tcl $(ECO_START_ODB)
	mkdir -p $(ECO_PNR)
	ECO_START_ODB=$(abspath $(ECO_START_ODB)) $(ECO_RUN) -log $(ECO_PNR)/10_edit.log eco/split_hold.tcl > /dev/null \
	  || (grep -v '^\[INFO' $(ECO_PNR)/10_edit.log | tail -20; rm -f $@; exit 1)
	grep '^ECO:' $(ECO_PNR)/10_edit.log

$(ECO_PNR)/11_scratch.def: $(ECO_PNR)/10_edit.def eco/hold_wires.py
	python3 eco/hold_wires.py scratch --edited $< --changed $(ECO_PNR)/changed_nets.txt \
	  --tech-lef $(ECO_TECH_LEF) --output $@

# The router's own check must find nothing on the changed nets; the held
# wires' copies are drawn out to cover the real ones and are not judged here
$(ECO_PNR)/11_scratch_routed.def: $(ECO_PNR)/11_scratch.def eco/route_changed.tcl
	$(ECO_RUN) -log $(ECO_PNR)/11_route.log eco/route_changed.tcl > /dev/null \
	  || (grep -v '^\[INFO' $(ECO_PNR)/11_route.log | tail -20; rm -f $@; exit 1)
	python3 eco/route_violations.py --report $(ECO_PNR)/11_scratch_drc.rpt --changed $(ECO_PNR)/changed_nets.txt \
	  || (rm -f $@; exit 1)

$(ECO_PNR)/eco.def: $(ECO_PNR)/11_scratch_routed.def eco/hold_wires.py
	python3 eco/hold_wires.py splice --edited $(ECO_PNR)/10_edit.def --changed $(ECO_PNR)/changed_nets.txt \
	  --routed $< --output $@

$(ECO_PNR)/12_eco.odb: $(ECO_PNR)/eco.def eco/finish_fix.tcl $(PNR_MODE_SDC)
	$(ECO_RUN) -log $(ECO_PNR)/12_eco.log eco/finish_fix.tcl > /dev/null \
	  || (grep -v '^\[INFO' $(ECO_PNR)/12_eco.log | tail -20; rm -f $@; exit 1)
	grep '^ECO:' $(ECO_PNR)/12_eco.log
	grep -q '^ECO: nets over the antenna ratio: 0$$' $(ECO_PNR)/12_eco.log || (echo "antenna violations after the fix"; rm -f $@; exit 1)

$(ECO_PNR)/eco.v: $(ECO_PNR)/12_eco.odb ;

# GDS of the fix, with release 1.3's cell and memory layouts
eco-gds-fix: $(ECO_PNR)/eco.gds

$(ECO_PNR)/eco.gds: $(ECO_PNR)/12_eco.odb $(GDS_SCRIPT)
	klayout -zz -r $(GDS_SCRIPT) -rd def_file=$(abspath $(ECO_PNR)/eco.def) \
	  -rd layout_list=$(abspath $(PNR_RESULTS)/final_layouts.txt) -rd gds_file=$(abspath $@) \
	  > $(ECO_PNR)/eco_gds.log 2>&1 || (tail -20 $(ECO_PNR)/eco_gds.log; rm -f $@; exit 1)

# Chain order of the fix: release 1.3's chains with the new flop stitched in
$(ECO_PNR)/scan_chains.txt: $(ECO_PNR)/10_edit.def eco/chain_order.py
	python3 eco/chain_order.py --chains $(PNR_RESULTS)/scan_chains.txt --insert $(ECO_PNR)/scan_insert.txt \
	  --def $(ECO_PNR)/10_edit.def --output $@
