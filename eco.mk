# ECO
# Release 1.2 changes run 15's final database by script. The RTL and bench changes are the patches in eco/,
# which go onto copies of rtl/ and tb/ in build/eco/src, so rtl/, tb/ and the released flow stay as they are.
ECO := $(CURDIR)/build/eco
ECO_SOURCES := $(ECO)/src
ECO_SYNTH_DIR := $(ECO)/synth
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/results/asap7/dce/$(ECO_VARIANT)
ECO_LOGS := $(BUILD)/logs/asap7/dce/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/reports/asap7/dce/$(ECO_VARIANT)
ECO_STAMPS := $(BUILD)/stamps-eco
ECO_HANDOFF := $(CURDIR)/build/handoff-eco
ECO_HANDOFF_WORK := $(BUILD)/handoff-eco
ECO_RUN ?= 16
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(patsubst $(CURDIR)/%,%,$(RTL_FILES)))

.PHONY: eco eco-sources eco-synth eco-equivalence eco-handoff eco-checks eco-picture

eco: $(ECO_RESULTS)/6_final.gds

ifndef HANDOFF_ONLY
# SOURCES
$(STAMPS)/eco-sources: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_PATCHES)

eco-sources: $(ECO)/design.json

$(ECO)/design.json: $(STAMPS)/eco-sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: "build/eco/src/" + path if path.startswith(("rtl/", "tb/")) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# SYNTHESIS
# The patched RTL is synthesized as the released RTL was. Its netlist is what sign-off compares the ECO with.
# Its stamp takes the RTL and its patch only, so a change of the bench leaves the netlist and the layout alone.
$(STAMPS)/eco-synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) eco/rtl.patch $(SDC) tools/synth.tcl tools/tools.mk $(TOOL_VALUES) \
		--value "COMBINE_LANES=$(COMBINE_LANES)"

eco-synth: $(ECO_SYNTH_DIR)/dce.v

$(ECO_SYNTH_DIR)/dce.v: $(STAMPS)/eco-synth | $(ECO)/design.json
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SYNTH_DIR) && env FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(ECO_SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
		COMBINE_LANES=$(COMBINE_LANES) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(SDC) TMPDIR=/tmp \
		$(SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.txt

# LAYOUT
# The script edits run 15's final database and writes it as the fill stage of the ECO's variant, so that
# the flow's final report and GDS steps finish it as they finished run 15. The floorplan and the scan chains
# are run 15's, and the checks read them from the ECO's folder.
$(STAMPS)/eco: $(STAMPS)/final $(STAMPS)/eco-synth FORCE
	@$(STAMP) $@ $(STAMPS)/final $(STAMPS)/eco-synth flow/eco.tcl eco.mk:LAYOUT

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco | $(RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/dce.v
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_SYNTH_DIR)/dce.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_START_DB=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc > /dev/null \
		|| (tail -20 $(ECO_LOGS)/6_eco.log; exit 1)
	grep "^eco: " $(ECO_LOGS)/6_eco.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
endif

# EQUIVALENCE
# The patched netlist against the patched RTL. Sign-off's equiv check then proves the ECO's routed database equal
# to this netlist, register by register.
eco-equivalence: $(ECO_SYNTH_DIR)/dce.v
	DESIGN_JSON=$(ECO)/design.json $(EQUIVALENCE_CHECK) $(ECO_SYNTH_DIR)/dce.v $(ECO_SYNTH_DIR)/stages $(ECO)/equivalence

# HAND-OFF AND CHECKS
# The hand-off rules run again on the ECO's folders, with the stages left out and the ECO's stamp ahead of
# the hand-off's, so the views follow every new ECO database.
ECO_OVERRIDES = HANDOFF_ONLY=1 FLOW_VARIANT=$(ECO_VARIANT) RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) \
	REPORTS=$(ECO_REPORTS) STAMPS=$(ECO_STAMPS) HANDOFF_AFTER=$(STAMPS)/eco HANDOFF=$(ECO_HANDOFF) \
	HANDOFF_WORK=$(ECO_HANDOFF_WORK) RUN=$(ECO_RUN) SIGNOFF_DIR=$(CURDIR)/build/signoff/dce_eco \
	CHECKS_LOGS=$(CURDIR)/build/checks-logs

eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO_OVERRIDES)

eco-checks: $(ECO_RESULTS)/6_final.gds
	RESULTS="$(ECO_RESULTS)" FLOORPLAN_DIR="$(FLOORPLAN_DIR)" HANDOFF="$(ECO_HANDOFF)" \
		SIGNOFF_DIR="$(CURDIR)/build/signoff/dce_eco" RTL_DIR="$(ECO_SOURCES)/rtl" scripts/checks.sh

# PICTURE
# The cells that the ECO added and the nets whose routing changed, against run 15.
eco-picture: $(ECO_RESULTS)/6_final.gds scripts/pictures.py
	mkdir -p $(ECO)/pictures
	python3 scripts/pictures.py eco --def $(ECO_RESULTS)/6_final.def --start $(RESULTS)/6_final.def \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF),--lef $(lef)) \
		--title "dce run $(ECO_RUN): what the ECO changed in run 15" --width 900 --output $(ECO)/pictures/eco.png
