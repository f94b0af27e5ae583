# Actinolite-CFR build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
export THREADS
PNR_THREADS ?= $(THREADS)

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk

SIGNOFF_CONFIG = signoff/cfr.toml
PLACED_DEF = $(PNR_RESULTS)/5_detail_place.def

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
	  --chains $(PNR_RESULTS)/scan_chains.txt

# The placed netlist, scan chains and repair buffers included, against the RTL
equiv-placed: $(PNR_RESULTS)/5_detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/5_detail_place.v

ci: test signoff-function place equiv-placed early check-floorplan

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own simulations of the final netlist. The second part always runs,
# so a failing sign-off still leaves the scan, BIST and reset results.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS); status=$$?; \
	  $(MAKE) netlist-checks NETLIST=$(PNR_RESULTS)/final.v || status=1; \
	  $(MAKE) targets || status=1; exit $$status

# Targets that the sign-off command does not judge, from its report
targets:
	python3 scripts/targets.py --def $(PNR_RESULTS)/final.def --report build/signoff/cfr/report.json

clean:
	rm -rf build/*
