# RELEASE 1.6
# Both parts are laid out again from release 1.5's RTL with eco/copies_rtl.patch, which keeps the engines'
# configuration copies from changing under rows, chunks and rounds that were taken with the old ones. The 1.1 GHz part
# (level dce) runs the flow's rules with flow/config.mk and the grade (level dce_1g2) with flow/config_1g2.mk and its
# 833 ps constraints, each in a build folder of its own. Both keep run 15's floorplan, sized from run 15's synthesis
# report, so that the outline, pins, macro places and straps are those of the released parts. Run 15 itself is built
# by the rules above in build/flow and serves as the reference of the frozen pins and of the views check.
REL16 := $(CURDIR)/build/release16
REL16_SOURCES := $(REL16)/src
REL16_STAMPS := $(REL16)/stamps
REL16_PATCHES := eco/rtl.patch eco/tb.patch eco/apb_rtl.patch eco/apb_tb.patch eco/busy_rtl.patch eco/busy_tb.patch \
	eco/copies_rtl.patch eco/copies_tb.patch
REL16_RTL_FILES := $(addprefix $(REL16_SOURCES)/rtl/,$(notdir $(wildcard $(CURDIR)/rtl/*.sv)))
REL16_PERIOD_1G2_NS := 0.833

.PHONY: release16-sources reference part part-handoff part-checks part-pictures part-place-ci part-equivalence \
	part-paths grade grade-handoff grade-checks grade-pictures grade-place-ci grade-paths signoff-part signoff-grade

# SOURCES
# The design file is the released one with the patched copies of rtl/ and tb/. The grade's adds its core period, and
# sign-off passes that period to every bench run.
$(REL16_STAMPS)/sources: FORCE
	@mkdir -p $(REL16_STAMPS)
	@$(STAMP) $@ $(wildcard $(CURDIR)/rtl/*.sv) $(wildcard $(CURDIR)/tb/*.sv) $(CURDIR)/design.json \
		$(addprefix $(CURDIR)/,$(REL16_PATCHES)) release16.mk:SOURCES

release16-sources: $(REL16)/design.json $(REL16)/design_1g2.json

$(REL16)/design.json: $(REL16_STAMPS)/sources
	rm -rf $(REL16_SOURCES)
	mkdir -p $(REL16_SOURCES)
	cp -r $(CURDIR)/rtl $(CURDIR)/tb $(REL16_SOURCES)/
	for patch in $(REL16_PATCHES); do \
		patch -d $(REL16_SOURCES) -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[2])); \
		moved = lambda path: "build/release16/src/" + path if path.startswith(("rtl/", "tb/")) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(CURDIR)/design.json

$(REL16)/design_1g2.json: $(REL16)/design.json
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[2])); \
		clock = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
		design["flow"] = {"config": "flow/config_1g2.mk", "sdc": ["constraints/dce_1g2_func.sdc"]}; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $< $(REL16_PERIOD_1G2_NS)

# REFERENCE
# Run 15's final DEF and hand-off LEF are the references of the frozen pins and of the views check. Its layout is made
# before its hand-off, whose steps run side by side.
reference: gds
	$(MAKE) --no-print-directory handoff RUN=15

# 1.1 GHZ PART
PART_BUILD ?= $(CURDIR)/build/flow-part
PART_RESULTS = $(PART_BUILD)/results/asap7/dce/base
PART_HANDOFF := $(CURDIR)/build/handoff-part
PART_SIGNOFF_DIR := $(CURDIR)/build/signoff/dce
PART_CHECKS_LOGS := $(CURDIR)/build/checks-logs-part
PART_RUN ?= 27
PART_OVERRIDES = BUILD=$(PART_BUILD) RTL_FILES="$(REL16_RTL_FILES)" FLOORPLAN_CELLS=$(SYNTH_DIR)/cells.txt \
	HANDOFF=$(PART_HANDOFF) RUN=$(PART_RUN) SIGNOFF_DIR=$(PART_SIGNOFF_DIR) CHECKS_LOGS=$(PART_CHECKS_LOGS)

part: $(REL16)/design.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory gds $(PART_OVERRIDES)

part-handoff: part
	$(MAKE) --no-print-directory handoff $(PART_OVERRIDES)

# CI places the part in a folder of its own and checks the placement in both modes.
part-place-ci: $(REL16)/design.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory place-ci $(PART_OVERRIDES)
	$(MAKE) --no-print-directory $(PART_RESULTS)/3_place.def $(PART_OVERRIDES)

part-equivalence: part
	DESIGN_JSON=$(REL16)/design.json $(EQUIVALENCE_CHECK) $(PART_BUILD)/synth/dce.v $(PART_BUILD)/synth/stages \
		$(REL16)/equivalence

# The latencies stay those of the released part, and the views check holds the abstract to run 15's.
part-checks: part reference part-handoff
	RESULTS="$(PART_RESULTS)" FLOORPLAN_DIR="$(PART_BUILD)/floorplan" HANDOFF="$(PART_HANDOFF)" \
		CHECKS_REFERENCE_LEF="$(HANDOFF)/dce.lef" CHECKS_LATENCIES="--combine-cycles 6 --dispatch-cycles 3" \
		SIGNOFF_DIR="$(PART_SIGNOFF_DIR)" RTL_DIR="$(REL16_SOURCES)/rtl" CHECKS_LOGS="$(PART_CHECKS_LOGS)" \
		CHECKS_WORK="$(CURDIR)/build/checks-part" scripts/checks.sh

part-pictures: part
	$(MAKE) --no-print-directory pictures $(PART_OVERRIDES) PICTURES=$(REL16)/pictures-part PICTURE_RUN="run $(PART_RUN)"

# The core's report latency, on which the map refusal after longer presetn pulses rests, is held on the routed
# crossings (review case DR-49).
part-paths: part scripts/core_report.tcl
	mkdir -p $(REL16)/paths-part
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PART_RESULTS)/6_final.def SPEF_FILE=$(PART_RESULTS)/6_final.spef \
		SDC_FILE=$(CONSTRAINTS)/dce_func.sdc $(OPENROAD_VIEWER) -exit -no_init -threads 4 scripts/core_report.tcl \
		> $(REL16)/paths-part/core_report.log 2>&1 || (tail -3 $(REL16)/paths-part/core_report.log; exit 1)
	grep -q "^CORE REPORT DONE" $(REL16)/paths-part/core_report.log
	grep "^CORE REPORT" $(REL16)/paths-part/core_report.log

# 1.2 GHZ GRADE
# Synthesis runs against the 909 ps constraints, as for the part. At 833 ps it built adders whose subtract control
# broke the fanout target, and its register copies broke sign-off's comparison with the RTL (runs 18 and 19).
GRADE_BUILD ?= $(CURDIR)/build/flow-grade
GRADE_RESULTS = $(GRADE_BUILD)/results/asap7/dce/base
GRADE_HANDOFF := $(CURDIR)/build/handoff-grade
GRADE_SIGNOFF_DIR := $(CURDIR)/build/signoff/dce_1g2
GRADE_CHECKS_LOGS := $(CURDIR)/build/checks-logs-grade
GRADE_RUN ?= 28
GRADE_OVERRIDES = BUILD=$(GRADE_BUILD) SDC=$(CONSTRAINTS)/dce_1g2_func.sdc SYNTH_SDC=$(CONSTRAINTS)/dce_func.sdc \
	SDC_PREFIX=dce_1g2_ CONFIG=flow/config_1g2.mk RTL_FILES="$(REL16_RTL_FILES)" FLOORPLAN_CELLS=$(SYNTH_DIR)/cells.txt \
	HANDOFF=$(GRADE_HANDOFF) RUN=$(GRADE_RUN) SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) CHECKS_LOGS=$(GRADE_CHECKS_LOGS)

grade: $(REL16)/design_1g2.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory gds $(GRADE_OVERRIDES)

grade-handoff: grade
	$(MAKE) --no-print-directory handoff $(GRADE_OVERRIDES)

grade-place-ci: $(REL16)/design_1g2.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory place-ci $(GRADE_OVERRIDES)
	$(MAKE) --no-print-directory $(GRADE_RESULTS)/3_place.def $(GRADE_OVERRIDES)

grade-checks: grade reference grade-handoff
	RESULTS="$(GRADE_RESULTS)" FLOORPLAN_DIR="$(GRADE_BUILD)/floorplan" HANDOFF="$(GRADE_HANDOFF)" \
		CHECKS_REFERENCE_LEF="$(HANDOFF)/dce.lef" CHECKS_LATENCIES="--combine-cycles 6 --dispatch-cycles 3" \
		SIGNOFF_DIR="$(GRADE_SIGNOFF_DIR)" RTL_DIR="$(REL16_SOURCES)/rtl" CHECKS_LOGS="$(GRADE_CHECKS_LOGS)" \
		CHECKS_SDC="$(CONSTRAINTS)/dce_1g2_func.sdc" CHECKS_SETTINGS=flow/config_1g2.mk \
		CHECKS_WORK="$(CURDIR)/build/checks-grade" scripts/checks.sh

grade-paths: grade scripts/core_report.tcl
	mkdir -p $(REL16)/paths-grade
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(GRADE_RESULTS)/6_final.def SPEF_FILE=$(GRADE_RESULTS)/6_final.spef \
		SDC_FILE=$(CONSTRAINTS)/dce_1g2_func.sdc $(OPENROAD_VIEWER) -exit -no_init -threads 4 scripts/core_report.tcl \
		> $(REL16)/paths-grade/core_report.log 2>&1 || (tail -3 $(REL16)/paths-grade/core_report.log; exit 1)
	grep -q "^CORE REPORT DONE" $(REL16)/paths-grade/core_report.log
	grep "^CORE REPORT" $(REL16)/paths-grade/core_report.log

grade-pictures: grade
	$(MAKE) --no-print-directory pictures $(GRADE_OVERRIDES) PICTURES=$(REL16)/pictures-grade PICTURE_RUN="run $(GRADE_RUN)"

# SIGN-OFF
# The parts are signed off one after the other, since two whole runs side by side do not fit in memory. The hand-off
# is made before the checks, since the views check reads it, and again after them, so that its drop and measured
# reports take sign-off's and the checks' figures. Any failure fails the target.
SIGNOFF_FAILED := $(REL16)/signoff.failed
SIGNOFF_ARGS ?=
GRADE_SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_LOGS := $(CURDIR)/build/signoff-logs

signoff:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-part || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-grade || touch $(SIGNOFF_FAILED)
	test ! -f $(SIGNOFF_FAILED)

signoff-part: part reference
	rm -f $(PART_BUILD)/signoff.failed
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/dce.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/dce.log 2>&1 \
		|| touch $(PART_BUILD)/signoff.failed
	tail -3 $(SIGNOFF_LOGS)/dce.log
	$(MAKE) --no-print-directory part-checks || touch $(PART_BUILD)/signoff.failed
	$(MAKE) --no-print-directory part-paths || touch $(PART_BUILD)/signoff.failed
	$(MAKE) --no-print-directory part-handoff || touch $(PART_BUILD)/signoff.failed
	test ! -f $(PART_BUILD)/signoff.failed

signoff-grade: grade reference
	rm -f $(GRADE_BUILD)/signoff.failed
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/dce_1g2.toml -j $(SIGNOFF_CORES) $(GRADE_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/dce_1g2.log 2>&1 \
		|| touch $(GRADE_BUILD)/signoff.failed
	tail -3 $(SIGNOFF_LOGS)/dce_1g2.log
	$(MAKE) --no-print-directory grade-checks || touch $(GRADE_BUILD)/signoff.failed
	$(MAKE) --no-print-directory grade-paths || touch $(GRADE_BUILD)/signoff.failed
	$(MAKE) --no-print-directory grade-handoff || touch $(GRADE_BUILD)/signoff.failed
	test ! -f $(GRADE_BUILD)/signoff.failed
