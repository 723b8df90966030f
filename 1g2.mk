# 1.2 GHZ GRADE
# The grade is a new layout of release 1.3's RTL (rtl/ with both releases' patches, the sources that make eco2
# builds in build/eco2/src) at a core period of 833 ps, in a build folder of its own. It keeps run 15's floorplan:
# the outline, pins, pin order, macro places and supply grid come from run 15's synthesis report, so that the grade
# is a drop-in replacement for runs 15 to 17. The released levels' targets are not touched.
#
# Synthesis runs as for release 1.3, against the 909 ps constraints. At 833 ps it built adders whose subtract control
# reaches 57 to 78 cells, over the fanout target of 32 (run 18), and its register copies broke sign-off's
# comparison with the RTL (run 19). The layout closes 833 ps from the 909 ps netlist.
G12 := $(CURDIR)/build/1g2
G12_BUILD ?= $(CURDIR)/build/flow-1g2
G12_RESULTS := $(G12_BUILD)/results/asap7/dce/base
G12_HANDOFF := $(CURDIR)/build/handoff-1g2
G12_SIGNOFF_DIR := $(CURDIR)/build/signoff/dce_1g2
G12_CHECKS_LOGS := $(CURDIR)/build/checks-logs-1g2
G12_PERIOD_NS := 0.833
G12_RUN ?= unlabelled
G12_SIGNOFF_ARGS ?=
G12_SIGNOFF_CORES ?= 8

# The released flow's rules run again with the grade's folders, constraints, settings and synthesis script.
G12_OVERRIDES = BUILD=$(G12_BUILD) SDC=$(CONSTRAINTS)/dce_1g2_func.sdc SYNTH_SDC=$(CONSTRAINTS)/dce_func.sdc \
	SDC_PREFIX=dce_1g2_ CONFIG=flow/config_1g2.mk RTL_FILES="$(ECO2_RTL_FILES)" FLOORPLAN_CELLS=$(SYNTH_DIR)/cells.txt \
	HANDOFF=$(G12_HANDOFF) RUN=$(G12_RUN) SIGNOFF_DIR=$(G12_SIGNOFF_DIR) CHECKS_LOGS=$(G12_CHECKS_LOGS)

.PHONY: 1g2 1g2-sources 1g2-synth 1g2-place 1g2-cts 1g2-grt 1g2-place-ci 1g2-handoff 1g2-checks 1g2-pictures signoff-1g2

# SOURCES
# The design file of the grade is release 1.3's with the core clock at 833 ps. Sign-off adds the first clock's period
# to every bench run as +period_ns, so the bench runs at 833 ps.
1g2-sources: $(G12)/design.json

$(G12)/design.json: $(ECO2)/design.json 1g2.mk
	mkdir -p $(G12)
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[2])); \
		clock = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
		design["flow"] = {"config": "flow/config_1g2.mk", "sdc": ["constraints/dce_1g2_func.sdc"]}; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO2)/design.json $(G12_PERIOD_NS)

# LAYOUT
# Each stage has the released flow's target, run on the grade's folder.
1g2-synth: $(G12)/design.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory synth $(G12_OVERRIDES)

1g2-place 1g2-cts 1g2-grt: 1g2-%: $(G12)/design.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory $* $(G12_OVERRIDES)

# CI places the grade in a folder of its own, checks the placement in both modes and writes its DEF for --early.
1g2-place-ci: $(G12)/design.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory place-ci $(G12_OVERRIDES)
	$(MAKE) --no-print-directory $(G12_RESULTS)/3_place.def $(G12_OVERRIDES)

1g2: $(G12)/design.json $(SYNTH_DIR)/dce.v
	$(MAKE) --no-print-directory gds $(G12_OVERRIDES)

# HAND-OFF, CHECKS AND PICTURES
1g2-handoff: 1g2
	$(MAKE) --no-print-directory handoff $(G12_OVERRIDES)

# The grade keeps release 1.3's latencies exactly, and the views check holds its abstract to release 1.3's, so run
# 17's hand-off is made first. The views check reads the grade's own hand-off, which is made before it too: from an
# empty build folder, the checks otherwise found no LEF (make signoff-1g2 --release at 187fade).
1g2-checks: 1g2 eco2-handoff 1g2-handoff
	RESULTS="$(G12_RESULTS)" FLOORPLAN_DIR="$(G12_BUILD)/floorplan" HANDOFF="$(G12_HANDOFF)" \
		CHECKS_REFERENCE_LEF="$(ECO2_HANDOFF)/dce.lef" CHECKS_LATENCIES="--combine-cycles 6 --dispatch-cycles 3" \
		SIGNOFF_DIR="$(G12_SIGNOFF_DIR)" RTL_DIR="$(ECO2_SOURCES)/rtl" CHECKS_LOGS="$(G12_CHECKS_LOGS)" \
		CHECKS_SDC="$(CONSTRAINTS)/dce_1g2_func.sdc" CHECKS_SETTINGS=flow/config_1g2.mk \
		CHECKS_WORK="$(CURDIR)/build/checks-1g2" scripts/checks.sh

1g2-pictures: 1g2
	$(MAKE) --no-print-directory pictures $(G12_OVERRIDES) PICTURES=$(G12)/pictures PICTURE_RUN="run $(G12_RUN)"

# SIGN-OFF
# The grade's sign-off compares its pins, outline and straps with run 17's final DEF, which make eco2 builds. The
# checks follow it, since the views check reads its results, and make the grade's hand-off first; the hand-off is
# made again after them, so that its drop and measured reports take the sign-off's and the checks' figures. Any
# failure fails the target.
G12_FAILED := $(G12_BUILD)/signoff.failed

signoff-1g2: 1g2 eco2 eco2-handoff
	rm -f $(G12_FAILED)
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/dce_1g2.toml -j $(G12_SIGNOFF_CORES) $(G12_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/dce_1g2.log 2>&1 \
		|| touch $(G12_FAILED)
	tail -3 $(SIGNOFF_LOGS)/dce_1g2.log
	$(MAKE) --no-print-directory 1g2-checks || touch $(G12_FAILED)
	$(MAKE) --no-print-directory 1g2-handoff || touch $(G12_FAILED)
	test ! -f $(G12_FAILED)
