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
REVB_DIFF_ARGS = --clock clk --scan-out scan_out --hold scan_en=0 --hold test_mode=0 --assume scan_en=0 \
    --keep 'spare_*' --scan-enable scan_en --inverter INVxp33_ASAP7_75t_R --buffer BUFx2_ASAP7_75t_R
REVB_SLICE_ONLY := --only 'u_history.bin_full*' --only 'u_regs.read_value*'
REVB_TOP_ONLY := --only 'u_reg_master.caps_late*' --only 'u_reg_master.ack_rdata*' --keep 'scan_lockup_*'

.PHONY: revb-diff
revb-diff: $(REVB_SLICE)/diff/patch.json $(REVB_TOP)/diff/patch.json

$(REVB_SLICE)/diff/inputs.sha256: scripts/eco_patch.py $(ECO_SLICE_FINAL)/exc_slice.def $(REVB_SLICE)/spare_synth/synth.v FORCE
	$(layout_stamp)

$(REVB_SLICE)/diff/patch.json: $(REVB_SLICE)/diff/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "revb: netlist change of the slice, log in $(@D)/diff.log"
	@python3 scripts/eco_patch.py diff $(foreach lib,$(CELL_LIBS) $(SLICE_MACRO_LIBS),--lib $(lib)) $(REVB_DIFF_ARGS) $(REVB_SLICE_ONLY) \
	    --frozen $(ECO_SLICE_FINAL)/exc_slice.v --eco $(REVB_SLICE)/spare_synth/synth.v -o $@.part \
	    > $(@D)/diff.log 2>&1 || { tail -20 $(@D)/diff.log; exit 1; }
	@mv $@.part $@
	@grep '^eco_patch: ' $(@D)/diff.log | tail -8

$(REVB_TOP)/diff/inputs.sha256: scripts/eco_patch.py $(ECO_TOP_FINAL)/exc_top.def $(REVB_TOP)/spare_synth/synth.v FORCE
	$(layout_stamp)

$(REVB_TOP)/diff/patch.json: $(REVB_TOP)/diff/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	@echo "revb: netlist change of the top, log in $(@D)/diff.log"
	@python3 scripts/eco_patch.py diff \
	    $(foreach lib,$(CELL_LIBS) $(TOP_MACRO_LIBS) $(ECO_SLICE_VIEWS)/exc_slice_slow.lib,--lib $(lib)) $(REVB_DIFF_ARGS) $(REVB_TOP_ONLY) \
	    --frozen $(ECO_TOP_FINAL)/exc_top.v --eco $(REVB_TOP)/spare_synth/synth.v -o $@.part \
	    > $(@D)/diff.log 2>&1 || { tail -20 $(@D)/diff.log; exit 1; }
	@mv $@.part $@
	@grep '^eco_patch: ' $(@D)/diff.log | tail -8
