# Chamaeleon-EXC build

.DEFAULT_GOAL := help
SHELL := /bin/bash

# The released design builds into build/, and the derivative for the 4.5:1 strip with VARIANT=strip into build/strip
VARIANT ?=
include strip/variant.mk
include revb/paths.mk
include eco/repair_paths.mk

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include strip/strip.mk
include revb/revb.mk
include eco/repair.mk
include grade/grade.mk
include scripts/period_timing.mk
include scripts/sim/fourstate_revb.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 7
# --record here writes each level's main figures into runs/signoff.csv, as the release run does
SIGNOFF_RECORD ?=
CI_OUT := $(B)/ci

.PHONY: help test model-test cases-check cases bench bench-eco function-top function-slice function-eco \
    early-slice early-top ci-slice-flow ci-equiv ci-placed-check layout signoff signoff-slice signoff-top \
    signoff-slice-eco signoff-top-eco own-checks-eco \
    own-checks fourstate scan-shift routed-pictures eco-picture

help:
	@echo "make test       the checks that CI runs (about 20 minutes), the derivative's among them"
	@echo "make VARIANT=strip ...   any target for the derivative for the 4.5:1 strip, built into build/strip"
	@echo "make bench      the testbench in both simulators; make bench-revb runs revision B's"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make synth      synthesis of both levels; make equiv proves them"
	@echo "make slice-place top-place check-placed measure   layout through placement"
	@echo "make slice-gds slice-views top-gds   clock trees, routing, GDS and views of both levels"
	@echo "make check-gates   the flow's gates against planted faults"
	@echo "make signoff    both levels from scratch to GDS, the sign-off command at each, and the own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen and the ECO databases"

# Reference model and its cases

model-test:
	set -o pipefail; python3 -m unittest discover -s model -v 2>&1 | tail -n 5

cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --out $(B)/model/cases --check tests/cases

# The locked bench's runner has its own list of cases. The cases added after it (table_gap) run next, each design
# in a folder of its own inside the bench tree. The speed grade's bench runs every case from its design file.
BENCH_ADDED_CASES := table_gap
ifeq ($(VARIANT),1g25)
bench_added =
else
bench_added = TB_OUT=build/tb$(1)_added $(B)/repair/bench/tb/run.sh $(2) $(BENCH_ADDED_CASES)
endif

bench: $(BENCH_DEPS)
	$(BENCH_RUN)
	$(call bench_added,,)

bench-eco: $(BENCH_DEPS)
	$(BENCH_RUN) --eco
	$(call bench_added,_eco,--eco)

# Revision B is the derivative's alone, and its copy is built the same way with or without VARIANT
.PHONY: bench-revb
bench-revb: bench-tree
	$(B)/repair/bench/tb/run.sh --revb
	$(call bench_added,_revb,--revb)

# Function checks of the sign-off command: design, bench and mutants
# Each run gets its own folder, because a run empties the folder that it writes.

function-top: repair-rtl
	$(SIGNOFF) run signoff/exc_top$(SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function_top

function-slice:
	$(SIGNOFF) run signoff/exc_slice$(SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function_slice

# The ECO design's bench at the top, which runs the ECO slice in all eight positions
function-eco: repair-rtl
	$(SIGNOFF) run signoff/exc_top$(SUFFIX)_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/function_top_eco

# Early sign-off of both levels on their placed DEF

early-slice: $(SLICE_PLACE)/3_place.odb
	$(SIGNOFF) run signoff/exc_slice$(SUFFIX).toml --early $(SLICE_PLACE)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_slice

early-top: $(TOP_PLACE)/3_place.odb repair-rtl
	$(SIGNOFF) run signoff/exc_top$(SUFFIX).toml --early $(TOP_PLACE)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/early_top

# Flow of the main partition through placement, its checks and its equivalence

ci-slice-flow: $(SLICE_PLACE)/3_place.odb

ci-placed-check: $(SLICE_PLACE)/3_place.odb
	$(call run_layout,exc_slice,scripts/check_placed.tcl,$(SLICE_PLACE),check_placed,$(SLICE_ENV) LEVEL=exc_slice PLACED_DB=$(SLICE_PLACE)/3_place.odb LIMITS=signoff/exc_slice$(SUFFIX).limits.toml)
	@grep -E '^(PASS|FAIL) ' $(SLICE_PLACE)/logs/check_placed.log

ci-equiv: equiv-slice-placed

# Everything that CI runs
# CI calls this with make -j 3, so the two function checks and the flow run side by side.

test: model-test cases-check function-top function-slice function-eco ci-slice-flow ci-placed-check ci-equiv early-slice \
    early-top test-strip bench-revb test-grade
	@echo "make test: every step passed"

# The derivative for the 4.5:1 strip: its constraints against their generator, the locked bench on its RTL and its
# ECO RTL in both simulators, and its slice through global placement with the placed checks and its proof
.PHONY: test-strip
test-strip:
ifeq ($(VARIANT),)
	$(MAKE) --no-print-directory VARIANT=strip strip-constraints-check bench bench-eco ci-slice-flow ci-placed-check ci-equiv
else
	@echo "make test-strip runs from the released design's make, without VARIANT"; exit 1
endif

# The speed grade at 1.25 GHz: the locked bench at 800 ps on its RTL, and its slice through global placement with
# the placed checks and its proof
.PHONY: test-grade
test-grade:
ifeq ($(VARIANT),)
	$(MAKE) --no-print-directory VARIANT=1g25 function-bench ci-slice-flow ci-placed-check ci-equiv
else
	@echo "make test-grade runs from the released design's make, without VARIANT"; exit 1
endif

# Full sign-off
# The slice's run must pass in its own folder before the top's, whose check of levels reads it there.

layout: slice-gds slice-views top-gds

# Each run first records the hash of the DEF that it is about to judge, which the drop sum compares with the
# run's own record of its inputs. The top's run starts only once the slice's has finished, because its check of
# levels and its drop read the slice's report.
signoff-slice: slice-gds slice-views
	@mkdir -p $(B)/checks
	sha256sum $(SLICE_FINAL)/exc_slice.def > $(B)/checks/exc_slice.def.sha256
	-$(SIGNOFF) run signoff/exc_slice$(SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top: repair-top | signoff-slice
	@mkdir -p $(B)/checks
	sha256sum $(REPAIR_TOP)/final/exc_top.def > $(B)/checks/exc_top.def.sha256
	-$(SIGNOFF) run signoff/exc_top$(SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# The ECO databases start from the frozen ones, and the ECO top's check of levels reads the ECO slice's report
signoff-slice-eco: eco-slice | signoff-slice
	@mkdir -p $(B)/checks
	sha256sum $(ECO_SLICE_FINAL)/exc_slice.def > $(B)/checks/exc_slice_eco.def.sha256
	-$(SIGNOFF) run signoff/exc_slice$(SUFFIX)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top-eco: repair-eco-top | signoff-slice-eco signoff-top
	@mkdir -p $(B)/checks
	sha256sum $(REPAIR_ECO_TOP)/final/exc_top.def > $(B)/checks/exc_top_eco.def.sha256
	-$(SIGNOFF) run signoff/exc_top$(SUFFIX)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# Revision B starts from the ECO databases. Its slice's run needs no other run; its top's check of levels reads
# the revision B slice's report.
signoff-slice-meco: revb-slice $(REVB_SLICE)/synth/synth.v | signoff-slice
	@mkdir -p $(B)/checks
	sha256sum $(REVB_SLICE_FINAL)/exc_slice.def > $(B)/checks/exc_slice_meco.def.sha256
	-$(SIGNOFF) run signoff/exc_slice$(SUFFIX)_meco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top-meco: repair-meco-top | signoff-slice-meco
	@mkdir -p $(B)/checks
	sha256sum $(REPAIR_MECO_TOP)/final/exc_top.def > $(B)/checks/exc_top_meco.def.sha256
	-$(SIGNOFF) run signoff/exc_top$(SUFFIX)_meco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# The release of the derivative: its four levels signed off, with their own checks and hand-off, and the released
# design's four databases rebuilt beside them and compared with release 1.2's sums (runs/release-1.2.sha256,
# written by sha256sum from release 1.2's final DEFs and GDS)
.PHONY: release-strip released-layouts
release-strip:
ifeq ($(VARIANT),)
	$(MAKE) --no-print-directory VARIANT=strip signoff
else
	@echo "make release-strip runs from the released design's make, without VARIANT"; exit 1
endif

# The release of the speed grade: its two levels signed off, with their own checks and hand-off, and the
# released design's and the derivative's six databases rebuilt beside them and compared with their sums
.PHONY: release-grade derivative-layouts
release-grade:
ifeq ($(VARIANT),)
	$(MAKE) --no-print-directory VARIANT=1g25 signoff
else
	@echo "make release-grade runs from the released design's make, without VARIANT"; exit 1
endif

derivative-layouts:
ifeq ($(VARIANT),)
	$(MAKE) --no-print-directory VARIANT=strip layout eco-slice eco-top revb
	@mkdir -p build/checks; set -o pipefail; sha256sum -c runs/release-1.4.sha256 | tee build/checks/release-1.4.sha256.log \
	    || { echo "FAIL the derivative's databases differ from release 1.4's"; exit 1; }
	@echo "PASS the derivative's six databases equal release 1.4's DEF and GDS"
else
	@echo "make derivative-layouts runs from the released design's make, without VARIANT"; exit 1
endif

released-layouts: layout eco-slice eco-top
	@mkdir -p build/checks; set -o pipefail; sha256sum -c runs/release-1.2.sha256 | tee build/checks/release-1.2.sha256.log \
	    || { echo "FAIL the released design's databases differ from release 1.2's"; exit 1; }
	@echo "PASS the released design's four databases equal release 1.2's DEF and GDS"

# The top's levels are those of the clear-strobe repair: its RTL, its synthesis and its final netlist
fourstate:
	BUILD_ROOT=$(B) DESIGN_JSON=$(TOP_DESIGN_JSON) SIM_OUT=$(B)/sim FOURSTATE_TOP_SYNTH=$(REPAIR_TOP)/synth/synth.v \
	    FOURSTATE_TOP_FINAL=$(REPAIR_TOP)/final/exc_top.v scripts/sim/fourstate.sh rtl synth place final

scan-shift: $(SLICE_FINAL)/exc_slice.def $(REPAIR_TOP)/final/exc_top.def
	SIM_OUT=$(B)/sim SCAN_SLICE_NETLIST=$(SLICE_FINAL)/exc_slice.v SCAN_TOP_NETLIST=$(REPAIR_TOP)/final/exc_top.v \
	    scripts/sim/scan_shift.sh slice top

own-checks: layout repair-top fourstate scan-shift check-placed measure flat-timing clock-report cell-classes clock-spread vt-share
	$(MAKE) drop-sum

# The same checks on the ECO databases, with the ECO slice in all eight positions of the top
ECO_CHECKS := CHECKS=$(B)/checks_eco CHECK_SLICE_FINAL=$(ECO_SLICE_FINAL) CHECK_TOP_FINAL=$(REPAIR_ECO_TOP)/final \
    CHECK_SLICE_VIEWS=$(ECO_SLICE_VIEWS)

own-checks-eco: eco-slice repair-eco-top
	$(MAKE) flat-timing clock-report $(ECO_CHECKS)
	SIM_OUT=$(B)/sim_eco SCAN_SLICE_NETLIST=$(ECO_SLICE_FINAL)/exc_slice.v SCAN_TOP_NETLIST=$(REPAIR_ECO_TOP)/final/exc_top.v \
	    scripts/sim/scan_shift.sh slice top
	$(MAKE) drop-sum $(ECO_CHECKS) DROP_ARGS="--slice-report build/signoff/exc_slice$(SUFFIX)_eco/report.json \
	    --top-report build/signoff/exc_top$(SUFFIX)_eco/report.json --slice-stamp $(B)/checks/exc_slice_eco.def.sha256 \
	    --top-stamp $(B)/checks/exc_top_eco.def.sha256 $(DROP_LIMITS)"

# The same checks on revision B's databases, with the revision B slice in all eight positions of the top
MECO_CHECKS := CHECKS=$(B)/checks_meco CHECK_SLICE_FINAL=$(REVB_SLICE_FINAL) CHECK_TOP_FINAL=$(REPAIR_MECO_TOP)/final \
    CHECK_SLICE_VIEWS=$(REVB_SLICE_VIEWS)

own-checks-meco: revb repair-meco-top
	$(MAKE) flat-timing clock-report $(MECO_CHECKS)
	SIM_OUT=$(B)/sim_meco SCAN_SLICE_NETLIST=$(REVB_SLICE_FINAL)/exc_slice.v SCAN_TOP_NETLIST=$(REPAIR_MECO_TOP)/final/exc_top.v \
	    scripts/sim/scan_shift.sh slice top
	$(MAKE) drop-sum $(MECO_CHECKS) DROP_ARGS="--slice-report build/signoff/exc_slice$(SUFFIX)_meco/report.json \
	    --top-report build/signoff/exc_top$(SUFFIX)_meco/report.json --slice-stamp $(B)/checks/exc_slice_meco.def.sha256 \
	    --top-stamp $(B)/checks/exc_top_meco.def.sha256 --slice-limits signoff/exc_slice$(SUFFIX)_meco.limits.toml \
	    --top-limits signoff/exc_top$(SUFFIX)_meco.limits.toml"

# Every sign-off run ends with its verdict; the own checks and the hand-off follow whatever it was, and each
# miss is listed in signoff/pending. Revision B belongs to the derivative alone.
define signoff_verdicts
	@for level in $(SIGNOFF_LEVELS); do \
	  python3 -c 'import json, sys; print(sys.argv[2] + ": " + json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$level/report.json $$level || exit 1; \
	done
endef

# The speed grade has no ECO levels: the gain and revision B are in its RTL.
ifeq ($(VARIANT),1g25)
SIGNOFF_LEVELS := exc_slice$(SUFFIX) exc_top$(SUFFIX)

signoff: signoff-top
	$(MAKE) own-checks
	$(MAKE) handoff
	$(signoff_verdicts)
else
SIGNOFF_LEVELS := exc_slice$(SUFFIX) exc_top$(SUFFIX) exc_slice$(SUFFIX)_eco exc_top$(SUFFIX)_eco \
    $(if $(VARIANT),exc_slice$(SUFFIX)_meco exc_top$(SUFFIX)_meco)

signoff: signoff-top signoff-top-eco $(if $(VARIANT),signoff-top-meco)
	$(MAKE) own-checks
	$(MAKE) own-checks-eco
	$(if $(VARIANT),$(MAKE) own-checks-meco)
	$(MAKE) handoff
	$(signoff_verdicts)
endif

# Hand-off views of the frozen and the ECO database of both levels, the tops with the clear-strobe repair, one
# folder each with a manifest of hashes
HANDOFF ?= build/handoff
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

# The derivative's folders stand beside the released design's, named by its levels
# $(1): folder, $(2): final folder, $(3): level, $(4): views folder of a slice, or nothing for the top,
# $(5): constraints without their mode
define handoff_views
	python3 scripts/handoff.py --out $(HANDOFF)/$(1) --commit $(HANDOFF_COMMIT) \
	    gds=$(2)/$(3).gds netlist=$(2)/$(3).v \
	    $(foreach corner,slow typ fast,spef=$(2)/$(3)_$(corner).spef) \
	    $(foreach mode,func shift,sdc=$(5).$(mode).sdc) \
	    $(if $(4),lef=$(4)/$(3).lef $(foreach corner,slow typ fast,liberty=$(4)/$(3)_$(corner).lib))
endef

# The speed grade hands off its two levels
.PHONY: handoff
ifeq ($(VARIANT),1g25)
handoff: slice-gds slice-views repair-top
	$(call handoff_views,exc_slice$(SUFFIX),$(SLICE_FINAL),exc_slice,$(SLICE_VIEWS),$(SLICE_CONSTRAINTS))
	$(call handoff_views,exc_top$(SUFFIX),$(REPAIR_TOP)/final,exc_top,,$(TOP_CONSTRAINTS))
else
handoff: slice-gds slice-views eco-slice repair $(if $(VARIANT),revb)
	$(call handoff_views,exc_slice$(SUFFIX),$(SLICE_FINAL),exc_slice,$(SLICE_VIEWS),$(SLICE_CONSTRAINTS))
	$(call handoff_views,exc_top$(SUFFIX),$(REPAIR_TOP)/final,exc_top,,$(TOP_CONSTRAINTS))
	$(call handoff_views,exc_slice$(SUFFIX)_eco,$(ECO_SLICE_FINAL),exc_slice,$(ECO_SLICE_VIEWS),$(SLICE_CONSTRAINTS))
	$(call handoff_views,exc_top$(SUFFIX)_eco,$(REPAIR_ECO_TOP)/final,exc_top,,constraints/exc_top)
	$(if $(VARIANT),$(call handoff_views,exc_slice$(SUFFIX)_meco,$(REVB_SLICE_FINAL),exc_slice,$(REVB_SLICE_VIEWS),$(SLICE_CONSTRAINTS)))
	$(if $(VARIANT),$(call handoff_views,exc_top$(SUFFIX)_meco,$(REPAIR_MECO_TOP)/final,exc_top,,constraints/exc_top))
endif

# Picture of the routed ECO slice with the ECO's own cells marked: the new logic, clock buffers and ties, the gain
# pass and the gain table
eco-picture: $(ECO_SLICE_FINAL)/exc_slice.def
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480 \
	    PICTURE_DEF=$(ECO_SLICE_FINAL)/exc_slice.def PICTURE_PNG=$(abspath runs/pictures/exc_slice_eco_routed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/$(HISTORY_MACRO).lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef" \
	    PICTURE_MARK="eco_* u_gain.* u_regs.gain_table*" PICTURE_HIDE="M3 M4 M5 M6 V1 V2 V3 V4 V5" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(B)/eco_picture.log 2>&1
	@grep '^picture: ' $(B)/eco_picture.log

# Pictures of the routed levels for runs/pictures, drawn by the same script as the placed ones, with the
# clock gates of synthesis and of the RTL marked
PICTURE_GATES := clockgate* *u_icg

routed-pictures: $(SLICE_FINAL)/exc_slice.def $(TOP_FINAL)/exc_top.def $(SLICE_VIEWS)/exc_slice.lef
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480 \
	    PICTURE_DEF=$(SLICE_FINAL)/exc_slice.def PICTURE_PNG=$(abspath runs/pictures/exc_slice$(SUFFIX)_routed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/$(HISTORY_MACRO).lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef" \
	    PICTURE_MARK="$(PICTURE_GATES)" PICTURE_HIDE="M3 M4 M5 M6 V1 V2 V3 V4 V5" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(B)/routed_picture_slice.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=900 \
	    PICTURE_DEF=$(TOP_FINAL)/exc_top.def PICTURE_PNG=$(abspath runs/pictures/exc_top$(SUFFIX)_routed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/exc_slice.lef" \
	    PICTURE_MARK="$(PICTURE_GATES)" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(B)/routed_picture_top.log 2>&1

# Pictures of the placed levels with the spare groups marked, for runs/pictures
.PHONY: spare-pictures
spare-pictures: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb $(SLICE_VIEWS)/exc_slice.lef
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480 \
	    PICTURE_DEF=$(SLICE_PLACE)/3_place.def PICTURE_PNG=$(abspath runs/pictures/exc_slice$(SUFFIX)_spares.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/$(HISTORY_MACRO).lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef" \
	    PICTURE_MARK="spare_*" openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(B)/spare_picture_slice.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=900 \
	    PICTURE_DEF=$(TOP_PLACE)/3_place.def PICTURE_PNG=$(abspath runs/pictures/exc_top$(SUFFIX)_spares.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/exc_slice.lef" \
	    PICTURE_MARK="spare_*" openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(B)/spare_picture_top.log 2>&1
	@grep -h '^picture: ' $(B)/spare_picture_slice.log $(B)/spare_picture_top.log
