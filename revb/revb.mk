# Revision B of the derivative: its RTL copy, netlist change and metal-only layout

.PHONY: revb-rtl

revb-rtl: $(REVB_SLICE_LIST) $(REVB_TOP_LISTS)

$(REVB_OUT)/rtl.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*)) $(REVB_PATCHES),patch $(ECO_PATCH_OPTIONS) | $(REVB_RTL))

$(REVB_SLICE_LIST): $(REVB_OUT)/rtl.sha256
	$(call patched_rtl,$(REVB_PATCHES),$(REVB_RTL),$(REVB_OUT)/patch.log)

$(REVB_TOP_LISTS): $(REVB_SLICE_LIST) ;

# Netlist change of each level against the element-gain ECO's routed netlist, copied from the synthesis on the
# spares' masters and leaving the spares themselves to the mapping. It patches only the registers that revision B
# changes: a new synthesis groups other registers behind other clock gates, which the equivalence check accepts.
REVB_DIFF_ARGS = --rectify --clock clk --scan-out scan_out --hold scan_en=0 --hold test_mode=0 --assume scan_en=0 \
    --keep 'spare_*' --scan-enable scan_en --inverter INVxp33_ASAP7_75t_R --buffer BUFx2_ASAP7_75t_R
REVB_SLICE_ONLY := --only 'u_history.bin_full*' --only 'u_regs.read_value*'
REVB_TOP_ONLY := --express --clock axi_aclk --only 'u_reg_master.caps_late*' --only 'u_reg_master.ack_rdata*' --keep 'scan_lockup_*'

.PHONY: revb-diff
revb-diff: $(REVB_SLICE)/diff/patch.json $(REVB_TOP)/diff/patch.json

$(REVB_SLICE)/diff/inputs.sha256: scripts/eco_patch.py $(ECO_SLICE_FINAL)/exc_slice.def $(REVB_SLICE)/spare_synth/synth.v \
    $(REVB_SLICE)/timing/timing.txt FORCE
	$(layout_stamp)

$(REVB_SLICE)/diff/patch.json: $(REVB_SLICE)/diff/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "revb: netlist change of the slice, log in $(@D)/diff.log"
	@python3 scripts/eco_patch.py diff $(foreach lib,$(CELL_LIBS) $(SLICE_MACRO_LIBS),--lib $(lib)) $(REVB_DIFF_ARGS) $(REVB_SLICE_ONLY) \
	    --timing $(REVB_SLICE)/timing/timing.txt \
	    --frozen $(ECO_SLICE_FINAL)/exc_slice.v --eco $(REVB_SLICE)/spare_synth/synth.v -o $@.part \
	    > $(@D)/diff.log 2>&1 || { tail -20 $(@D)/diff.log; exit 1; }
	@mv $@.part $@
	@grep '^eco_patch: ' $(@D)/diff.log | tail -8

$(REVB_TOP)/diff/inputs.sha256: scripts/eco_patch.py $(ECO_TOP_FINAL)/exc_top.def $(REVB_TOP)/spare_synth/synth.v \
    $(REVB_TOP)/timing/timing.txt FORCE
	$(layout_stamp)

$(REVB_TOP)/diff/patch.json: $(REVB_TOP)/diff/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	@echo "revb: netlist change of the top, log in $(@D)/diff.log"
	@python3 scripts/eco_patch.py diff \
	    $(foreach lib,$(CELL_LIBS) $(TOP_MACRO_LIBS) $(ECO_SLICE_VIEWS)/exc_slice_slow.lib,--lib $(lib)) $(REVB_DIFF_ARGS) $(REVB_TOP_ONLY) \
	    --timing $(REVB_TOP)/timing/timing.txt \
	    --frozen $(ECO_TOP_FINAL)/exc_top.v --eco $(REVB_TOP)/spare_synth/synth.v -o $@.part \
	    > $(@D)/diff.log 2>&1 || { tail -20 $(@D)/diff.log; exit 1; }
	@mv $@.part $@
	@grep '^eco_patch: ' $(@D)/diff.log | tail -8

# Metal-only layout of a level on its element-gain ECO's routed layout
# $(1): level, $(2): its folder, $(3): start folder, $(4): environment, $(5): committed mapping table,
# $(6): more options of the mapping, $(7): environment of the start layout, $(8): its layout constraints
# The spares that the change takes are chosen by revb/map_spares.py and listed in a table that is committed
# beside it; the pins are connected on the start database, the changed nets are routed with every other wire
# held, and the wiring of every untouched net is compared with the start.
define revb_metal
$(2)/timing/inputs.sha256: $(3)/$(1).def flow/metal/timing.tcl $(FLOW_LIB) FORCE
	$$(layout_stamp)

$(2)/timing/timing.txt: $(2)/timing/inputs.sha256
	$$(call run_layout,$(1),flow/metal/timing.tcl,$(2)/timing,timing,$(7) START_FINAL=$(3) LAYOUT_SDC=$(strip $(8)) \
	    TIMING_OUT=$$@,$(METAL_THREADS))
	@grep '^timing: ' $(2)/timing/logs/timing.log

$(2)/map/inputs.sha256: revb/map_spares.py $(2)/diff/patch.json $(3)/$(1).def $(2)/timing/timing.txt FORCE
	$$(layout_stamp)

$(2)/map/mapping.tcl: $(2)/map/inputs.sha256
	@python3 revb/map_spares.py --patch $(2)/diff/patch.json --def $(3)/$(1).def --json $(2)/map/mapping.json \
	    --tcl $$@.part --report $(2)/map/spares.txt --timing $(2)/timing/timing.txt $(6)
	@if ! cmp -s $(2)/map/spares.txt $(5); then \
	    echo "revb: the mapping differs from $(5); copy $(2)/map/spares.txt there"; exit 1; fi
	@mv $$@.part $$@

$(2)/patch/inputs.sha256: $(2)/map/mapping.tcl $(3)/$(1).def flow/metal/patch.tcl flow/lib/eco.tcl $(FLOW_LIB) FORCE
	$$(layout_stamp)

$(2)/patch/patched.def: $(2)/patch/inputs.sha256
	$$(call run_layout,$(1),flow/metal/patch.tcl,$(2)/patch,patch,$(4) START_DB=$(3)/$(1).odb SPARE_MAP=$(2)/map/mapping.tcl,$(METAL_THREADS))
	@grep '^patch: ' $(2)/patch/logs/patch.log

$(2)/metal/inputs.sha256: $(2)/patch/patched.def flow/metal/route.tcl flow/metal/final.tcl flow/lib/metal_route.tcl FORCE
	$$(layout_stamp)

$(2)/metal/$(1).odb: $(2)/metal/inputs.sha256
	$$(call run_layout,$(1),flow/metal/route.tcl,$(2)/metal,metal_route,$(4) METAL_DEF=$(2)/patch/patched.def \
	    METAL_NETS=$(2)/patch/changed_nets.txt,$(METAL_THREADS))
	@grep '^metal: ' $(2)/metal/logs/metal_route.log
	$$(call run_layout,$(1),flow/metal/final.tcl,$(2)/metal,metal_final,$(4) METAL_NETS=$(2)/patch/changed_nets.txt,$(METAL_THREADS))
	@grep '^metal: ' $(2)/metal/logs/metal_final.log

$(2)/metal/compare.log: $(2)/metal/$(1).odb scripts/compare_wiring.py
	@python3 scripts/compare_wiring.py $(3)/$(1).def $(2)/metal/$(1).def $(2)/patch/changed_nets.txt > $$@.part 2>&1; \
	    status=$$$$?; mv $$@.part $$@; tail -n 1 $$@; exit $$$$status
endef

$(eval $(call revb_metal,exc_slice,$(REVB_SLICE),$(ECO_SLICE_FINAL),$(SLICE_ENV),revb/exc_slice_spares.txt,,$(SLICE_ENV),\
    $(SLICE_CTS)/exc_slice.layout.sdc))

# Final slice of revision B: extraction, GDS and views as for the others
REVB_SLICE_FINAL := $(REVB_SLICE)/final
REVB_SLICE_VIEWS := $(REVB_SLICE)/views

.PHONY: revb-slice
revb-slice: $(REVB_SLICE_FINAL)/exc_slice.gds $(REVB_SLICE_VIEWS)/exc_slice.lef $(REVB_SLICE)/metal/compare.log

$(REVB_SLICE_FINAL)/final.sha256: $(REVB_SLICE)/metal/exc_slice.odb flow/exc_slice/setup.tcl $(SLICE_SETUP) \
    flow/exc_slice/final.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REVB_SLICE_FINAL)/exc_slice.def: $(REVB_SLICE_FINAL)/final.sha256
	$(call run_layout,exc_slice,flow/exc_slice/final.tcl,$(REVB_SLICE_FINAL),final,$(SLICE_ENV) \
	    ROUTED_DB=$(REVB_SLICE)/metal/exc_slice.odb LAYOUT_SDC=$(SLICE_CTS)/exc_slice.layout.sdc)

$(REVB_SLICE_FINAL)/exc_slice.gds: $(REVB_SLICE_FINAL)/exc_slice.def flow/lib/stream_gds.py
	$(call stream_gds,exc_slice,$(REVB_SLICE_FINAL)/exc_slice.def,$@,$(SLICE_MACRO_LEFS),)

$(REVB_SLICE_VIEWS)/views.sha256: $(REVB_SLICE_FINAL)/exc_slice.def $(SLICE_SDC) flow/exc_slice/setup.tcl $(SLICE_SETUP) \
    flow/exc_slice/views.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REVB_SLICE_VIEWS)/exc_slice.lef: $(REVB_SLICE_VIEWS)/views.sha256
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(REVB_SLICE_FINAL),views_fast,$(SLICE_ENV) VIEWS=$(REVB_SLICE_VIEWS) FINAL=$(REVB_SLICE_FINAL) CORNER=fast)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(REVB_SLICE_FINAL),views_typ,$(SLICE_ENV) VIEWS=$(REVB_SLICE_VIEWS) FINAL=$(REVB_SLICE_FINAL) CORNER=typ)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(REVB_SLICE_FINAL),views_slow,$(SLICE_ENV) VIEWS=$(REVB_SLICE_VIEWS) FINAL=$(REVB_SLICE_FINAL) CORNER=slow)

# Top of revision B, with the revision B slice in all eight positions
REVB_TOP_FINAL := $(REVB_TOP)/final
REVB_TOP_ENV = NETLIST=$(TOP_NETLIST) SDC_FUNC=$(TOP_SDC) SLICE_VIEWS=$(REVB_SLICE_VIEWS) $(if $(TOP_SETUP),FLOW_SETUP=$(TOP_SETUP))

# CAPS_LATE is a register of the transfer, so it takes a spare flip-flop of the tail, whose flip-flops hang on
# the transfer registers' clk leaf. The registers that the change reads and writes stand in the tail too, and
# its paths from the AXI side have little slack, so every new cell takes a spare of the tail or of the band's
# last group beside it, whose NAND2 spares the tail's alone don't match.
REVB_TAIL_BOX := 651.456 0 662.256 152.82
REVB_CELL_BOX := 625 0 662.256 152.82
$(eval $(call revb_metal,exc_top,$(REVB_TOP),$(ECO_TOP_FINAL),$(REVB_TOP_ENV),revb/exc_top_spares.txt,\
    --flop-box $(REVB_TAIL_BOX) --cell-box $(REVB_CELL_BOX),$(ECO_TOP_ENV),$(TOP_CTS)/exc_top.layout.sdc))

.PHONY: revb-top revb
revb-top: $(REVB_TOP_FINAL)/exc_top.gds $(REVB_TOP)/metal/compare.log
revb: revb-slice revb-top

$(REVB_TOP_FINAL)/final.sha256: $(REVB_TOP)/metal/exc_top.odb $(REVB_SLICE_VIEWS)/exc_slice.lef flow/exc_top/setup.tcl \
    $(TOP_SETUP_FILES) flow/exc_top/final.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REVB_TOP_FINAL)/exc_top.def: $(REVB_TOP_FINAL)/final.sha256
	$(call run_layout,exc_top,flow/exc_top/final.tcl,$(REVB_TOP_FINAL),final,$(REVB_TOP_ENV) \
	    ROUTED_DB=$(REVB_TOP)/metal/exc_top.odb LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)

$(REVB_TOP_FINAL)/exc_top.gds: $(REVB_TOP_FINAL)/exc_top.def $(REVB_SLICE_FINAL)/exc_slice.gds flow/lib/stream_gds.py
	$(call stream_gds,exc_top,$(REVB_TOP_FINAL)/exc_top.def,$@,$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(REVB_SLICE_VIEWS)/exc_slice.lef,$(REVB_SLICE_FINAL)/exc_slice.gds)
