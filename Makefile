include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
NUM_CORES := 8
COMBINE_LANES ?= 8
RTL_FILES ?= $(wildcard $(CURDIR)/rtl/*.sv)
CONSTRAINTS ?= $(CURDIR)/constraints
SDC := $(CONSTRAINTS)/dce_func.sdc
# Synthesis reads the same constraints unless a build gives it others.
SYNTH_SDC = $(SDC)
# The mode constraints are $(CONSTRAINTS)/$(SDC_PREFIX)MODE.sdc: dce_func.sdc and dce_shift.sdc here.
SDC_PREFIX := dce_

# The layout steps read the functional constraints with scan_en left free. Held at 0, the scan enable
# tree has no slew at the timer, so repair never sizes it, and sign-off then finds slow edges at the
# scan and clock gate enables. Sign-off holds scan_en in each mode by the committed files.
FLOW_SDC := $(BUILD)/dce_flow.sdc
FLOW_SDC_EDIT := /^set_case_analysis 0 \[get_ports scan_en\]$$/d
CONFIG := flow/config.mk
# Synthesis reads tools/synth.tcl, and a build that gives another script names it here for its stamp.
SYNTH_INPUTS :=

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/dce/base
LOGS := $(BUILD)/logs/asap7/dce/base
REPORTS := $(BUILD)/reports/asap7/dce/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_LEFS := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ORFS = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) SDC_FILE=$(FLOW_SDC) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PLACE_ROUTE_EXE)

.PHONY: all synth floorplan place cts grt route final gds handoff signoff place-ci picture clock-report clean-flow FORCE

all: part-handoff grade-handoff

# STAGE STAMPS
# A stamp is rewritten only when the content of its stage's inputs changes, and each stage's result
# depends on its own stamp alone, so a stage runs again after a real change and never after a touch.
# Every stamp takes in the stamp of the stage before it, so a change reaches every later stage.
STAMP = python3 $(CURDIR)/flow/stamp.py
TOOL_VALUES := --value "$(SYNTHESIS_EXE) $(PLACE_ROUTE_EXE) $(FLOW_HOME)"

# A hand-off of a database that these stages did not build runs these rules with HANDOFF_ONLY set, and must not
# reach the stages.
HANDOFF_AFTER ?= $(STAMPS)/final

ifndef HANDOFF_ONLY
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_INPUTS) $(TOOL_VALUES) --value "COMBINE_LANES=$(COMBINE_LANES)"

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< $(CONFIG):-+SYNTHESIS+CELLS+CORNERS+FLOORPLAN flow/floorplan.py flow/pdn.tcl flow/pdn_vias.tcl flow/scan_swap.tcl \
		$(filter-out $(SYNTH_DIR)/cells.txt,$(FLOORPLAN_CELLS)) $(filter-out $(SYNTH_SDC),$(SDC)) --value "$(FLOW_SDC_EDIT)"

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< $(CONFIG):PLACEMENT flow/scan_stitch.tcl flow/port_buffers.tcl

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $< $(CONFIG):CLOCK_TREE flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_leaf_order.tcl

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< $(CONFIG):GLOBAL_ROUTE flow/grt_prepare.tcl

$(STAMPS)/route: $(STAMPS)/grt FORCE
	@$(STAMP) $@ $< $(CONFIG):DETAILED_ROUTE tools/route_repair.tcl

$(STAMPS)/final: $(STAMPS)/route FORCE
	@$(STAMP) $@ $< $(CONFIG):FINISH flow/final_prepare.tcl flow/final_timing.tcl

endif

$(STAMPS)/handoff: $(HANDOFF_AFTER) FORCE
	@$(STAMP) $@ $< Makefile:HANDOFF flow/handoff.tcl flow/handoff_extract.tcl flow/handoff_sdc.tcl flow/handoff_sdc.py \
		flow/timing_libs.tcl flow/handoff_report.py flow/clock_report.tcl tools/view_timing.tcl $(CONSTRAINTS)/$(SDC_PREFIX)func.sdc \
		$(CONSTRAINTS)/$(SDC_PREFIX)shift.sdc

FORCE:

ifndef HANDOFF_ONLY
# SYNTHESIS
synth: $(SYNTH_DIR)/dce.v

$(SYNTH_DIR)/dce.v: $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && env FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
		COMBINE_LANES=$(COMBINE_LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_SDC) TMPDIR=/tmp \
		$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

# FLOORPLAN
# The outline is sized from the cell report of synthesis. A build that keeps another run's floorplan names that
# run's report here.
FLOORPLAN_CELLS := $(SYNTH_DIR)/cells.txt

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(SYNTH_DIR)/dce.v
	python3 flow/floorplan.py --netlist $(SYNTH_DIR)/dce.v --cells $(FLOORPLAN_CELLS) \
		--macro-lef $(MACRO_LEF) $(foreach lef,$(CELL_LEFS),--cell-lef $(lef)) --output $(FLOORPLAN_DIR)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/dce.v $(RESULTS)/1_2_yosys.v
	sed '$(FLOW_SDC_EDIT)' $(SDC) > $(FLOW_SDC)
	! cmp -s $(SDC) $(FLOW_SDC) || { echo "floorplan: scan_en is not held in $(SDC)"; exit 1; }
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# ROUTING
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
final gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final | $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
endif

# HANDOFF
# Each corner's timing view, constraints and clock report come from a run with that corner alone loaded,
# because with several loaded the fast view takes the slow clock-to-output. The runs go side by side.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_JOBS ?= $(NUM_CORES)
HANDOFF_EXTRACTOR ?= openroad
HANDOFF_VIEW_TCL := $(CURDIR)/tools/view_timing.tcl

# The run label (make handoff RUN=13) is kept with the views it was given to.
RUN ?= unlabelled
CHECKS_LOGS ?= $(CURDIR)/build/checks-logs
SIGNOFF_DIR ?= $(CURDIR)/build/signoff/dce
HANDOFF_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)
HANDOFF_REPORT = python3 $(CURDIR)/flow/handoff_report.py
HANDOFF_LABEL = "$$(cat $(HANDOFF_WORK)/run)"

# The platform gives the flow no typical corner, so the runs name its libraries here.
HANDOFF_RUN = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=1 \
	'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) run

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dce_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dce_$(mode)_$(corner).sdc))
HANDOFF_REPORTS := $(addprefix $(HANDOFF)/reports/,cells.rpt scan_chains.rpt ir_drop.rpt measured.rpt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/reports/clock_$(corner).rpt)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,dce.gds dce.lef dce.v dce.spef dce_pins.csv) $(HANDOFF_VIEWS) $(HANDOFF_SDCS) \
	$(HANDOFF_REPORTS)

handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF)/MANIFEST

$(HANDOFF_WORK)/started: $(STAMPS)/handoff | $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	echo "$(RUN)" > $(HANDOFF_WORK)/run
	touch $@

$(HANDOFF)/dce.gds: $(HANDOFF_WORK)/started
	cp $(RESULTS)/6_final.gds $@

# The router's own extraction read 7% more wire capacitance than OpenROAD's, which sign-off uses, and
# moved setup by 6 ps (run 12). The hand-off parasitics are extracted as sign-off extracts them.
$(HANDOFF)/dce.spef: $(HANDOFF_WORK)/started
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_extract.tcl RUN_LOG_NAME_STEM=7_handoff_extract \
		OPENROAD_EXE=$(HANDOFF_EXTRACTOR) > /dev/null

# The views leave out the port drivers, which would enter every arc, and the OCV derates, which the router
# puts into the input checks but not into the clock-to-output arcs. The top applies its own to the block.
$(HANDOFF_WORK)/dce_views.sdc: $(HANDOFF_WORK)/started
	grep -v -e "^set_driving_cell" -e "^set_timing_derate" $(SDC) > $@
	! grep -n -e "set_driving_cell" -e "set_timing_derate" $@

$(HANDOFF)/dce_%.lib: $(HANDOFF)/dce.spef $(HANDOFF_WORK)/dce_views.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$* CORNERS=$* \
		OPENROAD_EXE=$(PLACE_ROUTE_EXE) HANDOFF_SDC=$(HANDOFF_WORK)/dce_views.sdc HANDOFF_VIEW_TCL=$(HANDOFF_VIEW_TCL) > /dev/null

$(HANDOFF)/dce.lef $(HANDOFF)/dce.v: $(HANDOFF)/dce_slow.lib ;

# The port budgets count from the registers' mean clock arrival, which the timer finds for each corner.
$(HANDOFF_SDCS): $(HANDOFF)/dce_%.sdc: $(HANDOFF)/dce.spef
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$* \
		OPENROAD_EXE=$(PLACE_ROUTE_EXE) CORNERS=$(lastword $(subst _, ,$*)) HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
		HANDOFF_MODE_SDC=$(CONSTRAINTS)/$(SDC_PREFIX)$(firstword $(subst _, ,$*)).sdc > /dev/null
	python3 $(CURDIR)/flow/handoff_sdc.py --constraints $(CONSTRAINTS)/$(SDC_PREFIX)$(firstword $(subst _, ,$*)).sdc \
		--effective $(HANDOFF_WORK)/effective_$*.sdc --arrivals $(HANDOFF_WORK)/arrivals_$*.txt \
		--reached $(HANDOFF_WORK)/reached_$*.txt --netlist $(RESULTS)/6_final.v \
		--corner $(lastword $(subst _, ,$*)) --run $(HANDOFF_LABEL) --output $@

$(HANDOFF)/dce_pins.csv $(HANDOFF)/reports/cells.rpt &: $(HANDOFF_WORK)/started
	$(HANDOFF_REPORT) layout --def $(RESULTS)/6_final.def $(foreach lef,$(HANDOFF_LEFS),--lef $(lef)) \
		--settings $(CONFIG) --settings $(FLOORPLAN_DIR)/floorplan.mk --pins $(HANDOFF)/dce_pins.csv \
		--cells $(HANDOFF)/reports/cells.rpt --run $(HANDOFF_LABEL)

$(HANDOFF)/reports/clock_%.rpt: $(HANDOFF)/dce.spef
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=7_handoff_clock_$* CORNERS=$* \
		OPENROAD_EXE=$(PLACE_ROUTE_EXE) REPORT_SDC=$(SDC) REPORT_SPEF=$(HANDOFF)/dce.spef REPORT_FILE=$@ > /dev/null

$(HANDOFF)/reports/scan_chains.rpt: $(HANDOFF_WORK)/started
	$(HANDOFF_REPORT) scan --chains $(RESULTS)/scan_chains.txt --output $@ --run $(HANDOFF_LABEL)

# Sign-off and the checks may run after the views, so these reports and the manifest are written every time.
$(HANDOFF)/reports/ir_drop.rpt: $(HANDOFF)/dce.spef FORCE
	$(HANDOFF_REPORT) ir --signoff $(SIGNOFF_DIR) --spef $(HANDOFF)/dce.spef --flow-log $(LOGS)/6_report.log \
		--output $@ --run $(HANDOFF_LABEL)

$(HANDOFF)/reports/measured.rpt: $(HANDOFF_WORK)/started FORCE
	$(HANDOFF_REPORT) measured --logs $(CHECKS_LOGS) --database $(RESULTS)/6_final.odb --output $@ \
		--run $(HANDOFF_LABEL)

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) FORCE
	$(HANDOFF_REPORT) manifest --handoff $(HANDOFF) --run-file $(HANDOFF_WORK)/run \
		$(foreach file,$(HANDOFF_FILES),--expect $(patsubst $(HANDOFF)/%,%,$(file)))

# CLOCK REPORT
# Clock arrival by sink group, scan links on one leaf and hold buffers, one corner a run.
CLOCK_REPORTS := $(foreach corner,slow fast,$(REPORTS)/clock_$(corner).rpt)

clock-report: $(CLOCK_REPORTS)

$(REPORTS)/clock_%.rpt: $(RESULTS)/6_final.gds flow/clock_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_$* CORNERS=$* \
		REPORT_SDC=$(SDC) REPORT_SPEF=$(RESULTS)/6_final.spef REPORT_FILE=$@ > /dev/null

# CHECKS
# The flow through placement fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or cell, or an open supply, in either mode.
PLACE_CHECKS := constraints macros placement supply_VDD supply_VSS

place-ci: $(RESULTS)/3_place.odb $(CONSTRAINTS)/$(SDC_PREFIX)shift.sdc flow/check_place.tcl
	for mode in func shift; do \
		log=$(LOGS)/3_check_$$mode.log; \
		rm -f $$log; \
		timeout 1800 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
			CHECK_DB=3_place.odb CHECK_MODE=$$mode SDC_FILE=$(CONSTRAINTS)/$(SDC_PREFIX)$$mode.sdc > /dev/null || { echo "place-ci: $$mode check stopped, see $$log"; exit 1; }; \
		sed -n "/^CONSTRAINTS BEGIN $$mode/,/^CONSTRAINTS END $$mode/p" $$log > $$log.sdc; \
		grep -q "^CONSTRAINTS END $$mode" $$log.sdc || { echo "place-ci: $$mode constraints not read"; exit 1; }; \
		if grep -iE "warning|error" $$log.sdc; then echo "place-ci: $$mode constraints warn"; exit 1; fi; \
		for check in $(PLACE_CHECKS); do \
			grep "^CHECK $$mode $$check pass" $$log || { grep "^CHECK $$mode $$check" $$log; echo "place-ci: $$mode $$check failed"; exit 1; }; \
		done; \
		grep -q "^CHECKS DONE $$mode failed=0" $$log || { echo "place-ci: $$mode checks incomplete"; exit 1; }; \
	done

# PICTURE
picture: $(BUILD)/placed.png

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb flow/export_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/export_def.tcl RUN_LOG_NAME_STEM=3_export EXPORT_DB=3_place > /dev/null

$(BUILD)/placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture EXPORT_DB=3_place \
		PICTURE=$@ PICTURE_RESOLUTION=0.1 OPENROAD_EXE=$(OPENROAD_VIEWER) > /dev/null

# PICTURES
# Cells by unit, and cell density beside global-route congestion, of a routed run. PICTURE_RESULTS and
# PICTURE_REPORTS can point at the folders of another run, and PICTURE_RUN names the run in the titles.
.PHONY: pictures
PICTURES ?= $(BUILD)/pictures
PICTURE_RESULTS ?= $(RESULTS)
PICTURE_REPORTS ?= $(REPORTS)
PICTURE_RUN ?= at $(shell git rev-parse --short HEAD)
PICTURE_DEF := $(PICTURE_RESULTS)/6_final.def
PICTURE_INPUTS = --def $(PICTURE_DEF) \
	$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF),--lef $(lef))

pictures: $(PICTURES)/units.png $(PICTURES)/congestion.png

$(PICTURES)/units.png: $(PICTURE_DEF) scripts/pictures.py
	mkdir -p $(PICTURES)
	python3 scripts/pictures.py units $(PICTURE_INPUTS) --title "dce $(PICTURE_RUN), routed: standard cells by unit" --output $@

# The heat map is read from the GUI, so openroad runs with -gui on an offscreen display.
$(PICTURES)/congestion.csv: $(PICTURE_DEF) flow/picture_congestion.tcl
	mkdir -p $(PICTURES)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture_congestion.tcl \
		RUN_LOG_NAME_STEM=6_picture_congestion PICTURE_DEF=$(PICTURE_DEF) PICTURE_HEATMAP=$@ \
		OPENROAD_EXE=$(OPENROAD_VIEWER) OR_ARGS=-gui > /dev/null
	test -s $@

$(PICTURES)/congestion.png: $(PICTURES)/congestion.csv $(PICTURE_REPORTS)/congestion.rpt scripts/pictures.py
	python3 scripts/pictures.py congestion $(PICTURE_INPUTS) --heatmap $< --overflow $(PICTURE_REPORTS)/congestion.rpt \
		--title "dce $(PICTURE_RUN): cell density and global-route congestion" --output $@

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(SYNTH_DIR) $(FLOORPLAN_DIR) $(STAMPS)

-include checks.mk
include release16.mk

# PROTOCOL MODELS
# Outside CI: the Murphi models of the receive protocol and the combine pipeline.
.PHONY: model model-faults
model:
	$(MAKE) -C model

model-faults:
	$(MAKE) -C model faults

# FORMAL
# The two mutants that survive sign-off's mutant check, each against its unit, with a bad mutant beside each.
.PHONY: formal
formal:
	DCE_FORMAL_BUILD=$(CURDIR)/build/formal tests/formal/run.sh
