# Layout flow through placement
# The place-and-route command is PNR, from tools/tools.mk; it takes OpenROAD's command line.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= $(or $(THREADS),4)

SLICE_NETLIST ?= build/exc_slice/synth/synth.v
TOP_NETLIST ?= build/exc_top/synth/synth.v
SLICE_SDC ?= constraints/exc_slice.func.sdc
TOP_SDC ?= constraints/exc_top.func.sdc

SLICE_PLACE := build/exc_slice/place
SLICE_VIEWS := build/exc_slice/views
TOP_PLACE := build/exc_top/place
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/fence.tcl

.PHONY: slice-floorplan slice-place slice-views top-floorplan top-place check-placed measure layout-pictures

slice-floorplan: $(SLICE_PLACE)/2_floorplan.odb
slice-place: $(SLICE_PLACE)/3_place.odb
slice-views: $(SLICE_VIEWS)/exc_slice.lef
top-floorplan: $(TOP_PLACE)/2_floorplan.odb
top-place: $(TOP_PLACE)/3_place.odb

# Run one stage script of a level, with its log under the stage's folder
# $(1): level, $(2): script, $(3): results folder, $(4): log name, $(5): more environment
define run_layout
	@$(if $(PNR),,echo "flow.mk: PNR, the place-and-route command, is not set"; exit 1)
	@mkdir -p $(3)/logs
	@echo "layout: $(1) $(4), log in $(3)/logs/$(4).log"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(3) $(5) \
	    $(PNR) -threads $(LAYOUT_THREADS) -exit $(2) > $(3)/logs/$(4).log 2>&1; \
	status=$$?; \
	echo "layout: $(1) $(4) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(3)/logs/$(4).log; exit $$status; fi
endef

SLICE_ENV = NETLIST=$(SLICE_NETLIST) SDC_FUNC=$(SLICE_SDC)
TOP_ENV = NETLIST=$(TOP_NETLIST) SDC_FUNC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS)

# Content stamps
# A stage is redone when the hash of its inputs changes, never for a new date alone.
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $@ is new"; fi
endef

# Slice stages

$(SLICE_PLACE)/floorplan.sha256: $(SLICE_NETLIST) $(SLICE_SDC) flow/exc_slice/setup.tcl \
    flow/exc_slice/floorplan.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_PLACE)/2_floorplan.odb: $(SLICE_PLACE)/floorplan.sha256
	$(call run_layout,exc_slice,flow/exc_slice/floorplan.tcl,$(SLICE_PLACE),floorplan,$(SLICE_ENV))

$(SLICE_PLACE)/place.sha256: $(SLICE_PLACE)/2_floorplan.odb $(SLICE_SDC) flow/exc_slice/setup.tcl \
    flow/exc_slice/place.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_PLACE)/3_place.odb: $(SLICE_PLACE)/place.sha256
	$(call run_layout,exc_slice,flow/exc_slice/place.tcl,$(SLICE_PLACE),place,$(SLICE_ENV))

# Views of the placed slice, each corner in a session of its own
$(SLICE_VIEWS)/views.sha256: $(SLICE_PLACE)/3_place.odb $(SLICE_SDC) flow/exc_slice/setup.tcl \
    flow/exc_slice/views.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(SLICE_VIEWS)/exc_slice.lef: $(SLICE_VIEWS)/views.sha256
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(SLICE_PLACE),views_fast,$(SLICE_ENV) VIEWS=$(SLICE_VIEWS) CORNER=fast)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(SLICE_PLACE),views_typ,$(SLICE_ENV) VIEWS=$(SLICE_VIEWS) CORNER=typ)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(SLICE_PLACE),views_slow,$(SLICE_ENV) VIEWS=$(SLICE_VIEWS) CORNER=slow)

# Top stages

$(TOP_PLACE)/floorplan.sha256: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS)/exc_slice.lef flow/exc_top/setup.tcl \
    flow/exc_top/floorplan.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_PLACE)/2_floorplan.odb: $(TOP_PLACE)/floorplan.sha256
	$(call run_layout,exc_top,flow/exc_top/floorplan.tcl,$(TOP_PLACE),floorplan,$(TOP_ENV))

$(TOP_PLACE)/place.sha256: $(TOP_PLACE)/2_floorplan.odb $(TOP_SDC) $(SLICE_VIEWS)/exc_slice.lef \
    flow/exc_top/setup.tcl flow/exc_top/place.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(TOP_PLACE)/3_place.odb: $(TOP_PLACE)/place.sha256
	$(call run_layout,exc_top,flow/exc_top/place.tcl,$(TOP_PLACE),place,$(TOP_ENV))

# Checks and figures of the placed levels

check-placed: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb
	$(call run_layout,exc_slice,scripts/check_placed.tcl,$(SLICE_PLACE),check_placed,$(SLICE_ENV) LEVEL=exc_slice PLACED_DB=$(SLICE_PLACE)/3_place.odb)
	@grep -E '^(PASS|FAIL) ' $(SLICE_PLACE)/logs/check_placed.log
	$(call run_layout,exc_top,scripts/check_placed.tcl,$(TOP_PLACE),check_placed,$(TOP_ENV) LEVEL=exc_top PLACED_DB=$(TOP_PLACE)/3_place.odb)
	@grep -E '^(PASS|FAIL) ' $(TOP_PLACE)/logs/check_placed.log

measure: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb
	$(call run_layout,exc_slice,scripts/measure_floorplan.tcl,$(SLICE_PLACE),measure,$(SLICE_ENV) LEVEL=exc_slice PLACED_DB=$(SLICE_PLACE)/3_place.odb MEASURE_TABLE=$(SLICE_PLACE)/measure.tsv)
	$(call run_layout,exc_top,scripts/measure_floorplan.tcl,$(TOP_PLACE),measure,$(TOP_ENV) LEVEL=exc_top PLACED_DB=$(TOP_PLACE)/3_place.odb MEASURE_TABLE=$(TOP_PLACE)/measure.tsv SLICE_TABLE=$(SLICE_PLACE)/measure.tsv)
	@sed -n '/^figure /,$$p' $(TOP_PLACE)/logs/measure.log

# Pictures of the placed levels, drawn by OpenROAD's viewer without a display
PICTURE_WIDTH ?= 1200

layout-pictures: $(SLICE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb $(SLICE_VIEWS)/exc_slice.lef
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_DEF=$(SLICE_PLACE)/3_place.def PICTURE_PNG=$(abspath build/exc_slice_placed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(SLICE_PLACE)/logs/picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_DEF=$(TOP_PLACE)/3_place.def PICTURE_PNG=$(abspath build/exc_top_placed.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/exc_slice.lef" \
	    openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(TOP_PLACE)/logs/picture.log 2>&1
	@ls build/exc_slice_placed.png build/exc_top_placed.png
