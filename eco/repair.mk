# Clear-strobe repair of every top

# RTL copies: the design's, its ECO design's and revision B's, each with the repair last
# $(1): copy, $(2): patches in order
define repair_copy
$(1).sha256: FORCE
	$$(call content_stamp,$$(sort $$(wildcard rtl/*)) $(2),patch $$(ECO_PATCH_OPTIONS) | $(1))

$(1)/spine_files.f: $(1).sha256
	$$(call patched_rtl,$(2),$(1),$(1).log)

$(1)/slice_files.f $(1)/regif_files.f: $(1)/spine_files.f ;
endef

$(eval $(call repair_copy,$(REPAIR_RTL),$(REPAIR_BASE_PATCHES) $(REPAIR_PATCH)))
$(eval $(call repair_copy,$(REPAIR_ECO_RTL),$(ECO_PATCHES) $(REPAIR_PATCH)))
$(eval $(call repair_copy,$(REPAIR_REVB_RTL),$(REVB_PATCHES) $(REPAIR_PATCH)))

.PHONY: repair-rtl bench-tree
repair-rtl: $(REPAIR_RTL)/spine_files.f $(if $(filter 1g25,$(VARIANT)),,$(REPAIR_ECO_RTL)/spine_files.f \
    $(REPAIR_REVB_RTL)/spine_files.f)

# The locked bench runs from a tree of its own, whose rtl/ is the repaired design's and whose ECO and revision B
# copies are the repaired ECO design's and revision B's, so that tb/run.sh runs unchanged on all three
REPAIR_BENCH := $(REPAIR_OUT)/bench

ifneq ($(VARIANT),1g25)
bench-tree: repair-rtl
	@rm -rf $(REPAIR_BENCH)
	@mkdir -p $(REPAIR_BENCH)/rtl $(REPAIR_BENCH)/build/eco $(REPAIR_BENCH)/build/revb
	@cp $(REPAIR_RTL)/*.sv $(REPAIR_BENCH)/rtl/
	@cp -R tb $(REPAIR_BENCH)/tb
	@cp -R $(REPAIR_ECO_RTL) $(REPAIR_BENCH)/build/eco/rtl
	@cp -R $(REPAIR_REVB_RTL) $(REPAIR_BENCH)/build/revb/rtl
	@for list in $(REPAIR_BENCH)/build/eco/rtl/*.f; do sed -i 's@^$(REPAIR_ECO_RTL)/@build/eco/rtl/@' $$list; done
	@for list in $(REPAIR_BENCH)/build/revb/rtl/*.f; do sed -i 's@^$(REPAIR_REVB_RTL)/@build/revb/rtl/@' $$list; done
	@for link in tests model tools scripts; do ln -sfn $(abspath $$link) $(REPAIR_BENCH)/$$link; done
	@printf '%s\n' '# Bench tree of the repaired design; its copies are made by the project' \
	    '.PHONY: eco-rtl revb-rtl' 'eco-rtl:' '	@test -f build/eco/rtl/slice_files.f' \
	    'revb-rtl:' '	@test -f build/revb/rtl/slice_files.f' > $(REPAIR_BENCH)/Makefile
	@echo "bench: tree of the repaired design in $(REPAIR_BENCH)"
endif

# Netlist change of a top: the repaired register's input from the synthesized repair, at the register itself
# where a proof allows. The start is the released top's routed netlist.
# $(1): folder, $(2): start netlist, $(3): synthesized repair, $(4): slice timing view, $(5): more options,
# $(6): more inputs
# Spares that revision B took are its logic, so only the idle ones are kept out.
REPAIR_DIFF_ARGS = --rectify --express --clock clk --clock axi_aclk --scan-out scan_out --hold scan_en=0 \
    --hold test_mode=0 --assume scan_en=0 --keep-idle 'spare_*' --keep 'scan_lockup_*' --scan-enable scan_en \
    --inverter INVxp33_ASAP7_75t_R --buffer BUFx2_ASAP7_75t_R $(REPAIR_ONLY) $(REPAIR_CHAINS)

# The final stages write the routed netlist and the views' Liberty beside their DEF and LEF
$(TOP_FINAL)/exc_top.v: $(TOP_FINAL)/exc_top.def ;
$(SLICE_VIEWS)/exc_slice_slow.lib: $(SLICE_VIEWS)/exc_slice.lef ;
ifeq ($(VARIANT),strip)
$(REVB_TOP_FINAL)/exc_top.v: $(REVB_TOP_FINAL)/exc_top.def ;
$(REVB_SLICE_VIEWS)/exc_slice_slow.lib: $(REVB_SLICE_VIEWS)/exc_slice.lef ;
endif

define repair_diff
$(1)/diff/inputs.sha256: scripts/eco_patch.py $(2) $(3) $(4) $(6) FORCE
	$$(layout_stamp)

$(1)/diff/patch.json: $(1)/diff/inputs.sha256 | $$(CELL_LIBS) $$(TOP_MACRO_LIBS)
	@echo "repair: netlist change of the top, log in $$(@D)/diff.log"
	@python3 scripts/eco_patch.py diff $$(foreach lib,$$(CELL_LIBS) $$(TOP_MACRO_LIBS) $(4),--lib $$(lib)) \
	    $$(REPAIR_DIFF_ARGS) $(5) --frozen $(2) --eco $(3) -o $$@.part --tcl $$(@D)/patch.tcl \
	    > $$(@D)/diff.log 2>&1 || { tail -20 $$(@D)/diff.log; exit 1; }
	@mv $$@.part $$@
	@grep '^eco_patch: ' $$(@D)/diff.log | tail -8
endef

# Stream a repaired top with its slice's GDS
# $(1): final folder, $(2): slice views, $(3): slice final folder
define repair_gds
$(1)/exc_top.gds: $(1)/exc_top.def $(3)/exc_slice.gds flow/lib/stream_gds.py
	$$(call stream_gds,exc_top,$(1)/exc_top.def,$$@,$$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(2)/exc_slice.lef,$(3)/exc_slice.gds)
endef

.PHONY: repair-top repair-eco-top repair-meco-top repair

ifeq ($(VARIANT),)

# The released top: new cells beside the register, legalized around the frozen cells
$(eval $(call repair_diff,$(REPAIR_TOP),$(TOP_FINAL)/exc_top.v,$(REPAIR_TOP)/synth/synth.v,$(SLICE_VIEWS)/exc_slice_slow.lib,))

$(REPAIR_TOP)/final/repair.sha256: $(REPAIR_TOP)/diff/patch.json $(TOP_FINAL)/exc_top.def flow/exc_top/eco_repair.tcl \
    flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/lib/eco.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REPAIR_TOP)/final/exc_top.def: $(REPAIR_TOP)/final/repair.sha256
	$(call run_layout,exc_top,flow/exc_top/eco_repair.tcl,$(REPAIR_TOP)/final,repair,$(TOP_ENV) \
	    FROZEN=$(TOP_FINAL) ECO_PATCH=$(REPAIR_TOP)/diff/patch.tcl LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)
	@grep '^eco: ' $(REPAIR_TOP)/final/logs/repair.log

else

# A top with spares: the metal-only change on its released layout
REPAIR_TIMING = --timing $(REPAIR_TOP)/timing/timing.txt
$(eval $(call repair_diff,$(REPAIR_TOP),$(TOP_FINAL)/exc_top.v,$(REPAIR_TOP)/spare_synth/synth.v,\
    $(SLICE_VIEWS)/exc_slice_slow.lib,$$(REPAIR_TIMING),$(REPAIR_TOP)/timing/timing.txt))
$(eval $(call revb_metal,exc_top,$(REPAIR_TOP),$(TOP_FINAL),$(TOP_ENV),eco/exc_top$(SUFFIX)_repair_spares.txt,$(REPAIR_MAP_OPTIONS),$(TOP_ENV),\
    $(TOP_CTS)/exc_top.layout.sdc))

$(REPAIR_TOP)/final/final.sha256: $(REPAIR_TOP)/metal/exc_top.odb flow/exc_top/setup.tcl $(TOP_SETUP_FILES) \
    flow/exc_top/final.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REPAIR_TOP)/final/exc_top.def: $(REPAIR_TOP)/final/final.sha256
	$(call run_layout,exc_top,flow/exc_top/final.tcl,$(REPAIR_TOP)/final,final,$(TOP_ENV) \
	    ROUTED_DB=$(REPAIR_TOP)/metal/exc_top.odb LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)

repair-top: $(REPAIR_TOP)/metal/compare.log

endif

$(eval $(call repair_gds,$(REPAIR_TOP)/final,$(SLICE_VIEWS),$(SLICE_FINAL)))
repair-top: $(REPAIR_TOP)/final/exc_top.gds $(REPAIR_TOP)/synth/synth.v

# The ECO top: the repaired top with the ECO slice in all eight positions, repaired for timing only where
# the ECO slice's views make a path fail
ifneq ($(VARIANT),1g25)
REPAIR_ECO_FINAL := $(REPAIR_ECO_TOP)/final

$(REPAIR_ECO_FINAL)/eco.sha256: $(REPAIR_TOP)/final/exc_top.def $(ECO_SLICE_VIEWS)/exc_slice.lef \
    $(foreach corner,slow typ fast,$(ECO_SLICE_VIEWS)/exc_slice_$(corner).lib) flow/exc_top/eco.tcl \
    flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/lib/eco.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REPAIR_ECO_FINAL)/exc_top.def: $(REPAIR_ECO_FINAL)/eco.sha256
	$(call run_layout,exc_top,flow/exc_top/eco.tcl,$(REPAIR_ECO_TOP)/repair,eco,$(ECO_TOP_ENV) \
	    FINAL=$(REPAIR_TOP)/final LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)
	@grep '^eco: ' $(REPAIR_ECO_TOP)/repair/logs/eco.log
	@source=$(REPAIR_ECO_TOP)/repair; [ -f $$source/exc_top.def ] || source=$(REPAIR_TOP)/final; \
	  echo "repair: the ECO top takes the layout of $$source"; \
	  for file in $(ECO_TOP_FILES); do cp $$source/$$file $(REPAIR_ECO_FINAL)/$$file.part && \
	    mv $(REPAIR_ECO_FINAL)/$$file.part $(REPAIR_ECO_FINAL)/$$file || exit 1; done

$(eval $(call repair_gds,$(REPAIR_ECO_FINAL),$(ECO_SLICE_VIEWS),$(ECO_SLICE_FINAL)))
repair-eco-top: $(REPAIR_ECO_FINAL)/exc_top.gds $(REPAIR_ECO_RTL)/spine_files.f $(REPAIR_TOP)/synth/synth.v
endif

# Revision B's top: a second metal-only change, on revision B's layout
ifeq ($(VARIANT),strip)
# Revision B put CAPS_LATE on a spare flip-flop, which stands in the comparison under its register's name
REPAIR_MECO_ALIASES := $(shell awk '$$2 ~ /^SDFH/ { print "--alias '"'"'" $$1 "=" $$3 "'"'"'" }' revb/exc_top_spares.txt)
REPAIR_MECO_TIMING = --timing $(REPAIR_MECO_TOP)/timing/timing.txt $(REPAIR_MECO_ALIASES)
$(eval $(call repair_diff,$(REPAIR_MECO_TOP),$(REVB_TOP_FINAL)/exc_top.v,$(REPAIR_MECO_TOP)/spare_synth/synth.v,\
    $(REVB_SLICE_VIEWS)/exc_slice_slow.lib,$$(REPAIR_MECO_TIMING),$(REPAIR_MECO_TOP)/timing/timing.txt))
$(eval $(call revb_metal,exc_top,$(REPAIR_MECO_TOP),$(REVB_TOP_FINAL),$(REVB_TOP_ENV),eco/exc_top$(SUFFIX)_meco_repair_spares.txt,,\
    $(REVB_TOP_ENV),$(TOP_CTS)/exc_top.layout.sdc))

$(REPAIR_MECO_TOP)/final/final.sha256: $(REPAIR_MECO_TOP)/metal/exc_top.odb $(REVB_SLICE_VIEWS)/exc_slice.lef \
    flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/exc_top/final.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(REPAIR_MECO_TOP)/final/exc_top.def: $(REPAIR_MECO_TOP)/final/final.sha256
	$(call run_layout,exc_top,flow/exc_top/final.tcl,$(REPAIR_MECO_TOP)/final,final,$(REVB_TOP_ENV) \
	    ROUTED_DB=$(REPAIR_MECO_TOP)/metal/exc_top.odb LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)

$(eval $(call repair_gds,$(REPAIR_MECO_TOP)/final,$(REVB_SLICE_VIEWS),$(REVB_SLICE_FINAL)))
repair-meco-top: $(REPAIR_MECO_TOP)/final/exc_top.gds $(REPAIR_MECO_TOP)/metal/compare.log $(REPAIR_MECO_TOP)/synth/synth.v
endif

repair: repair-top $(if $(filter 1g25,$(VARIANT)),,repair-eco-top) $(if $(filter strip,$(VARIANT)),repair-meco-top)

# Picture of the repair on the speed grade's top: the register, its two new cells and the hold pad on the spares
# of group 4, with the lower layers that carry most of the rerouted nets
.PHONY: repair-picture
repair-picture: $(REPAIR_TOP)/final/exc_top.def
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 PICTURE_AREA="22 88 42 102" \
	    PICTURE_DEF=$(REPAIR_TOP)/final/exc_top.def PICTURE_PNG=$(abspath runs/pictures/exc_top$(SUFFIX)_repair.png) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/exc_slice.lef" \
	    PICTURE_MARK="u_ingest.strobe_q* $(shell awk '/^spare_/ { print $$1 }' eco/exc_top$(SUFFIX)_repair_spares.txt)" \
	    PICTURE_HIDE="M4 M5 M6 M7 V3 V4 V5 V6" openroad -threads $(LAYOUT_THREADS) -gui -exit scripts/picture.tcl > $(REPAIR_TOP)/picture.log 2>&1
	@grep '^picture: ' $(REPAIR_TOP)/picture.log
