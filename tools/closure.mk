# Closure record of the layout: worst path of each path group by stage,
# mode and corner, and a map of global-route congestion. Included by the top
# Makefile after pnr.mk, or run alone with make -f tools/closure.mk.

PNR_RESULTS ?= build/pnr
PNR_THREADS ?= 4
PNR_MODE_SDC ?= $(wildcard constraints/*.sdc)
SIGNOFF_OUT ?= build/signoff/cfr
CLOSURE_OUT ?= build/closure
PYTHON ?= python3

CLOSURE_STAGES = 5_detail_place 6_cts 7_route 8_final 9_eco
CLOSURE_TABLES = $(foreach stage,$(CLOSURE_STAGES),$(CLOSURE_OUT)/$(stage)_slow.tsv $(CLOSURE_OUT)/$(stage)_fast.tsv)
CLOSURE_RUN = PNR_RESULTS=$(abspath $(PNR_RESULTS)) laypnr -no_splash -threads $(PNR_THREADS) -exit
SIGNOFF_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# One corner a session: stage, corner, parasitics, SPEF, clock tree built
define closure_groups
mkdir -p $(CLOSURE_OUT)
GROUPS_DB=$(abspath $(PNR_RESULTS)/$1.odb) GROUPS_CORNER=$2 GROUPS_PARASITICS=$3 \
  GROUPS_SPEF=$(if $4,$(abspath $4)) GROUPS_CLOCK_TREE=$5 GROUPS_TABLE=$(abspath $@) \
  $(CLOSURE_RUN) -log $(basename $@).log flow/path_groups.tcl > /dev/null || (rm -f $@; exit 1)
endef

.PHONY: closure-tables closure-record congestion-map

closure-tables: $(CLOSURE_TABLES)

# Placed stages time with the placement estimate, the placed one with
# ideal clocks. Global-route estimates are gone once the detailed routes
# stand, so the routed stages are extracted with the flow's rules, and the
# ECO's layout is timed with sign-off's own SPEF files.
$(CLOSURE_OUT)/5_detail_place_%.tsv: $(PNR_RESULTS)/5_detail_place.odb flow/path_groups.tcl $(PNR_MODE_SDC)
	$(call closure_groups,5_detail_place,$*,placement,,0)

$(CLOSURE_OUT)/6_cts_%.tsv: $(PNR_RESULTS)/6_cts.odb flow/path_groups.tcl $(PNR_MODE_SDC)
	$(call closure_groups,6_cts,$*,placement,,1)

$(CLOSURE_OUT)/7_route_%.tsv: $(PNR_RESULTS)/7_route.odb flow/path_groups.tcl $(PNR_MODE_SDC)
	$(call closure_groups,7_route,$*,extract,,1)

$(CLOSURE_OUT)/8_final_%.tsv: $(PNR_RESULTS)/8_final.odb flow/path_groups.tcl $(PNR_MODE_SDC)
	$(call closure_groups,8_final,$*,extract,,1)

$(CLOSURE_OUT)/9_eco_slow.tsv: $(PNR_RESULTS)/9_eco.odb $(SIGNOFF_SPEF_slow) flow/path_groups.tcl $(PNR_MODE_SDC)
	$(call closure_groups,9_eco,slow,spef,$(SIGNOFF_SPEF_slow),1)

$(CLOSURE_OUT)/9_eco_fast.tsv: $(PNR_RESULTS)/9_eco.odb $(SIGNOFF_SPEF_fast) flow/path_groups.tcl $(PNR_MODE_SDC)
	$(call closure_groups,9_eco,fast,spef,$(SIGNOFF_SPEF_fast),1)

# Body of the closure record, from the tables, sign-off's electrical
# reports and the ECO's log and netlists
closure-record: $(CLOSURE_OUT)/closure_record.rst

$(CLOSURE_OUT)/closure_record.rst: $(CLOSURE_TABLES) scripts/closure_record.py $(PNR_RESULTS)/9_eco.odb
	$(PYTHON) scripts/closure_record.py --tables $(CLOSURE_OUT) --stages $(CLOSURE_STAGES) \
	  --timing $(SIGNOFF_OUT)/timing --eco-log $(PNR_RESULTS)/9_eco.log \
	  --before $(PNR_RESULTS)/final.v --after $(PNR_RESULTS)/eco.v --output $@

# Congestion of the route stage's first global route, redone on the clock
# tree's database in a session that writes no database
congestion-map: $(CLOSURE_OUT)/congestion.png

$(CLOSURE_OUT)/congestion_grid.csv: $(PNR_RESULTS)/6_cts.odb flow/congestion.tcl flow/congestion_grid.tcl $(PNR_MODE_SDC)
	mkdir -p $(CLOSURE_OUT)
	CONGESTION_GRID=$(abspath $@) $(CLOSURE_RUN) -log $(CLOSURE_OUT)/congestion.log flow/congestion.tcl > /dev/null \
	  || (rm -f $@; exit 1)

$(CLOSURE_OUT)/congestion.png: $(CLOSURE_OUT)/congestion_grid.csv scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --grid $< --output $@
