# Layout through detailed placement, included by the top Makefile

PNR_NETLIST ?= build/synth/cfr_top.v
PNR_SDC ?= constraints/cfr_func.sdc
PNR_RESULTS ?= build/pnr
PNR_THREADS ?= 4

# Stop at a constraint that matches nothing, or any other value that would be dropped or guessed.
# LPN-0083 only tells that estimates follow the extraction rules, as flow/wire_rc.tcl intends:
# a set_wire_rc would replace them.
PNR_FLAGS ?= --no-guess --allow LPN-0083
# From the clock tree on, every stage loads the slow and fast Liberty together
# and times the five modes as scenes, which the strict mode reports as guesses
# (STA-9719, STA-1556). Those stages run without it and are judged by their
# end-of-stage checks alone.
PNR_LATE_FLAGS ?=

PNR_SCRIPTS = flow/settings.tcl flow/scan_cells.tcl flow/clock_gates.tcl tools/pnr_stage.tcl
PNR_ENV = PNR_NETLIST=$(abspath $(PNR_NETLIST)) PNR_SDC="$(abspath $(PNR_SDC))" \
  PNR_RESULTS=$(abspath $(PNR_RESULTS))
PNR_RUN = $(PNR_ENV) laypnr $(PNR_FLAGS) -no_splash -threads $(PNR_THREADS) -exit
PNR_LATE_RUN = $(PNR_ENV) laypnr $(PNR_LATE_FLAGS) -no_splash -threads $(PNR_THREADS) -exit

# A stage is judged at its end by the checks named in its rule. One that
# fails leaves no database behind, so make runs it again.
define pnr_stage
PNR_STAGE=$< PNR_CHECKS="$1" $(PNR_RUN) -log $(basename $@).log tools/pnr_stage.tcl || (rm -f $@; exit 1)
endef

define pnr_late_stage
PNR_STAGE=$< PNR_CHECKS="$1" $(PNR_LATE_RUN) -log $(basename $@).log tools/pnr_stage.tcl || (rm -f $@; exit 1)
endef

.PHONY: floorplan grid place

floorplan: $(PNR_RESULTS)/1_floorplan.odb
grid: $(PNR_RESULTS)/3_grid.odb
place: $(PNR_RESULTS)/5_detail_place.odb

$(PNR_RESULTS)/1_floorplan.odb: flow/floorplan.tcl $(PNR_SCRIPTS) $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	$(call pnr_stage,)

$(PNR_RESULTS)/2_scan_swap.odb: flow/scan_swap.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/1_floorplan.odb
	$(call pnr_stage,)

$(PNR_RESULTS)/3_grid.odb: flow/grid.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/2_scan_swap.odb
	$(call pnr_stage,)

$(PNR_RESULTS)/4_place.odb: flow/place.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/3_grid.odb $(PNR_SDC)
	$(call pnr_stage,clocked timed)

$(PNR_RESULTS)/4_scan_stitch.odb: flow/scan_stitch.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/4_place.odb
	$(call pnr_stage,)

$(PNR_RESULTS)/4_spares.odb: flow/spares.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/4_scan_stitch.odb $(PNR_SDC)
	$(call pnr_stage,)

$(PNR_RESULTS)/5_detail_place.odb: flow/detail_place.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/4_spares.odb $(PNR_SDC)
	$(call pnr_stage,placement power_grid clocked timed)

# Layout from the clock tree to GDS. Every stage times all modes, so each
# waits on all constraint files.

PNR_MODE_SDC = $(wildcard constraints/*.sdc)
GDS_SCRIPT = flow/gds.py

.PHONY: cts route finish eco gds

cts: $(PNR_RESULTS)/6_cts.odb
route: $(PNR_RESULTS)/7_route.odb
finish: $(PNR_RESULTS)/8_final.odb
eco: $(PNR_RESULTS)/9_eco.odb
gds: $(PNR_RESULTS)/final.gds

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
PNR_CTS_OPTIONS ?= -max_skew 0.15
$(PNR_RESULTS)/6_cts.odb: flow/cts.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/5_detail_place.odb $(PNR_MODE_SDC)
	PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" $(call pnr_late_stage,placement clocked timed)

$(PNR_RESULTS)/7_route.odb: flow/route.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/6_cts.odb $(PNR_MODE_SDC)
	$(call pnr_late_stage,placement routed route_violations antennas)

$(PNR_RESULTS)/8_final.odb: flow/finish.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/7_route.odb $(PNR_MODE_SDC)
	$(call pnr_late_stage,placement power_grid routed route_violations antennas clocked timed)

# The ECO starts from the finished database and writes its own, the layout
# that is signed off and handed over; the finished one stays for comparison.
# ECO_PARASITICS names the parasitics folder of a sign-off run of the
# finished layout, whose SPEF files it then times with (the top Makefile
# gives one); empty, the ECO times with its own extraction.
ECO_PARASITICS ?=
$(PNR_RESULTS)/9_eco.odb: flow/eco.tcl $(PNR_SCRIPTS) $(PNR_RESULTS)/8_final.odb $(PNR_MODE_SDC)
	ECO_PARASITICS=$(if $(ECO_PARASITICS),$(abspath $(ECO_PARASITICS))) $(call pnr_late_stage,placement power_grid routed route_violations antennas clocked timed)

# GDS by KLayout: a routed DEF with the kit's cell and memory layouts, for
# the finished layout (gds) and for the ECO's (eco-gds)
.PHONY: eco-gds
eco-gds: $(PNR_RESULTS)/eco.gds

$(PNR_RESULTS)/final.def: $(PNR_RESULTS)/8_final.odb ;
$(PNR_RESULTS)/eco.def: $(PNR_RESULTS)/9_eco.odb ;

$(PNR_RESULTS)/%.gds: $(PNR_RESULTS)/%.def $(GDS_SCRIPT)
	klayout -zz -r $(GDS_SCRIPT) -rd def_file=$(abspath $<) \
	  -rd layout_list=$(abspath $(PNR_RESULTS)/final_layouts.txt) -rd gds_file=$(abspath $@) \
	  > $(basename $@)_gds.log 2>&1 || (tail -20 $(basename $@)_gds.log; rm -f $@; exit 1)

# Picture of the routed layout after the ECO
.PHONY: picture
picture: $(PNR_RESULTS)/eco.png

$(PNR_RESULTS)/eco.png: flow/picture.tcl $(PNR_RESULTS)/9_eco.odb
	PICTURE_DEF=$(abspath $(PNR_RESULTS)/eco.def) PICTURE_PNG=$(abspath $@) PNR_RESULTS=$(abspath $(PNR_RESULTS)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PNR_RESULTS)/eco_picture.log 2>&1

# The same layout with the spare groups picked out
.PHONY: spare-picture
spare-picture: $(PNR_RESULTS)/eco_spares.png

$(PNR_RESULTS)/eco_spares.png: flow/picture.tcl $(PNR_RESULTS)/9_eco.odb
	PICTURE_DEF=$(abspath $(PNR_RESULTS)/eco.def) PICTURE_PNG=$(abspath $@) PICTURE_HIGHLIGHT='spare_*' \
	  PNR_RESULTS=$(abspath $(PNR_RESULTS)) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(PNR_RESULTS)/eco_spares_picture.log 2>&1

# The same layout with the clock gates and the flops behind them picked out
.PHONY: gate-picture
gate-picture: $(PNR_RESULTS)/eco_gates.png

$(PNR_RESULTS)/eco_gates.png: flow/picture.tcl flow/clock_gates.tcl $(PNR_RESULTS)/9_eco.odb
	PICTURE_DEF=$(abspath $(PNR_RESULTS)/eco.def) PICTURE_PNG=$(abspath $@) PICTURE_GATES=1 \
	  PNR_RESULTS=$(abspath $(PNR_RESULTS)) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(PNR_RESULTS)/eco_gates_picture.log 2>&1
	grep '^Clock gates picked out' $(PNR_RESULTS)/eco_gates_picture.log

# Insertion delay and skew per clock on the ECO's layout, one corner a
# session, with the SPEF files of the whole sign-off run (run it first)
SIGNOFF_PARASITICS ?= build/signoff/cfr/parasitics
.PHONY: clock-report
clock-report: $(PNR_RESULTS)/9_eco.odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  CLOCK_CORNER=$${corner%%:*} CLOCK_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$${corner#*:}.spef \
	  CLOCK_REPORT=$(abspath $(PNR_RESULTS))/clock_report_$${corner%%:*}.txt PNR_RESULTS=$(abspath $(PNR_RESULTS)) \
	  laypnr -no_splash -threads $(PNR_THREADS) -exit -log $(PNR_RESULTS)/clock_report_$${corner%%:*}.log \
	  flow/clock_report.tcl > /dev/null || exit 1; \
	done

# Flow timing against sign-off's on the finished layout: sign-off's worst
# endpoints of func (setup at the slow corner, hold at the fast one) as the
# global-route estimate and our extraction read them. CORRELATION_WIRE_RC
# = platform or lef gives the wire values that the flow used before. It
# measures a layout as it stands and rebuilds nothing.
CORRELATION_DIR ?= build/correlation
CORRELATION_WIRE_RC ?= own
CORRELATION_TIMING = $(PRE_ECO_OUT)/timing/func
CORRELATION_ARGS = --setup-timing $(CORRELATION_TIMING)/slow_1p08V_125C --hold-timing $(CORRELATION_TIMING)/fast_1p32V_m40C
.PHONY: correlation
correlation:
	test -s $(PNR_RESULTS)/8_final.odb && test -d $(CORRELATION_TIMING)
	mkdir -p $(CORRELATION_DIR)
	python3 scripts/correlation.py $(CORRELATION_ARGS) endpoints --output $(CORRELATION_DIR)/endpoints.txt
	for parasitics in global_routing extract; do \
	  CORRELATION_DB=$(abspath $(PNR_RESULTS))/8_final.odb CORRELATION_WIRE_RC=$(CORRELATION_WIRE_RC) \
	  CORRELATION_PARASITICS=$$parasitics CORRELATION_ENDPOINTS=$(abspath $(CORRELATION_DIR))/endpoints.txt \
	  CORRELATION_REPORT=$(abspath $(CORRELATION_DIR))/$(CORRELATION_WIRE_RC)_$$parasitics.tsv \
	  PNR_RESULTS=$(abspath $(PNR_RESULTS)) laypnr -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(CORRELATION_DIR)/$(CORRELATION_WIRE_RC)_$$parasitics.log flow/correlation.tcl > /dev/null || exit 1; \
	  echo "$(CORRELATION_WIRE_RC) wire values, $$parasitics:"; \
	  python3 scripts/correlation.py $(CORRELATION_ARGS) compare \
	    --flow $(CORRELATION_DIR)/$(CORRELATION_WIRE_RC)_$$parasitics.tsv || exit 1; \
	done
