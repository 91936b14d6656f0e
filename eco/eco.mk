# Element-pattern gain ECO

ECO_OUT ?= $(B)/eco
ECO_RTL := $(ECO_OUT)/rtl
ECO_PATCH := eco/gain.patch
# The derivative's ECO design takes its own patch first
ECO_PATCHES ?= $(ECO_PATCH)
ECO_PATCH_OPTIONS := -p1 -F 0 -N --no-backup-if-mismatch

# File lists of the patched copy
ECO_SLICE_LIST := $(ECO_RTL)/slice_files.f
ECO_TOP_LISTS := $(ECO_RTL)/spine_files.f $(ECO_RTL)/regif_files.f

.PHONY: eco-rtl

eco-rtl: $(ECO_SLICE_LIST) $(ECO_TOP_LISTS)

# Redo the copy when the frozen RTL or a patch changes
$(ECO_OUT)/rtl.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*)) $(ECO_PATCHES),patch $(ECO_PATCH_OPTIONS) | $(ECO_RTL))

# Patch a copy of rtl/ and point its file lists at the copy
# The copy is built in a stage folder and moved into place whole, so a failed patch leaves no half-patched RTL.
# An offset hunk fails as well, because it means that the patch was made against other RTL.
# $(1): patches in order, $(2): the copy, $(3): its log
define patched_rtl
	@rm -rf $(2) $(2).stage
	@mkdir -p $(2).stage
	@cp -R rtl $(2).stage/rtl
	@: > $(3)
	@for patch in $(1); do \
	  echo "== $$patch" >> $(3); \
	  patch $(ECO_PATCH_OPTIONS) -d $(2).stage < $$patch >> $(3) 2>&1 \
	    || { cat $(3); echo "rtl: $$patch does not apply, rejects in $(2).stage"; exit 1; }; \
	done
	@if grep -q '(offset ' $(3); then cat $(3); echo "rtl: a patch applies only with offsets"; exit 1; fi
	@for list in $(2).stage/rtl/*.f; do sed -i 's@^rtl/@$(2)/@' $$list; done
	@mv $(2).stage/rtl $(2)
	@rmdir $(2).stage
	@echo "rtl: $(1) on a copy of rtl/, $$(grep -c '^patching file' $(3)) files patched, lists in $(2)"
endef

$(ECO_SLICE_LIST): $(ECO_OUT)/rtl.sha256
	$(call patched_rtl,$(ECO_PATCHES),$(ECO_RTL),$(ECO_OUT)/patch.log)

$(ECO_TOP_LISTS): $(ECO_SLICE_LIST) ;

# Layout of the ECO slice on the routed frozen slice
# The netlist change comes from the frozen routed netlist and the synthesized ECO netlist. Every reused net is
# proved equal by the SMT solver, and make eco-patch-equiv proves the patched netlist against the patched RTL.
ECO_SLICE := $(B)/eco_slice
ECO_DIFF := $(ECO_SLICE)/diff
ECO_SLICE_FINAL := $(ECO_SLICE)/final
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_PATCH_ARGS = $(foreach lib,$(CELL_LIBS) $(SLICE_MACRO_LIBS),--lib $(lib)) --clock clk --scan-out scan_out

.PHONY: eco-patch eco-slice-layout eco-slice-gds eco-slice-views eco-slice

eco-patch: $(ECO_DIFF)/patch.json
eco-slice-layout: $(ECO_SLICE_FINAL)/exc_slice.def
eco-slice-gds: $(ECO_SLICE_FINAL)/exc_slice.gds
eco-slice-views: $(ECO_SLICE_VIEWS)/exc_slice.lef
eco-slice: eco-slice-gds eco-slice-views

# The final stage writes the routed netlist beside its DEF
$(SLICE_FINAL)/exc_slice.v: $(SLICE_FINAL)/exc_slice.def ;

$(ECO_DIFF)/inputs.sha256: scripts/eco_patch.py $(SLICE_FINAL)/exc_slice.v $(ECO_SLICE_SYNTH)/synth.v FORCE
	$(layout_stamp)

$(ECO_DIFF)/patch.json: $(ECO_DIFF)/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "eco: netlist change of the slice, log in $(ECO_DIFF)/diff.log"
	@python3 scripts/eco_patch.py diff $(ECO_PATCH_ARGS) --hold scan_en=0 --hold test_mode=0 --assume scan_en=0 --keep 'spare_*' \
	    --scan-enable scan_en --frozen $(SLICE_FINAL)/exc_slice.v --eco $(ECO_SLICE_SYNTH)/synth.v \
	    -o $@.part --tcl $(ECO_DIFF)/patch.tcl --removed-toml $(ECO_DIFF)/removed.toml \
	    > $(ECO_DIFF)/diff.log 2>&1 || { tail -20 $(ECO_DIFF)/diff.log; exit 1; }
	@if ! cmp -s $(ECO_DIFF)/removed.toml signoff/exc_slice$(SUFFIX)_eco.removed.toml; then \
	    echo "eco: the removed cells differ from signoff/exc_slice$(SUFFIX)_eco.removed.toml; copy $(ECO_DIFF)/removed.toml there"; \
	    exit 1; fi
	@mv $@.part $@
	@grep '^eco_patch: ' $(ECO_DIFF)/diff.log | tail -8

$(ECO_SLICE_FINAL)/eco.sha256: $(ECO_DIFF)/patch.json $(SLICE_FINAL)/exc_slice.def flow/exc_slice/eco_gain.tcl \
    flow/exc_slice/setup.tcl $(SLICE_SETUP) flow/lib/eco.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(ECO_SLICE_FINAL)/exc_slice.def: $(ECO_SLICE_FINAL)/eco.sha256
	$(call run_layout,exc_slice,flow/exc_slice/eco_gain.tcl,$(ECO_SLICE_FINAL),eco_gain,$(SLICE_ENV) \
	    FROZEN=$(SLICE_FINAL) ECO_PATCH=$(ECO_DIFF)/patch.tcl LAYOUT_SDC=$(SLICE_CTS)/exc_slice.layout.sdc)
	@grep '^eco: ' $(ECO_SLICE_FINAL)/logs/eco_gain.log

$(ECO_SLICE_FINAL)/exc_slice.gds: $(ECO_SLICE_FINAL)/exc_slice.def flow/lib/stream_gds.py
	$(call stream_gds,exc_slice,$(ECO_SLICE_FINAL)/exc_slice.def,$@,$(SLICE_MACRO_LEFS),)

$(ECO_SLICE_VIEWS)/views.sha256: $(ECO_SLICE_FINAL)/exc_slice.def $(SLICE_SDC) flow/exc_slice/setup.tcl $(SLICE_SETUP) \
    flow/exc_slice/views.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

$(ECO_SLICE_VIEWS)/exc_slice.lef: $(ECO_SLICE_VIEWS)/views.sha256
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(ECO_SLICE_FINAL),views_fast,$(SLICE_ENV) VIEWS=$(ECO_SLICE_VIEWS) FINAL=$(ECO_SLICE_FINAL) CORNER=fast)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(ECO_SLICE_FINAL),views_typ,$(SLICE_ENV) VIEWS=$(ECO_SLICE_VIEWS) FINAL=$(ECO_SLICE_FINAL) CORNER=typ)
	$(call run_layout,exc_slice,flow/exc_slice/views.tcl,$(ECO_SLICE_FINAL),views_slow,$(SLICE_ENV) VIEWS=$(ECO_SLICE_VIEWS) FINAL=$(ECO_SLICE_FINAL) CORNER=slow)

# The ECO top: the routed frozen top with the ECO slice in all eight positions. Its own netlist and wiring stay
# as they are unless the ECO slice's views make a path fail, which the top's timing ECO then repairs.
ECO_TOP := $(B)/eco_top
ECO_TOP_FINAL := $(ECO_TOP)/final
ECO_TOP_ENV = NETLIST=$(TOP_NETLIST) SDC_FUNC=$(TOP_SDC) SLICE_VIEWS=$(ECO_SLICE_VIEWS) $(if $(TOP_SETUP),FLOW_SETUP=$(TOP_SETUP))
ECO_TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_SLICE_VIEWS)/exc_slice.lef
ECO_TOP_FILES := exc_top.def exc_top.odb exc_top.v exc_top_slow.spef exc_top_typ.spef exc_top_fast.spef

.PHONY: eco-top-layout eco-top-gds eco-top

eco-top-layout: $(ECO_TOP_FINAL)/exc_top.def
eco-top-gds: $(ECO_TOP_FINAL)/exc_top.gds
eco-top: eco-top-gds

# The views' timing counts as well as their abstract, which the ECO leaves as it was
$(foreach corner,slow typ fast,$(ECO_SLICE_VIEWS)/exc_slice_$(corner).lib): $(ECO_SLICE_VIEWS)/exc_slice.lef ;

$(ECO_TOP_FINAL)/eco.sha256: $(TOP_FINAL)/exc_top.def $(ECO_SLICE_VIEWS)/exc_slice.lef \
    $(foreach corner,slow typ fast,$(ECO_SLICE_VIEWS)/exc_slice_$(corner).lib) flow/exc_top/eco.tcl \
    flow/exc_top/setup.tcl $(TOP_SETUP_FILES) flow/lib/eco.tcl $(FLOW_LIB) FORCE
	$(layout_stamp)

# Take the repaired layout, or the frozen one where nothing failed
$(ECO_TOP_FINAL)/exc_top.def: $(ECO_TOP_FINAL)/eco.sha256
	$(call run_layout,exc_top,flow/exc_top/eco.tcl,$(ECO_TOP)/repair,eco,$(ECO_TOP_ENV) \
	    FINAL=$(TOP_FINAL) LAYOUT_SDC=$(TOP_CTS)/exc_top.layout.sdc)
	@grep '^eco: ' $(ECO_TOP)/repair/logs/eco.log
	@source=$(ECO_TOP)/repair; [ -f $$source/exc_top.def ] || source=$(TOP_FINAL); \
	  echo "eco: the ECO top takes the layout of $$source"; \
	  for file in $(ECO_TOP_FILES); do cp $$source/$$file $(ECO_TOP_FINAL)/$$file.part && \
	    mv $(ECO_TOP_FINAL)/$$file.part $(ECO_TOP_FINAL)/$$file || exit 1; done

$(ECO_TOP_FINAL)/exc_top.gds: $(ECO_TOP_FINAL)/exc_top.def $(ECO_SLICE_FINAL)/exc_slice.gds flow/lib/stream_gds.py
	$(call stream_gds,exc_top,$(ECO_TOP_FINAL)/exc_top.def,$@,$(ECO_TOP_MACRO_LEFS),$(ECO_SLICE_FINAL)/exc_slice.gds)

# The sign-off command refuses a [frozen] start that equals the final layout, which the ECO top's is wherever its
# timing held. This check stands in: the ECO top's layout and netlist must then equal the frozen top's byte for
# byte, which keeps its ports, pins, pin order, outline and placement. After a repair it only reports.
.PHONY: eco-top-unchanged
eco-top-unchanged: $(ECO_TOP_FINAL)/exc_top.def
	@if [ -f $(ECO_TOP)/repair/exc_top.def ]; then \
	  echo "eco: the ECO top was repaired, so the sign-off's frozen check judges it"; exit 0; fi; \
	failed=0; \
	for file in exc_top.def exc_top.v; do \
	  if cmp -s $(TOP_FINAL)/$$file $(ECO_TOP_FINAL)/$$file; then echo "eco: $$file equals the frozen top's"; \
	  else echo "eco: $$file differs from the frozen top's"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS ECO top unchanged"; else echo "FAIL ECO top unchanged"; exit 1; fi

