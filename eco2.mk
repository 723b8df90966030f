# ECO 2
# Release 1.3 changes run 16's final database by script. Its RTL and bench changes are the patches in eco/ that
# follow release 1.2's, applied to copies of rtl/ and tb/ in build/eco2/src, so rtl/, tb/, the released flow and
# the ECO of release 1.2 stay as they are.
ECO2 := $(CURDIR)/build/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_SYNTH_DIR := $(ECO2)/synth
ECO2_RTL_PATCHES := eco/rtl.patch eco/apb_rtl.patch
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/apb_rtl.patch eco/apb_tb.patch
ECO2_VARIANT := eco2
ECO2_RESULTS := $(BUILD)/results/asap7/dce/$(ECO2_VARIANT)
ECO2_LOGS := $(BUILD)/logs/asap7/dce/$(ECO2_VARIANT)
ECO2_REPORTS := $(BUILD)/reports/asap7/dce/$(ECO2_VARIANT)
ECO2_STAMPS := $(BUILD)/stamps-eco2
ECO2_HANDOFF := $(CURDIR)/build/handoff-eco2
ECO2_HANDOFF_WORK := $(BUILD)/handoff-eco2
ECO2_RUN ?= 17
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCES)/,$(patsubst $(CURDIR)/%,%,$(RTL_FILES)))

.PHONY: eco2 eco2-sources eco2-synth eco2-equivalence eco2-handoff eco2-checks eco2-picture

eco2: $(ECO2_RESULTS)/6_final.gds

ifndef HANDOFF_ONLY
# SOURCES
$(STAMPS)/eco2-sources: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO2_PATCHES)

eco2-sources: $(ECO2)/design.json

$(ECO2)/design.json: $(STAMPS)/eco2-sources
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do \
		patch -d $(ECO2_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: "build/eco2/src/" + path if path.startswith(("rtl/", "tb/")) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# SYNTHESIS
# The RTL with both patches is synthesized as the released RTL was, and sign-off compares the ECO with it.
$(STAMPS)/eco2-synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(ECO2_RTL_PATCHES) $(SDC) tools/synth.tcl tools/tools.mk $(TOOL_VALUES) \
		--value "COMBINE_LANES=$(COMBINE_LANES)"

eco2-synth: $(ECO2_SYNTH_DIR)/dce.v

$(ECO2_SYNTH_DIR)/dce.v: $(STAMPS)/eco2-synth | $(ECO2)/design.json
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	cd $(ECO2_SYNTH_DIR) && env FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(ECO2_SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
		COMBINE_LANES=$(COMBINE_LANES) RTL_FILES="$(ECO2_RTL_FILES)" SDC_FILE=$(SDC) TMPDIR=/tmp \
		$(SYNTHESIZE) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(ECO2_SYNTH_DIR)/results.txt

# LAYOUT
# The script edits run 16's final database and writes it as the fill stage of its own variant, which the
# flow's final report and GDS steps finish. The floorplan and the scan chains are run 15's, as in run 16.
$(STAMPS)/eco2: $(STAMPS)/eco $(STAMPS)/eco2-synth FORCE
	@$(STAMP) $@ $(STAMPS)/eco $(STAMPS)/eco2-synth flow/eco2.tcl eco2.mk:LAYOUT

$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2 | $(ECO_RESULTS)/6_final.gds $(ECO2_SYNTH_DIR)/dce.v
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	cp $(ECO2_SYNTH_DIR)/dce.v $(ECO2_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_START_SDC=$(ECO_RESULTS)/6_1_fill.sdc > /dev/null \
		|| (tail -20 $(ECO2_LOGS)/6_eco.log; exit 1)
	grep "^eco: " $(ECO2_LOGS)/6_eco.log
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-gds
endif

# EQUIVALENCE
# The netlist of the RTL with both patches against that RTL. Sign-off's equiv check then proves the routed
# database equal to this netlist.
eco2-equivalence: $(ECO2_SYNTH_DIR)/dce.v
	DESIGN_JSON=$(ECO2)/design.json $(EQUIVALENCE_CHECK) $(ECO2_SYNTH_DIR)/dce.v $(ECO2_SYNTH_DIR)/stages $(ECO2)/equivalence

# HAND-OFF AND CHECKS
ECO2_OVERRIDES = HANDOFF_ONLY=1 FLOW_VARIANT=$(ECO2_VARIANT) RESULTS=$(ECO2_RESULTS) LOGS=$(ECO2_LOGS) \
	REPORTS=$(ECO2_REPORTS) STAMPS=$(ECO2_STAMPS) HANDOFF_AFTER=$(STAMPS)/eco2 HANDOFF=$(ECO2_HANDOFF) \
	HANDOFF_WORK=$(ECO2_HANDOFF_WORK) RUN=$(ECO2_RUN) SIGNOFF_DIR=$(CURDIR)/build/signoff/dce_eco2 \
	CHECKS_LOGS=$(CURDIR)/build/checks-logs

eco2-handoff: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO2_OVERRIDES)

eco2-checks: $(ECO2_RESULTS)/6_final.gds
	RESULTS="$(ECO2_RESULTS)" FLOORPLAN_DIR="$(FLOORPLAN_DIR)" HANDOFF="$(ECO2_HANDOFF)" \
		SIGNOFF_DIR="$(CURDIR)/build/signoff/dce_eco2" RTL_DIR="$(ECO2_SOURCES)/rtl" scripts/checks.sh

# PICTURE
# The cell that the ECO added and the nets whose routing changed, against run 16.
eco2-picture: $(ECO2_RESULTS)/6_final.gds scripts/pictures.py
	mkdir -p $(ECO2)/pictures
	python3 scripts/pictures.py eco --def $(ECO2_RESULTS)/6_final.def --start $(ECO_RESULTS)/6_final.def \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF),--lef $(lef)) \
		--title "dce run $(ECO2_RUN): what the ECO changed in run 16" --width 900 --output $(ECO2)/pictures/eco.png
