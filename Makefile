include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
NUM_CORES := 8
COMBINE_LANES ?= 8
RTL_FILES ?= $(wildcard $(CURDIR)/rtl/*.sv)
CONSTRAINTS ?= $(CURDIR)/constraints
SDC := $(CONSTRAINTS)/dce_func.sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/results/asap7/dce/base
LOGS := $(BUILD)/logs/asap7/dce/base
REPORTS := $(BUILD)/reports/asap7/dce/base
MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
CELL_LEFS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ORFS = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) SDC_FILE=$(SDC) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PLACE_ROUTE_EXE)

.PHONY: synth floorplan place place-ci picture clean-flow

# SYNTHESIS
synth: $(SYNTH_DIR)/dce.v

$(SYNTH_DIR)/dce.v: $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && env FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
		COMBINE_LANES=$(COMBINE_LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) \
		$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/dce.v flow/config.mk
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/dce.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
$(FLOORPLAN_DIR)/floorplan.tcl: $(SYNTH_DIR)/dce.v flow/floorplan.py
	python3 flow/floorplan.py --netlist $(SYNTH_DIR)/dce.v --cells $(SYNTH_DIR)/cells.txt \
		--macro-lef $(MACRO_LEF) $(foreach lef,$(CELL_LEFS),--cell-lef $(lef)) --output $(FLOORPLAN_DIR)

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_DIR)/floorplan.tcl flow/pdn.tcl flow/config.mk
	$(ORFS) do-floorplan

# PLACEMENT
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/config.mk
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CHECKS
# The flow through placement fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or cell, or an open supply, in either mode.
PLACE_CHECKS := constraints macros placement supply_VDD supply_VSS

place-ci: $(RESULTS)/3_place.odb $(CONSTRAINTS)/dce_shift.sdc flow/check_place.tcl
	for mode in func shift; do \
		log=$(LOGS)/3_check_$$mode.log; \
		rm -f $$log; \
		timeout 1800 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
			CHECK_DB=3_place.odb CHECK_MODE=$$mode SDC_FILE=$(CONSTRAINTS)/dce_$$mode.sdc > /dev/null || { echo "place-ci: $$mode check stopped, see $$log"; exit 1; }; \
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

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(SYNTH_DIR) $(FLOORPLAN_DIR)

-include checks.mk
