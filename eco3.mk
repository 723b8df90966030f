# RELEASE 1.5 ECOS
# Release 1.5 changes both released parts by script: run 17's final database (the 1.1 GHz part, level dce_eco3) and
# run 21's (the 1.2 GHz grade, level dce_1g2_eco). Its RTL and bench changes are one patch each in eco/, applied after
# release 1.3's to a copy of rtl/ and tb/ in build/eco3/src, so the released sources, flows and databases stay as
# they are. Both parts were laid out from netlists synthesized against the 909 ps constraints, so one synthesis of the
# patched RTL is the reference of both.
ECO3 := $(CURDIR)/build/eco3
ECO3_SOURCES := $(ECO3)/src
ECO3_SYNTH_DIR := $(ECO3)/synth
ECO3_STAMPS := $(ECO3)/stamps
ECO3_RTL_PATCHES := eco/rtl.patch eco/apb_rtl.patch eco/busy_rtl.patch
ECO3_PATCHES := eco/rtl.patch eco/tb.patch eco/apb_rtl.patch eco/apb_tb.patch eco/busy_rtl.patch eco/busy_tb.patch
ECO3_RTL_SOURCES := $(wildcard $(CURDIR)/rtl/*.sv)
ECO3_RTL_FILES := $(addprefix $(ECO3_SOURCES)/rtl/,$(notdir $(ECO3_RTL_SOURCES)))
ECO3_SYNTH_SDC := $(CURDIR)/constraints/dce_func.sdc

# The layout rules below serve both parts. The 1.1 GHz part runs them with these values, and the grade's target
# runs them again in its own build folder with the values of G12_ECO_OVERRIDES.
ECO3_VARIANT ?= eco3
ECO3_START ?= $(ECO2_RESULTS)
ECO3_AFTER ?= $(STAMPS)/eco2
ECO3_RESULTS = $(BUILD)/results/asap7/dce/$(ECO3_VARIANT)
ECO3_LOGS = $(BUILD)/logs/asap7/dce/$(ECO3_VARIANT)
ECO3_REPORTS = $(BUILD)/reports/asap7/dce/$(ECO3_VARIANT)
ECO3_HANDOFF := $(CURDIR)/build/handoff-eco3
ECO3_RUN ?= 22
ECO3_SIGNOFF_DIR := $(CURDIR)/build/signoff/dce_eco3

.PHONY: eco3 eco3-sources eco3-synth eco3-equivalence eco3-handoff eco3-checks eco3-picture eco3-paths signoff-eco3

eco3: $(ECO3_RESULTS)/6_final.gds

# SOURCES
# The design file is release 1.3's with the new sources. The bench has its twelve runs, the most that sign-off takes,
# so the new reset cases run within apb_reset.
$(ECO3_STAMPS)/sources: FORCE
	@mkdir -p $(ECO3_STAMPS)
	@$(STAMP) $@ $(ECO3_RTL_SOURCES) $(wildcard $(CURDIR)/tb/*.sv) $(CURDIR)/design.json \
		$(addprefix $(CURDIR)/,$(ECO3_PATCHES))

eco3-sources: $(ECO3)/design.json

$(ECO3)/design.json: $(ECO3_STAMPS)/sources
	rm -rf $(ECO3_SOURCES)
	mkdir -p $(ECO3_SOURCES)
	cp -r $(CURDIR)/rtl $(CURDIR)/tb $(ECO3_SOURCES)/
	for patch in $(ECO3_PATCHES); do \
		patch -d $(ECO3_SOURCES) -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[2])); \
		moved = lambda path: "build/eco3/src/" + path if path.startswith(("rtl/", "tb/")) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(CURDIR)/design.json

# SYNTHESIS
$(ECO3_STAMPS)/synth: FORCE
	@mkdir -p $(ECO3_STAMPS)
	@$(STAMP) $@ $(ECO3_RTL_SOURCES) $(addprefix $(CURDIR)/,$(ECO3_RTL_PATCHES)) $(ECO3_SYNTH_SDC) \
		$(CURDIR)/tools/synth.tcl $(CURDIR)/tools/tools.mk $(TOOL_VALUES) --value "COMBINE_LANES=$(COMBINE_LANES)"

eco3-synth: $(ECO3_SYNTH_DIR)/dce.v

$(ECO3_SYNTH_DIR)/dce.v: $(ECO3_STAMPS)/synth | $(ECO3)/design.json
	rm -rf $(ECO3_SYNTH_DIR)
	mkdir -p $(ECO3_SYNTH_DIR)
	cd $(ECO3_SYNTH_DIR) && env FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(ECO3_SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
		COMBINE_LANES=$(COMBINE_LANES) RTL_FILES="$(ECO3_RTL_FILES)" SDC_FILE=$(ECO3_SYNTH_SDC) TMPDIR=/tmp \
		$(SYNTHESIZE) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO3_SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(ECO3_SYNTH_DIR)/results.txt

# LAYOUT
# The script edits the start's final database and writes it as the fill stage of its own variant, which the flow's
# final report and GDS steps finish. The floorplan and scan chains are the start's.
ifndef HANDOFF_ONLY
$(STAMPS)/$(ECO3_VARIANT): $(ECO3_AFTER) $(ECO3_STAMPS)/synth FORCE
	@$(STAMP) $@ $(ECO3_AFTER) $(ECO3_STAMPS)/synth flow/eco3.tcl eco3.mk:LAYOUT

$(ECO3_RESULTS)/6_final.gds: $(STAMPS)/$(ECO3_VARIANT) | $(ECO3_START)/6_final.gds $(ECO3_SYNTH_DIR)/dce.v
	rm -rf $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	cp $(ECO3_SYNTH_DIR)/dce.v $(ECO3_RESULTS)/1_2_yosys.v
	cp $(ECO3_START)/2_floorplan.odb $(ECO3_START)/scan_chains.txt $(ECO3_RESULTS)/
	cp $(ECO3_START)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_START_DB=$(ECO3_START)/6_final.odb ECO_START_SDC=$(ECO3_START)/6_1_fill.sdc > /dev/null \
		|| (tail -20 $(ECO3_LOGS)/6_eco.log; exit 1)
	grep "^eco: " $(ECO3_LOGS)/6_eco.log
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO3_VARIANT) do-gds
endif

# EQUIVALENCE
# The netlist of the patched RTL against that RTL. Sign-off's equiv check of each part then proves its routed
# database equal to this netlist.
eco3-equivalence: $(ECO3_SYNTH_DIR)/dce.v
	DESIGN_JSON=$(ECO3)/design.json $(EQUIVALENCE_CHECK) $(ECO3_SYNTH_DIR)/dce.v $(ECO3_SYNTH_DIR)/stages $(ECO3)/equivalence

# HAND-OFF AND CHECKS
# The views check holds each new abstract to that of the run it replaces.
ECO3_OVERRIDES = HANDOFF_ONLY=1 FLOW_VARIANT=$(ECO3_VARIANT) RESULTS=$(ECO3_RESULTS) LOGS=$(ECO3_LOGS) \
	REPORTS=$(ECO3_REPORTS) STAMPS=$(ECO3_STAMPS)/handoff-eco3 HANDOFF_AFTER=$(STAMPS)/$(ECO3_VARIANT) \
	HANDOFF=$(ECO3_HANDOFF) HANDOFF_WORK=$(BUILD)/handoff-eco3 RUN=$(ECO3_RUN) SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) \
	CHECKS_LOGS=$(CURDIR)/build/checks-logs-eco3

eco3-handoff: $(ECO3_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO3_OVERRIDES)

eco3-checks: eco3 eco2-handoff eco3-handoff
	RESULTS="$(ECO3_RESULTS)" FLOORPLAN_DIR="$(FLOORPLAN_DIR)" HANDOFF="$(ECO3_HANDOFF)" \
		CHECKS_REFERENCE_LEF="$(ECO2_HANDOFF)/dce.lef" SIGNOFF_DIR="$(ECO3_SIGNOFF_DIR)" \
		RTL_DIR="$(ECO3_SOURCES)/rtl" CHECKS_LOGS="$(CURDIR)/build/checks-logs-eco3" \
		CHECKS_WORK="$(CURDIR)/build/checks-eco3" scripts/checks.sh

# PICTURE
# The cells that the ECO added and the nets whose routing changed, against the start.
eco3-picture: $(ECO3_RESULTS)/6_final.gds scripts/pictures.py
	mkdir -p $(ECO3_PICTURES)
	python3 scripts/pictures.py eco --def $(ECO3_RESULTS)/6_final.def --start $(ECO3_START)/6_final.def \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF),--lef $(lef)) \
		--title "dce run $(ECO3_RUN): what the ECO changed in $(ECO3_START_RUN)" --width 900 \
		--output $(ECO3_PICTURES)/eco.png

ECO3_START_RUN ?= run 17
ECO3_PICTURES ?= $(ECO3)/pictures

# PATHS THROUGH THE NEW GATES
# Setup and hold through each new gate at SS and FF in both modes, from the final DEF and SPEF, and the core's
# report latency at SS, on which the map refusal after longer presetn pulses rests.
ECO3_PATHS ?= $(ECO3)/paths

eco3-paths: $(ECO3_RESULTS)/6_final.gds scripts/eco_paths.tcl scripts/core_report.tcl
	rm -rf $(ECO3_PATHS)
	mkdir -p $(ECO3_PATHS)
	for corner in SS FF; do \
		for mode in func shift; do \
			env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DEF_FILE=$(ECO3_RESULTS)/6_final.def \
				SPEF_FILE=$(ECO3_RESULTS)/6_final.spef SDC_FILE=$(CONSTRAINTS)/$(SDC_PREFIX)$$mode.sdc \
				ECO_CELLS='u_apb_regs.pending_select_*' $(OPENROAD_VIEWER) -exit -no_init -threads 4 \
				scripts/eco_paths.tcl > $(ECO3_PATHS)/$${corner}_$$mode.log 2>&1 || exit 1; \
			grep -q "^ECO PATHS DONE" $(ECO3_PATHS)/$${corner}_$$mode.log || exit 1; \
			sed -n "s/^ECO PATH /$$mode /p" $(ECO3_PATHS)/$${corner}_$$mode.log; \
		done; \
	done | tee $(ECO3_PATHS)/summary.txt
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO3_RESULTS)/6_final.def SPEF_FILE=$(ECO3_RESULTS)/6_final.spef \
		SDC_FILE=$(CONSTRAINTS)/$(SDC_PREFIX)func.sdc $(OPENROAD_VIEWER) -exit -no_init -threads 4 \
		scripts/core_report.tcl > $(ECO3_PATHS)/core_report.log 2>&1 || (tail -3 $(ECO3_PATHS)/core_report.log; exit 1)
	grep -q "^CORE REPORT DONE" $(ECO3_PATHS)/core_report.log
	grep "^CORE REPORT enable" $(ECO3_PATHS)/core_report.log | tee -a $(ECO3_PATHS)/summary.txt

# SIGN-OFF
# The patched netlist is proven against the patched RTL first. The hand-off is made before the checks, since the
# views check reads it, and again after sign-off, so that its drop and measured reports take sign-off's figures. The
# timing through the new gates and the core's report latency follow the checks.
ECO3_FAILED := $(ECO3)/signoff.failed
ECO3_SIGNOFF_ARGS ?=
ECO3_SIGNOFF_CORES ?= 8

signoff-eco3: eco3 eco2-handoff
	rm -f $(ECO3_FAILED)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory eco3-equivalence || touch $(ECO3_FAILED)
	signoff run signoff/dce_eco3.toml -j $(ECO3_SIGNOFF_CORES) $(ECO3_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/dce_eco3.log 2>&1 \
		|| touch $(ECO3_FAILED)
	tail -3 $(SIGNOFF_LOGS)/dce_eco3.log
	$(MAKE) --no-print-directory eco3-checks || touch $(ECO3_FAILED)
	$(MAKE) --no-print-directory eco3-paths || touch $(ECO3_FAILED)
	$(MAKE) --no-print-directory eco3-handoff || touch $(ECO3_FAILED)
	test ! -f $(ECO3_FAILED)

# 1.2 GHZ GRADE
# The grade's ECO runs the layout rules above in the grade's build folder, from run 21's final database, with the
# grade's constraints and settings. Its design file is release 1.5's with the core clock at 833 ps.
G12_ECO := $(CURDIR)/build/1g2eco
G12_ECO_HANDOFF := $(CURDIR)/build/handoff-1g2eco
G12_ECO_SIGNOFF_DIR := $(CURDIR)/build/signoff/dce_1g2_eco
G12_ECO_RESULTS := $(G12_BUILD)/results/asap7/dce/eco3
G12_ECO_RUN ?= 23
G12_ECO_OVERRIDES = $(G12_OVERRIDES) ECO3_START=$(G12_RESULTS) ECO3_AFTER=$(G12_BUILD)/stamps/final \
	ECO3_RUN=$(G12_ECO_RUN) ECO3_START_RUN="run 21"

.PHONY: 1g2-eco 1g2-eco-sources 1g2-eco-handoff 1g2-eco-checks 1g2-eco-picture 1g2-eco-paths signoff-1g2-eco

1g2-eco-sources: $(G12_ECO)/design.json

$(G12_ECO)/design.json: $(ECO3)/design.json eco3.mk
	mkdir -p $(G12_ECO)
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[2])); \
		clock = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
		design["flow"] = {"config": "flow/config_1g2.mk", "sdc": ["constraints/dce_1g2_func.sdc"]}; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO3)/design.json $(G12_PERIOD_NS)

1g2-eco: 1g2 $(G12_ECO)/design.json $(ECO3_SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory eco3 $(G12_ECO_OVERRIDES)

1g2-eco-handoff: 1g2-eco
	$(MAKE) --no-print-directory handoff $(G12_OVERRIDES) HANDOFF_ONLY=1 FLOW_VARIANT=eco3 RESULTS=$(G12_ECO_RESULTS) \
		LOGS=$(G12_BUILD)/logs/asap7/dce/eco3 REPORTS=$(G12_BUILD)/reports/asap7/dce/eco3 \
		STAMPS=$(G12_ECO)/stamps HANDOFF_AFTER=$(G12_BUILD)/stamps/eco3 HANDOFF=$(G12_ECO_HANDOFF) \
		HANDOFF_WORK=$(G12_BUILD)/handoff-eco3 RUN=$(G12_ECO_RUN) SIGNOFF_DIR=$(G12_ECO_SIGNOFF_DIR)

1g2-eco-checks: 1g2-eco 1g2-handoff 1g2-eco-handoff
	RESULTS="$(G12_ECO_RESULTS)" FLOORPLAN_DIR="$(G12_BUILD)/floorplan" HANDOFF="$(G12_ECO_HANDOFF)" \
		CHECKS_REFERENCE_LEF="$(G12_HANDOFF)/dce.lef" CHECKS_LATENCIES="--combine-cycles 6 --dispatch-cycles 3" \
		SIGNOFF_DIR="$(G12_ECO_SIGNOFF_DIR)" RTL_DIR="$(ECO3_SOURCES)/rtl" CHECKS_LOGS="$(CURDIR)/build/checks-logs-1g2eco" \
		CHECKS_SDC="$(CONSTRAINTS)/dce_1g2_func.sdc" CHECKS_SETTINGS=flow/config_1g2.mk \
		CHECKS_WORK="$(CURDIR)/build/checks-1g2eco" scripts/checks.sh

1g2-eco-picture: 1g2-eco
	$(MAKE) --no-print-directory eco3-picture $(G12_ECO_OVERRIDES) ECO3_PICTURES=$(G12_ECO)/pictures

1g2-eco-paths: 1g2-eco
	$(MAKE) --no-print-directory eco3-paths $(G12_ECO_OVERRIDES) ECO3_PATHS=$(G12_ECO)/paths

G12_ECO_FAILED := $(G12_ECO)/signoff.failed
G12_ECO_SIGNOFF_ARGS ?=

signoff-1g2-eco: 1g2-eco 1g2-handoff
	rm -f $(G12_ECO_FAILED)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory eco3-equivalence || touch $(G12_ECO_FAILED)
	signoff run signoff/dce_1g2_eco.toml -j $(G12_SIGNOFF_CORES) $(G12_ECO_SIGNOFF_ARGS) \
		> $(SIGNOFF_LOGS)/dce_1g2_eco.log 2>&1 || touch $(G12_ECO_FAILED)
	tail -3 $(SIGNOFF_LOGS)/dce_1g2_eco.log
	$(MAKE) --no-print-directory 1g2-eco-checks || touch $(G12_ECO_FAILED)
	$(MAKE) --no-print-directory 1g2-eco-paths || touch $(G12_ECO_FAILED)
	$(MAKE) --no-print-directory 1g2-eco-handoff || touch $(G12_ECO_FAILED)
	test ! -f $(G12_ECO_FAILED)
