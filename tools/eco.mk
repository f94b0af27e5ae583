# Release 1.4: the metal-only fix on release 1.3's database, included by the
# top Makefile. The frozen design's sources stay as they are; the patches of
# eco/ are applied to a copy in ECO_DIR, and every rule here reads that copy.

ECO_DIR ?= build/eco
PYTHON_EXE ?= python3
ECO_COPY = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
# Runs that the patches add, each continuing a run of release 1.3 (RUN=NAME)
ECO_THEN = split=split_hold
ECO_DESIGN_JSON = $(ECO_DIR)/design.json
ECO_NETLIST = $(ECO_DIR)/synth/cfr_top.v
ECO_SIM_DIR = $(ECO_DIR)/tb
ECO_FROZEN_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))' design.json)

.PHONY: eco-source eco-synth eco-bench eco-bench-four-state eco-model-test eco-cases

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
	python3 eco/design_json.py --copy $(ECO_COPY) $(addprefix --then ,$(ECO_THEN)) --output $@

# The patched model's own tests, and the vectors of the new runs
eco-model-test: $(ECO_DESIGN_JSON)
	python3 -m pytest -q $(ECO_COPY)/model

eco-cases: $(ECO_DESIGN_JSON)
	python3 $(ECO_COPY)/model/gen_cases.py --only-new

# Every run of the patched bench on the patched RTL, as the patched
# design.json lists them: release 1.3's runs, the new ones each run after
# the run it continues
ECO_THEN_FIRST = $(foreach pair,$(ECO_THEN),$(word 1,$(subst =, ,$(pair))))
eco_then_name = $(word 2,$(subst =, ,$(filter $(1)=%,$(ECO_THEN))))
eco_then_log = $(ECO_SIM_DIR)/$(1)/$(2)_then_$(call eco_then_name,$(2)).log
ECO_SIM = DESIGN_JSON=$(ECO_DESIGN_JSON) SIM_DIR=$(ECO_SIM_DIR)

eco-bench: $(ECO_DESIGN_JSON)
	$(MAKE) $(ECO_SIM) $(addprefix bench-,$(filter-out $(ECO_THEN_FIRST),$(BENCH_RUNS))) \
	  $(addprefix eco-bench-then-,$(ECO_THEN_FIRST))

eco-bench-four-state: $(ECO_DESIGN_JSON)
	$(MAKE) $(ECO_SIM) $(addprefix bench-four-state-,$(filter-out $(ECO_THEN_FIRST),$(BENCH_RUNS))) \
	  $(addprefix eco-bench-four-state-then-,$(ECO_THEN_FIRST))

# A continued run. These rules are made by the calls above, which build the
# patched bench; the paths under ECO_SIM_DIR keep them from running the
# frozen bench when called on their own.
eco-bench-then-%: $(ECO_SIM_DIR)/verilator/Vcfr_tb
	$< +test=$* +then=$(call eco_then_name,$*) +period_ns=$(CLOCK_PERIOD_NS) > $(call eco_then_log,verilator,$*) 2>&1; true
	$(call bench_verdict,$(call eco_then_log,verilator,$*))

eco-bench-four-state-then-%: $(ECO_SIM_DIR)/poppy/files.f
	poppy sim -f $< --top cfr_tb --threads $(THREADS) --seed 1 +test=$* +then=$(call eco_then_name,$*) \
	  +period_ns=$(CLOCK_PERIOD_NS) > $(call eco_then_log,poppy,$*) 2>&1; true
	$(call bench_verdict,$(call eco_then_log,poppy,$*))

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

eco-layout: $(ECO_PNR)/9_eco.odb

$(ECO_PNR)/10_edit.def: eco/split_hold.tcl $(ECO_START_ODB) $(ECO_RELEASE_DIGESTS)
	grep -v '^#' $(ECO_RELEASE_DIGESTS) | sha256sum --check --strict - \
	  || { echo "the rebuilt start is not release 1.3 as signed off"; exit 1; }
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

$(ECO_PNR)/9_eco.odb: $(ECO_PNR)/eco.def eco/finish_fix.tcl $(PNR_MODE_SDC)
	$(ECO_RUN) -log $(ECO_PNR)/12_eco.log eco/finish_fix.tcl > /dev/null \
	  || (grep -v '^\[INFO' $(ECO_PNR)/12_eco.log | tail -20; rm -f $@; exit 1)
	grep '^ECO:' $(ECO_PNR)/12_eco.log
	grep -q '^ECO: nets over the antenna ratio: 0$$' $(ECO_PNR)/12_eco.log || (echo "antenna violations after the fix"; rm -f $@; exit 1)

$(ECO_PNR)/eco.v: $(ECO_PNR)/9_eco.odb ;

# GDS of the fix, with release 1.3's cell and memory layouts
eco-gds-fix: $(ECO_PNR)/eco.gds

$(ECO_PNR)/eco.gds: $(ECO_PNR)/9_eco.odb $(GDS_SCRIPT)
	klayout -zz -r $(GDS_SCRIPT) -rd def_file=$(abspath $(ECO_PNR)/eco.def) \
	  -rd layout_list=$(abspath $(PNR_RESULTS)/final_layouts.txt) -rd gds_file=$(abspath $@) \
	  > $(ECO_PNR)/eco_gds.log 2>&1 || (tail -20 $(ECO_PNR)/eco_gds.log; rm -f $@; exit 1)

# Chain order of the fix: release 1.3's chains with the new flop stitched in
$(ECO_PNR)/scan_chains.txt: $(ECO_PNR)/10_edit.def eco/chain_order.py
	python3 eco/chain_order.py --chains $(PNR_RESULTS)/scan_chains.txt --insert $(ECO_PNR)/scan_insert.txt \
	  --def $(ECO_PNR)/10_edit.def --output $@

# Netlist checks of the fix: scan flush through the renewed chains, the
# four-state reset (CTRL, with the new flop, must read zero after each
# reset), the patched RTL's four-state reset, and gate-level BIST with and
# without a stuck bit
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CHECKED_NETLIST = $(ECO_PNR)/eco.v
ECO_CHAINS = $(ECO_PNR)/scan_chains.txt
ECO_XCHECK_READS = --read-expect 0x004=0

.PHONY: eco-netlist-checks eco-scan-flush eco-xcheck eco-xcheck-rtl eco-gate-bist eco-gate-bist-fault eco-xcheck-bad

eco-netlist-checks: eco-scan-flush eco-xcheck eco-xcheck-rtl eco-gate-bist eco-gate-bist-fault

eco-scan-flush: $(ECO_CHAINS)
	python3 scripts/scan_flush.py --netlist $(ECO_CHECKED_NETLIST) --chains $(ECO_CHAINS) --models $(CHECK_MODELS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(ECO_CHECKS_DIR)/scan_flush --timeout $(CHECKS_TIMEOUT_S)

eco-xcheck:
	python3 scripts/xcheck.py --netlist $(ECO_CHECKED_NETLIST) --models $(CHECK_MODELS) $(ECO_XCHECK_READS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(ECO_CHECKS_DIR)/xcheck --timeout $(CHECKS_TIMEOUT_S)

eco-xcheck-rtl: $(ECO_DESIGN_JSON)
	python3 scripts/xcheck.py --rtl $(ECO_DESIGN_JSON) --models $(CHECK_MODELS) $(ECO_XCHECK_READS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(ECO_CHECKS_DIR)/xcheck_rtl --timeout $(CHECKS_TIMEOUT_S)

eco-gate-bist:
	python3 scripts/gate_bist.py --netlist $(ECO_CHECKED_NETLIST) --models $(CHECK_MODELS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(ECO_CHECKS_DIR)/gate_bist --timeout $(CHECKS_TIMEOUT_S)

eco-gate-bist-fault:
	python3 scripts/gate_bist.py --netlist $(ECO_CHECKED_NETLIST) --models $(CHECK_MODELS) \
	  --simulate '$(CHECK_SIMULATOR)' --out $(ECO_CHECKS_DIR)/gate_bist_fault --timeout $(CHECKS_TIMEOUT_S) \
	  --stuck '$(GATE_BIST_STUCK)' --fault-expected

# The read check must refuse a wrong expectation: CTRL read as 2 after reset
eco-xcheck-bad:
	! python3 scripts/xcheck.py --netlist $(ECO_CHECKED_NETLIST) --models $(CHECK_MODELS) --read-expect 0x004=2 \
	  --simulate '$(CHECK_SIMULATOR)' --out $(ECO_CHECKS_DIR)/xcheck_bad --timeout $(CHECKS_TIMEOUT_S)

# Floorplan check of the fix: the unused spares against their plan, the
# used ones against the fix's list. The bad case lists the used spares
# without the OR gate of the step term, which must then fail as a spare
# whose output is not open.
ECO_USED_SPARES = $(ECO_PNR)/used_spares.txt
ECO_FLOORPLAN_ARGS = --placed $(ECO_PNR)/eco.def --swapped $(PNR_RESULTS)/2_scan_swap.def \
  --chains $(ECO_CHAINS) --taps $(PNR_RESULTS)/supply_taps.toml
ECO_UNLISTED_SPARE = spare_c04_r05_or2_0

.PHONY: eco-check-floorplan eco-check-floorplan-bad

eco-check-floorplan: $(ECO_PNR)/eco.def $(ECO_CHAINS)
	python3 scripts/check_floorplan.py $(ECO_FLOORPLAN_ARGS) --used $(ECO_USED_SPARES)

eco-check-floorplan-bad: $(ECO_PNR)/eco.def $(ECO_CHAINS)
	grep -q '^$(ECO_UNLISTED_SPARE) ' $(ECO_USED_SPARES)
	grep -v '^$(ECO_UNLISTED_SPARE) ' $(ECO_USED_SPARES) > $(ECO_PNR)/used_spares_bad.txt
	! python3 scripts/check_floorplan.py $(ECO_FLOORPLAN_ARGS) --used $(ECO_PNR)/used_spares_bad.txt

# Flow timing against sign-off's on the fix's layout, with the ECO's own
# sign-off run as the reference. Extraction only: the fix's database is
# read from its DEF and holds no global route to estimate from.
ECO_CORRELATION_DIR = $(ECO_DIR)/correlation
ECO_CORRELATION_TIMING = build/signoff/cfr_eco/timing/func
ECO_CORRELATION_ARGS = --setup-timing $(ECO_CORRELATION_TIMING)/slow_1p08V_125C \
  --hold-timing $(ECO_CORRELATION_TIMING)/fast_1p32V_m40C

.PHONY: eco-correlation
eco-correlation:
	test -s $(ECO_PNR)/9_eco.odb && test -d $(ECO_CORRELATION_TIMING)
	mkdir -p $(ECO_CORRELATION_DIR)
	python3 scripts/correlation.py $(ECO_CORRELATION_ARGS) endpoints --output $(ECO_CORRELATION_DIR)/endpoints.txt
	for parasitics in extract; do \
	  CORRELATION_DB=$(abspath $(ECO_PNR))/9_eco.odb CORRELATION_WIRE_RC=$(CORRELATION_WIRE_RC) \
	  CORRELATION_PARASITICS=$$parasitics CORRELATION_ENDPOINTS=$(abspath $(ECO_CORRELATION_DIR))/endpoints.txt \
	  CORRELATION_REPORT=$(abspath $(ECO_CORRELATION_DIR))/$(CORRELATION_WIRE_RC)_$$parasitics.tsv \
	  PNR_RESULTS=$(abspath $(ECO_PNR)) laypnr -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(ECO_CORRELATION_DIR)/$(CORRELATION_WIRE_RC)_$$parasitics.log flow/correlation.tcl > /dev/null || exit 1; \
	  echo "$(CORRELATION_WIRE_RC) wire values, $$parasitics:"; \
	  python3 scripts/correlation.py $(ECO_CORRELATION_ARGS) compare \
	    --flow $(ECO_CORRELATION_DIR)/$(CORRELATION_WIRE_RC)_$$parasitics.tsv || exit 1; \
	done

# Release 1.3 as signed off: digests of the rebuilt netlist, the ECO's DEF
# and netlist. The fix starts only from a rebuild that equals them.
# eco-release-digests writes the file again from a rebuild.
ECO_RELEASE_DIGESTS = eco/release_1.3.sha256
ECO_RELEASE_FILES = $(NETLIST) $(PNR_RESULTS)/eco.def $(PNR_RESULTS)/eco.v

.PHONY: eco-release-check eco-release-digests

eco-release-check: $(ECO_START_ODB)
	grep -v '^#' $(ECO_RELEASE_DIGESTS) | sha256sum --check --strict -

eco-release-digests: $(ECO_START_ODB)
	{ echo "# Generated by make eco-release-digests from a rebuild of release 1.3; the fix checks it"; \
	  sha256sum $(ECO_RELEASE_FILES); } > $(ECO_RELEASE_DIGESTS)

# Masks of the fix: release 1.3's GDS against release 1.4's, layer by
# layer. Only the layers of the plan may differ.
ECO_MASKS = Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
ECO_LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-masks eco-masks-bad

eco-masks: $(ECO_PNR)/eco.gds
	$(PYTHON_EXE) eco/mask_diff.py --before $(PNR_RESULTS)/eco.gds --after $< --layers $(ECO_LAYER_NAMES) \
	  --may-change $(ECO_MASKS) --threads $(THREADS) --output $(ECO_DIR)/masks.inc

# The comparison must refuse the fix when Metal5 is left out of the plan
eco-masks-bad: $(ECO_PNR)/eco.gds
	! $(PYTHON_EXE) eco/mask_diff.py --before $(PNR_RESULTS)/eco.gds --after $< --layers $(ECO_LAYER_NAMES) \
	  --may-change $(filter-out Metal5,$(ECO_MASKS)) --threads $(THREADS)

# Before-and-after table of the fix against release 1.3, from both whole
# sign-off runs and the mask comparison (reads results, rebuilds nothing)
ECO_BEFORE_LABEL ?= release 1.3
ECO_AFTER_LABEL ?= release 1.4

.PHONY: eco-compare

eco-compare:
	python3 eco/eco_compare.py --before build/signoff/cfr/report.json --after build/signoff/cfr_eco/report.json \
	  --before-label "$(ECO_BEFORE_LABEL)" --after-label "$(ECO_AFTER_LABEL)" --def $(ECO_PNR)/eco.def --start-def $(ECO_START_DEF) \
	  --used $(ECO_USED_SPARES) --changed $(ECO_PNR)/changed_nets.txt --masks $(ECO_DIR)/masks.inc \
	  --output $(ECO_DIR)/eco_compare.inc

# Pictures of the fix: the whole block and a zoom on the changed nets, each
# with the nets and the used spares picked out. The router draws no
# pictures, so OpenROAD's viewer does.
.PHONY: eco-picture
eco-picture: $(ECO_PNR)/eco_changed.png

$(ECO_PNR)/eco_changed.png: eco/picture.tcl flow/settings.tcl $(ECO_PNR)/eco.def
	PICTURE_DEF=$(abspath $(ECO_PNR)/eco.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_ZOOM_PNG=$(abspath $(ECO_PNR)/eco_changed_zoom.png) PICTURE_NETS=$(abspath $(ECO_PNR)/changed_nets.txt) \
	  PICTURE_CELLS=$(abspath $(ECO_USED_SPARES)) PNR_RESULTS=$(abspath $(ECO_PNR)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit eco/picture.tcl > $(ECO_PNR)/eco_picture.log 2>&1 \
	  || (grep -v '^\[INFO' $(ECO_PNR)/eco_picture.log | tail -20; rm -f $@ $(ECO_PNR)/eco_changed_zoom.png; exit 1)

$(ECO_PNR)/eco_changed_zoom.png: $(ECO_PNR)/eco_changed.png ;
