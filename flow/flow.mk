# Layout flow
# The place-and-route command is PNR, from tools/tools.mk; it takes OpenROAD's command line.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The placer's and router's results depend on their thread count, so it is fixed here, where no
# command-line setting reaches it
override LAYOUT_THREADS := 7

SLICE_NETLIST ?= $(B)/exc_slice/synth/synth.v
TOP_NETLIST ?= $(B)/exc_top/synth/synth.v
SLICE_SDC ?= $(SLICE_CONSTRAINTS).func.sdc
TOP_SDC ?= $(TOP_CONSTRAINTS).func.sdc

# A variant's settings may read another's first, and its stages are redone when either changes
SLICE_SETUP_FILES ?= $(SLICE_SETUP)

SLICE_PLACE := $(B)/exc_slice/place
SLICE_CTS := $(B)/exc_slice/cts
SLICE_ROUTE := $(B)/exc_slice/route
SLICE_FINAL := $(B)/exc_slice/final
SLICE_VIEWS := $(B)/exc_slice/views
TOP_PLACE := $(B)/exc_top/place
TOP_CTS := $(B)/exc_top/cts
TOP_ROUTE := $(B)/exc_top/route
TOP_FINAL := $(B)/exc_top/final
FLOW_LIB := flow/lib/spares.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/scan_order.tcl flow/lib/port_clock.tcl \
    flow/lib/fence.tcl flow/lib/gates.tcl

.PHONY: slice-floorplan slice-place slice-cts slice-route slice-final slice-gds slice-views top-floorplan \
    top-place top-cts top-route top-final top-gds slice-eco top-eco check-placed check-gates measure layout-pictures

slice-floorplan: $(SLICE_PLACE)/2_floorplan.odb
slice-place: $(SLICE_PLACE)/3_place.odb
slice-cts: $(SLICE_CTS)/4_cts.odb
slice-route: $(SLICE_ROUTE)/6_final.odb
slice-final: $(SLICE_FINAL)/exc_slice.def
slice-gds: $(SLICE_FINAL)/exc_slice.gds
slice-views: $(SLICE_VIEWS)/exc_slice.lef
top-floorplan: $(TOP_PLACE)/2_floorplan.odb
top-place: $(TOP_PLACE)/3_place.odb
top-cts: $(TOP_CTS)/4_cts.odb
top-route: $(TOP_ROUTE)/6_final.odb
top-final: $(TOP_FINAL)/exc_top.def
top-gds: $(TOP_FINAL)/exc_top.gds

# Run one stage script of a level, with its log under the stage's folder
# $(1): level, $(2): script, $(3): results folder, $(4): log name, $(5): more environment, $(6): threads
# where not LAYOUT_THREADS
define run_layout
	@$(if $(PNR),,echo "flow.mk: PNR, the place-and-route command, is not set"; exit 1)
	@mkdir -p $(3)/logs
	@echo "layout: $(1) $(4), log in $(3)/logs/$(4).log"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(3) $(5) \
	    $(PNR) -threads $(or $(6),$(LAYOUT_THREADS)) -exit $(2) > $(3)/logs/$(4).log 2>&1; \
	status=$$?; \
	echo "layout: $(1) $(4) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(3)/logs/$(4).log; exit $$status; fi
endef

# A derivative's stages read FLOW_SETUP, its own settings, which read the released ones first
SLICE_ENV = NETLIST=$(SLICE_NETLIST) SDC_FUNC=$(SLICE_SDC) $(if $(SLICE_SETUP),FLOW_SETUP=$(SLICE_SETUP))
TOP_ENV = NETLIST=$(TOP_NETLIST) SDC_FUNC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) $(if $(TOP_SETUP),FLOW_SETUP=$(TOP_SETUP))

# Content stamps
# A stage is redone when the hash of its inputs changes, never for a new date alone.
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $@ is new"; fi
endef

# Slice stages

$(SLICE_PLACE)/floorplan.sha256: $(SLICE_NETLIST) $(SLICE_SDC) flow/exc_slice/setup.tcl $(SLICE_SETUP_FILES) \
    flow/exc_slice/floorplan.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_PLACE)/2_floorplan.odb: $(SLICE_PLACE)/floorplan.sha256
	$(call run_layout,exc_slice,flow/exc_slice/floorplan.tcl,$(SLICE_PLACE),floorplan,$(SLICE_ENV))

$(SLICE_PLACE)/place.sha256: $(SLICE_PLACE)/2_floorplan.odb $(SLICE_SDC) flow/exc_slice/setup.tcl $(SLICE_SETUP_FILES) \
    flow/exc_slice/place.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_PLACE)/3_place.odb: $(SLICE_PLACE)/place.sha256
	$(call run_layout,exc_slice,flow/exc_slice/place.tcl,$(SLICE_PLACE),place,$(SLICE_ENV))

# Clock tree, routing with fill, and the final database, netlist and parasitics
$(SLICE_CTS)/clock.sha256: $(SLICE_PLACE)/3_place.odb $(SLICE_SDC) flow/exc_slice/setup.tcl $(SLICE_SETUP_FILES) \
    flow/exc_slice/clock.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_CTS)/4_cts.odb: $(SLICE_CTS)/clock.sha256
	$(call run_layout,exc_slice,flow/exc_slice/clock.tcl,$(SLICE_CTS),clock,$(SLICE_ENV) PLACED_DB=$(SLICE_PLACE)/3_place.odb)

$(SLICE_ROUTE)/route.sha256: $(SLICE_CTS)/4_cts.odb flow/exc_slice/setup.tcl $(SLICE_SETUP_FILES) flow/exc_slice/route.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_ROUTE)/6_final.odb: $(SLICE_ROUTE)/route.sha256
	$(call run_layout,exc_slice,flow/exc_slice/route.tcl,$(SLICE_ROUTE),route,$(SLICE_ENV) \
	    CLOCK_DB=$(SLICE_CTS)/4_cts.odb LAYOUT_SDC=$(SLICE_CTS)/exc_slice.layout.sdc)

$(SLICE_FINAL)/final.sha256: $(SLICE_ROUTE)/6_final.odb flow/exc_slice/setup.tcl $(SLICE_SETUP_FILES) flow/exc_slice/final.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_FINAL)/exc_slice.def: $(SLICE_FINAL)/final.sha256
	$(call run_layout,exc_slice,flow/exc_slice/final.tcl,$(SLICE_FINAL),final,$(SLICE_ENV) \
	    ROUTED_DB=$(SLICE_ROUTE)/6_final.odb LAYOUT_SDC=$(SLICE_CTS)/exc_slice.layout.sdc)

# GDS of a level, streamed by KLayout with the platform's layer map
KLAYOUT ?= klayout
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1): design, $(2): DEF, $(3): GDS, $(4): macro LEFs, $(5): block GDS
define stream_gds
	@echo "layout: $(1) GDS, log in $(dir $(3))logs/gds.log"
	@mkdir -p $(dir $(3))logs
	@$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd design=$(1) -rd def_file=$(2) -rd gds_file=$(3).part \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(4)" \
	    -rd cell_gds="$(CELL_GDS) $(5)" -rd allow_empty='fakeram.*' > $(dir $(3))logs/gds.log 2>&1 \
	    || { tail -5 $(dir $(3))logs/gds.log; exit 1; }
	@mv $(3).part $(3)
	@tail -1 $(dir $(3))logs/gds.log
endef

SLICE_MACRO_LEFS = $(PLATFORM_DIR)/lef/$(HISTORY_MACRO).lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

$(SLICE_FINAL)/exc_slice.gds: $(SLICE_FINAL)/exc_slice.def flow/lib/stream_gds.py
	$(call stream_gds,exc_slice,$(SLICE_FINAL)/exc_slice.def,$@,$(SLICE_MACRO_LEFS),)

# Views of the routed slice, each corner in a session of its own
$(SLICE_VIEWS)/views.sha256: $(SLICE_FINAL)/exc_slice.def $(SLICE_SDC) flow/exc_slice/setup.tcl $(SLICE_SETUP_FILES) \
    flow/exc_slice/views.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_VIEWS)/exc_slice.lef: $(SLICE_VIEWS)/views.sha256
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(SLICE_FINAL),views_fast,$(SLICE_ENV) VIEWS=$(SLICE_VIEWS) FINAL=$(SLICE_FINAL) CORNER=fast)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(SLICE_FINAL),views_typ,$(SLICE_ENV) VIEWS=$(SLICE_VIEWS) FINAL=$(SLICE_FINAL) CORNER=typ)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(SLICE_FINAL),views_slow,$(SLICE_ENV) VIEWS=$(SLICE_VIEWS) FINAL=$(SLICE_FINAL) CORNER=slow)

# Top stages

$(TOP_PLACE)/floorplan.sha256: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS)/exc_slice.lef flow/exc_top/setup.tcl $(TOP_SETUP_FILES) \
    flow/exc_top/floorplan.tcl flow/exc_top/pins.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_PLACE)/2_floorplan.odb: $(TOP_PLACE)/floorplan.sha256
	$(call run_layout,exc_top,flow/exc_top/floorplan.tcl,$(TOP_PLACE),floorplan,$(TOP_ENV))

$(TOP_PLACE)/place.sha256: $(TOP_PLACE)/2_floorplan.odb $(TOP_SDC) $(SLICE_VIEWS)/exc_slice.lef \
    flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/exc_top/place.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_PLACE)/3_place.odb: $(TOP_PLACE)/place.sha256
	$(call run_layout,exc_top,flow/exc_top/place.tcl,$(TOP_PLACE),place,$(TOP_ENV))

# Clock trees, routing with fill, and the final database, netlist and parasitics
$(TOP_CTS)/clock.sha256: $(TOP_PLACE)/3_place.odb $(TOP_SDC) flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/exc_top/clock.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_CTS)/4_cts.odb: $(TOP_CTS)/clock.sha256
	$(call run_layout,exc_top,flow/exc_top/clock.tcl,$(TOP_CTS),clock,$(TOP_ENV) PLACED_DB=$(TOP_PLACE)/3_place.odb)

$(TOP_ROUTE)/route.sha256: $(TOP_CTS)/4_cts.odb flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/exc_top/route.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_ROUTE)/6_final.odb: $(TOP_ROUTE)/route.sha256
	$(call run_layout,exc_top,flow/exc_top/route.tcl,$(TOP_ROUTE),route,$(TOP_ENV) \
	    CLOCK_DB=$(TOP_CTS)/4_cts.odb LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)

$(TOP_FINAL)/final.sha256: $(TOP_ROUTE)/6_final.odb flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/exc_top/final.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_FINAL)/exc_top.def: $(TOP_FINAL)/final.sha256
	$(call run_layout,exc_top,flow/exc_top/final.tcl,$(TOP_FINAL),final,$(TOP_ENV) \
	    ROUTED_DB=$(TOP_ROUTE)/6_final.odb LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)

# The slices' GDS comes last, so that their own cells replace the top's copies
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/exc_slice.lef

$(TOP_FINAL)/exc_top.gds: $(TOP_FINAL)/exc_top.def $(SLICE_FINAL)/exc_slice.gds flow/lib/stream_gds.py
	$(call stream_gds,exc_top,$(TOP_FINAL)/exc_top.def,$@,$(TOP_MACRO_LEFS),$(SLICE_FINAL)/exc_slice.gds)

# Timing ECO on a final database, run by hand and never part of the chain. It changes
# and writes nothing when both corners meet timing.
SLICE_ECO_FROM ?= $(SLICE_FINAL)
SLICE_ECO ?= $(B)/exc_slice/eco
SLICE_ECO_SDC ?= $(SLICE_CTS)/exc_slice.layout.sdc
TOP_ECO_FROM ?= $(TOP_FINAL)
TOP_ECO ?= $(B)/exc_top/eco
TOP_ECO_SDC ?= $(TOP_CTS)/exc_top.layout.sdc

slice-eco: $(SLICE_ECO_FROM)/exc_slice.def flow/exc_slice/eco.tcl flow/lib/eco.tcl
	$(call run_layout,exc_slice,flow/exc_slice/eco.tcl,$(SLICE_ECO),eco,$(SLICE_ENV) \
	    FINAL=$(SLICE_ECO_FROM) LAYOUT_SDC=$(SLICE_ECO_SDC))
	@grep '^eco: ' $(SLICE_ECO)/logs/eco.log

top-eco: $(TOP_ECO_FROM)/exc_top.def flow/exc_top/eco.tcl flow/lib/eco.tcl
	$(call run_layout,exc_top,flow/exc_top/eco.tcl,$(TOP_ECO),eco,$(TOP_ENV) \
	    FINAL=$(TOP_ECO_FROM) LAYOUT_SDC=$(TOP_ECO_SDC))
	@grep '^eco: ' $(TOP_ECO)/logs/eco.log

# Metal-only ECO of a routed level. The nets listed in METAL_NETS, one a line, are routed on the patched
# METAL_DEF, and every other wire, the clock trees' among them, stays exactly as it is there.
METAL_LEVEL ?= exc_slice
METAL_OUT ?= $(B)/$(METAL_LEVEL)/metal
METAL_SLICE_VIEWS ?= $(SLICE_VIEWS)
# The router's wires depend on its thread count, so the count is fixed here
override METAL_THREADS := 4
METAL_ENV = $(if $(filter exc_top,$(METAL_LEVEL)), \
    NETLIST=$(TOP_NETLIST) SDC_FUNC=$(TOP_SDC) SLICE_VIEWS=$(METAL_SLICE_VIEWS) FLOW_SETUP=$(or $(TOP_SETUP),flow/exc_top/setup.tcl), \
    NETLIST=$(SLICE_NETLIST) SDC_FUNC=$(SLICE_SDC) FLOW_SETUP=$(or $(SLICE_SETUP),flow/exc_slice/setup.tcl))
METAL_SCRIPTS := flow/metal/route.tcl flow/metal/final.tcl flow/lib/metal_route.tcl scripts/compare_wiring.py

.PHONY: metal-route metal-route-test metal-compare-test

metal-route: $(METAL_SCRIPTS)
	@$(if $(and $(METAL_DEF),$(METAL_NETS)),,echo "flow.mk: metal-route needs METAL_DEF and METAL_NETS"; exit 1)
	$(call run_layout,$(METAL_LEVEL),flow/metal/route.tcl,$(METAL_OUT),metal_route,$(METAL_ENV) \
	    METAL_DEF=$(METAL_DEF) METAL_NETS=$(METAL_NETS),$(METAL_THREADS))
	@grep '^metal: ' $(METAL_OUT)/logs/metal_route.log
	$(call run_layout,$(METAL_LEVEL),flow/metal/final.tcl,$(METAL_OUT),metal_final,$(METAL_ENV) METAL_NETS=$(METAL_NETS),$(METAL_THREADS))
	@grep '^metal: ' $(METAL_OUT)/logs/metal_final.log
	@python3 scripts/compare_wiring.py $(METAL_DEF) $(METAL_OUT)/$(METAL_LEVEL).def $(METAL_NETS) \
	    > $(METAL_OUT)/logs/compare.log 2>&1; status=$$?; tail -n 1 $(METAL_OUT)/logs/compare.log; exit $$status

# Test of the metal-only ECO on a routed level: a few sinks move to other drivers nearby, some a few microns
# away, some 20 to 40 um, and one beside a clock buffer. The comparison must then refuse a copy of the result
# with one cell moved and one with the clock root's first wire moved by a track.
METAL_TEST_BASE ?= $(B)/eco_$(patsubst exc_%,%,$(METAL_LEVEL))/final/$(METAL_LEVEL).def
METAL_TEST ?= $(B)/$(METAL_LEVEL)/metal_test
METAL_TEST_CHANGES ?= SHORT_COUNT=6 LONG_COUNT=4 CLOCK_COUNT=1 CHANGE_SEED=7

# The comparison's own tests on small layouts
metal-compare-test:
	set -o pipefail; python3 -m unittest discover -s scripts -p test_compare_wiring.py -v 2>&1 | tail -n 5

metal-route-test: $(METAL_SCRIPTS) scripts/metal_change.tcl | metal-compare-test
	$(call run_layout,$(METAL_LEVEL),scripts/metal_change.tcl,$(METAL_TEST),change,$(METAL_ENV) \
	    BASE_DEF=$(METAL_TEST_BASE) CHANGE_DEF=$(METAL_TEST)/patched.def CHANGE_NETS=$(METAL_TEST)/changed_nets.txt \
	    $(METAL_TEST_CHANGES),$(METAL_THREADS))
	@grep '^change: ' $(METAL_TEST)/logs/change.log
	@$(MAKE) --no-print-directory metal-route METAL_DEF=$(METAL_TEST)/patched.def METAL_NETS=$(METAL_TEST)/changed_nets.txt \
	    METAL_OUT=$(METAL_TEST)/out
	@echo "metal test: the released layout against the result"
	@python3 scripts/compare_wiring.py $(METAL_TEST_BASE) $(METAL_TEST)/out/$(METAL_LEVEL).def $(METAL_TEST)/changed_nets.txt \
	    > $(METAL_TEST)/logs/compare_base.log 2>&1; status=$$?; tail -n 1 $(METAL_TEST)/logs/compare_base.log; exit $$status
	@echo "metal test: a copy with one cell moved by a site"
	@awk '/^COMPONENTS /{on=1} on && !done && /\+ PLACED \( /{for(i=1;i<=NF;i++) if($$i=="(") {$$(i+1)+=54; break}; $$0="    "$$0; done=1} {print}' \
	    $(METAL_TEST)/out/$(METAL_LEVEL).def > $(METAL_TEST)/moved_cell.def
	@python3 scripts/compare_wiring.py $(METAL_TEST)/patched.def $(METAL_TEST)/moved_cell.def $(METAL_TEST)/changed_nets.txt \
	    > $(METAL_TEST)/logs/compare_moved_cell.log 2>&1; tail -n 1 $(METAL_TEST)/logs/compare_moved_cell.log
	@grep -q '^compare: 1 components moved' $(METAL_TEST)/logs/compare_moved_cell.log \
	    || { echo "FAIL metal test: the comparison let a moved cell through"; exit 1; }
	@echo "metal test: a copy with the clock root's first wire moved by a track"
	@awk '/^NETS /{nets=1} nets && /^    - clk /{on=1} on && !done && /\+ ROUTED /{for(i=1;i<=NF;i++) if($$i=="(") {$$(i+1)+=36; break}; $$0="      "$$0; done=1} {print}' \
	    $(METAL_TEST)/out/$(METAL_LEVEL).def > $(METAL_TEST)/moved_wire.def
	@python3 scripts/compare_wiring.py $(METAL_TEST)/patched.def $(METAL_TEST)/moved_wire.def $(METAL_TEST)/changed_nets.txt \
	    > $(METAL_TEST)/logs/compare_moved_wire.log 2>&1; tail -n 1 $(METAL_TEST)/logs/compare_moved_wire.log
	@grep -q '^compare: 1 untouched nets differ: clk$$' $(METAL_TEST)/logs/compare_moved_wire.log \
	    || { echo "FAIL metal test: the comparison let a moved clock wire through"; exit 1; }
	@echo "PASS metal test: $(METAL_LEVEL), $$(grep -c . $(METAL_TEST)/changed_nets.txt) changed nets"

# Checks and figures of the placed levels

check-placed: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb
	$(call run_layout,exc_slice,scripts/check_placed.tcl,$(SLICE_PLACE),check_placed,$(SLICE_ENV) LEVEL=exc_slice PLACED_DB=$(SLICE_PLACE)/3_place.odb LIMITS=signoff/exc_slice$(SUFFIX).limits.toml)
	@grep -E '^(PASS|FAIL) ' $(SLICE_PLACE)/logs/check_placed.log
	$(call run_layout,exc_top,scripts/check_placed.tcl,$(TOP_PLACE),check_placed,$(TOP_ENV) LEVEL=exc_top PLACED_DB=$(TOP_PLACE)/3_place.odb LIMITS=signoff/exc_top$(SUFFIX).limits.toml)
	@grep -E '^(PASS|FAIL) ' $(TOP_PLACE)/logs/check_placed.log

measure: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb
	$(call run_layout,exc_slice,scripts/measure_floorplan.tcl,$(SLICE_PLACE),measure,$(SLICE_ENV) LEVEL=exc_slice PLACED_DB=$(SLICE_PLACE)/3_place.odb MEASURE_TABLE=$(SLICE_PLACE)/measure.tsv)
	$(call run_layout,exc_top,scripts/measure_floorplan.tcl,$(TOP_PLACE),measure,$(TOP_ENV) LEVEL=exc_top PLACED_DB=$(TOP_PLACE)/3_place.odb MEASURE_TABLE=$(TOP_PLACE)/measure.tsv SLICE_TABLE=$(SLICE_PLACE)/measure.tsv)
	@sed -n '/^figure /,$$p' $(TOP_PLACE)/logs/measure.log

# Flow gates against planted faults, each case in a session of its own
define check_gate_case
	$(call run_layout,exc_slice,scripts/check_gates.tcl,$(SLICE_PLACE),gates_$(1),$(SLICE_ENV) GATE_CASE=$(1) GATE_SCRATCH=$(B)/exc_slice/gates)
	@grep -E '^(PASS|FAIL) ' $(SLICE_PLACE)/logs/gates_$(1).log

endef

check-gates: $(SLICE_PLACE)/3_place.odb
	$(call check_gate_case,misspelled_port)
	$(call check_gate_case,missing_input_delay)
	$(call check_gate_case,layout)

# Pictures of the placed levels, drawn by OpenROAD's viewer without a display
PICTURE_WIDTH ?= 1200

layout-pictures: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb $(SLICE_VIEWS)/exc_slice.lef
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_DEF=$(SLICE_PLACE)/3_place.def PICTURE_PNG=$(abspath $(B)/exc_slice_placed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/$(HISTORY_MACRO).lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(SLICE_PLACE)/logs/picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_DEF=$(TOP_PLACE)/3_place.def PICTURE_PNG=$(abspath $(B)/exc_top_placed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/exc_slice.lef" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(TOP_PLACE)/logs/picture.log 2>&1
	@ls $(B)/exc_slice_placed.png $(B)/exc_top_placed.png
