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
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN_JSON) tools/synth.tcl
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$@
