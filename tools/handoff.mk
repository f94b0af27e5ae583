# Hand-off views of the signed-off layout, included by the top Makefile
#
# The views are made from the ECO's layout in PNR_RESULTS and from the
# parasitics of the whole sign-off run in SIGNOFF_OUT. They follow the
# sign-off report, so a new sign-off run remakes them; they never start
# the layout flow themselves.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
SIGNOFF_OUT ?= build/signoff/cfr
HANDOFF_TOP = cfr_top
HANDOFF_MODES = func scan_shift scan_capture bist tap
HANDOFF_CORNERS = slow typ fast
SPEF_slow = slow_1p08V_125C
SPEF_typ = typ_1p20V_25C
SPEF_fast = fast_1p32V_m40C

HANDOFF_SIGNED = $(SIGNOFF_OUT)/report.json
HANDOFF_LAYOUT = $(PNR_RESULTS)/9_eco.odb $(PNR_RESULTS)/eco.def $(PNR_RESULTS)/eco.gds $(PNR_RESULTS)/scan_chains.txt
HANDOFF_ENV = PNR_RESULTS=$(abspath $(PNR_RESULTS)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
HANDOFF_RUN = laypnr -no_splash -threads $(PNR_THREADS) -exit
HANDOFF_TIMING = tools/handoff_timing.tcl

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_TOP), .gds .lef .v _pg.v _scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc)))

.PHONY: handoff check-views check-views-bad

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# The layout must be the one that sign-off judged
define handoff_layout_check
for file in $(HANDOFF_LAYOUT); do \
  test -s $$file || { echo "no $$file"; exit 1; }; \
  test ! $$file -nt $(HANDOFF_SIGNED) || { echo "$$file is newer than the sign-off run $(HANDOFF_SIGNED)"; exit 1; }; \
done
endef

$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_SIGNED)
	@$(handoff_layout_check)
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_RESULTS)/eco.gds $@

$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_SIGNED)
	mkdir -p $(HANDOFF_DIR)
	cp $(SIGNOFF_OUT)/parasitics/$(SPEF_$*).spef $@

$(HANDOFF_DIR)/$(HANDOFF_TOP)_scan_chains.txt: scripts/handoff_views.py $(HANDOFF_SIGNED)
	@$(handoff_layout_check)
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_views.py chains $(PNR_RESULTS)/scan_chains.txt $@

# Abstract and netlists, from one session
$(HANDOFF_WORK)/$(HANDOFF_TOP)_raw.lef $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_DIR)/$(HANDOFF_TOP)_pg.v &: \
    flow/handoff_abstract.tcl flow/settings.tcl $(HANDOFF_SIGNED)
	@$(handoff_layout_check)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_ABSTRACT=$(abspath $(HANDOFF_WORK))/$(HANDOFF_TOP)_raw.lef \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null

$(HANDOFF_DIR)/$(HANDOFF_TOP).lef: $(HANDOFF_WORK)/$(HANDOFF_TOP)_raw.lef scripts/handoff_views.py
	python3 scripts/handoff_views.py lef $< $(PNR_RESULTS)/eco.def $@

# Timing models, one mode and corner a session, so that no model takes
# another mode's constraints or another corner's clock arrivals
define handoff_model_rule
$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).lib: flow/handoff_model.tcl flow/handoff_corner.tcl flow/settings.tcl \
    $(HANDOFF_TIMING) $(PNR_MODE_SDC) $(HANDOFF_SIGNED)
	@$$(handoff_layout_check)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SCRIPT=flow/handoff_model.tcl \
	  HANDOFF_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(SPEF_$(2)).spef \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model_$(1)_$(2).log $(HANDOFF_TIMING) > /dev/null
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# Constraints, one corner a session
define handoff_sdc_rule
$(addprefix $(HANDOFF_DIR)/$(HANDOFF_TOP)_,$(addsuffix _$(1).sdc,$(HANDOFF_MODES))) &: flow/handoff_sdc.tcl \
    flow/handoff_corner.tcl flow/settings.tcl $(HANDOFF_TIMING) $(PNR_MODE_SDC) $(HANDOFF_SIGNED)
	@$$(handoff_layout_check)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_SCRIPT=flow/handoff_sdc.tcl \
	  HANDOFF_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(SPEF_$(1)).spef \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/sdc_$(1).log $(HANDOFF_TIMING) > /dev/null
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(corner))))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_views.py
	python3 scripts/handoff_views.py manifest $(HANDOFF_DIR) $@

# Checks of the views
HANDOFF_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef)
CHECK_VIEWS = python3 scripts/check_views.py --def $(PNR_RESULTS)/eco.def \
  --spef-dir $(SIGNOFF_OUT)/parasitics --cell-lef $(HANDOFF_CELL_LEFS)

check-views:
	$(CHECK_VIEWS) --views $(HANDOFF_DIR)

# Damaged copies of the views, each of which the check must refuse
HANDOFF_BAD ?= build/handoff_dev/bad
check-views-bad:
	python3 scripts/damage_views.py --views $(HANDOFF_DIR) --out $(HANDOFF_BAD) -- $(CHECK_VIEWS)
