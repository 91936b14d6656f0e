# Timing by register group at the constraints' periods

# Final layouts as they stand, which the target reads and never builds
PERIOD_TIMING ?= $(B)/period_timing
PERIOD_SLICE_FINAL ?= $(SLICE_FINAL)
PERIOD_TOP_FINAL ?= $(TOP_FINAL)
PERIOD_SLICE_VIEWS ?= $(SLICE_VIEWS)
PERIOD_SLICE_SDC ?= $(SLICE_CONSTRAINTS).func.sdc
PERIOD_TOP_SDC ?= $(TOP_CONSTRAINTS).func.sdc
PERIOD_THREADS ?= 4

# Slice groups, most by capturing unit, and the slice's own registers at its ports
PERIOD_SLICE_GROUPS ?= \
    clock_gates * {clockgate*} \
    close_path {u_history.close_step*} {u_history.window_lane*} \
    history * {u_history.*} \
    energy * {u_energy.*} \
    mac_lanes * {u_mac_lanes.*} \
    gain * {u_gain.*} \
    regs * {u_regs.*} \
    regs_read {u_regs.address*} {u_regs.read_value*} \
    port_registers * {weight_q* power_q* bus_data_q* dir_q* slice_id_q* am_* rb_rdata* rb_rvalid*} \
    inputs {port:bc_* port:rb_data* port:rb_valid port:rst_n port:slice_id*} * \
    outputs * {port:am_* port:rb_rdata* port:rb_rvalid}

# Top groups: the long paths between head, trunk and tail, the transfer between the clocks (design review
# G2) and the ports. A spare flip-flop that a metal-only change put to use joins the transfer (design review
# B2), while the others have their inputs tied and time nothing.
PERIOD_TOP_GROUPS ?= \
    reset_ready {u_reset_in.q*} {u_reg_master.core_ready*} \
    reset_master {u_reset_in.q*} {u_reg_master.state* u_reg_master.busy* u_reg_master.ack$$* u_reg_master.rb_* \
      u_reg_master.gap_request* u_reg_master.clear_*} \
    clear_done {u_cap_control.clear_done*} {u_reg_master.core_ready* u_reg_master.status_copy*} \
    close_status {u_ingest.strobe_q* u_cap_control.state* u_cap_control.caps_left*} {u_reg_master.*} \
    counters {u_ingest.hdr_errors* u_cap_control.strobe_lost* u_cap_control.slot_count*} {u_reg_master.*_copy*} \
    gap_grant {u_sequencer.gap_grant*} {u_reg_master.*} \
    gap_request {u_reg_master.gap_request*} {u_sequencer.*} \
    clear_hdr_errors {u_reg_master.clear_hdr_errors*} {u_ingest.hdr_errors*} \
    clear_strobe_lost {u_reg_master.clear_strobe_lost*} {u_cap_control.strobe_lost*} \
    broadcast_trunk {u_sequencer.*} {u_bc_trunk.*} \
    register_trunk {u_reg_master.*} {u_rb_trunk.*} \
    response_return {u_argmax_tree_2.*} {u_rb_return.*} \
    return_tail {u_rb_return.*} {u_reg_master.*} \
    ready_axi {u_reg_master.core_ready*} {u_axi_slave.*} \
    axi_to_core {u_axi_slave.*} {u_reg_master.* spare_*_flop_*} \
    core_to_axi {u_reg_master.* spare_*_flop_*} {u_axi_slave.*} \
    wgt_in {port:wgt_*} * \
    wgt_out * {port:wgt_*} \
    cap_in {port:cap_*} * \
    cap_out * {port:cap_*} \
    s_axi_in {port:s_axi_*} * \
    s_axi_out * {port:s_axi_*}
PERIOD_SCAN_GROUPS ?= scan_in {port:scan_in*} *

period_env = PATH_GROUPS='$(strip $(1))' DB=$(strip $(2)) SPEF=$(strip $(3)) HOLD_SPEF=$(strip $(4)) \
    SDC=$(strip $(5)) SDC_FUNC=$(strip $(5)) NETLIST=$(strip $(6)) SLICE_VIEWS=$(PERIOD_SLICE_VIEWS)

.PHONY: period-timing

# The func constraints false-path the scan inputs' setup, so a copy without that line times them apart
period-timing:
	$(call run_layout,exc_slice,scripts/period_timing.tcl,$(PERIOD_TIMING)/slice,slice,$(call period_env,$(PERIOD_SLICE_GROUPS), \
	    $(PERIOD_SLICE_FINAL)/exc_slice.odb,$(PERIOD_SLICE_FINAL)/exc_slice_slow.spef,$(PERIOD_SLICE_FINAL)/exc_slice_fast.spef, \
	    $(PERIOD_SLICE_SDC),$(PERIOD_SLICE_FINAL)/exc_slice.v) $(if $(SLICE_SETUP),FLOW_SETUP=$(SLICE_SETUP)),$(PERIOD_THREADS))
	@grep -E '^(group|other|FAIL)' $(PERIOD_TIMING)/slice/logs/slice.log
	$(call run_layout,exc_top,scripts/period_timing.tcl,$(PERIOD_TIMING)/top,top,$(call period_env,$(PERIOD_TOP_GROUPS), \
	    $(PERIOD_TOP_FINAL)/exc_top.odb,$(PERIOD_TOP_FINAL)/exc_top_slow.spef,$(PERIOD_TOP_FINAL)/exc_top_fast.spef, \
	    $(PERIOD_TOP_SDC),$(PERIOD_TOP_FINAL)/exc_top.v) $(if $(TOP_SETUP),FLOW_SETUP=$(TOP_SETUP)),$(PERIOD_THREADS))
	@grep -E '^(group|other|FAIL)' $(PERIOD_TIMING)/top/logs/top.log
	@mkdir -p $(PERIOD_TIMING)/scan
	@grep -v '^set_false_path -setup -from \[get_ports scan_in\*\]' $(PERIOD_TOP_SDC) > $(PERIOD_TIMING)/scan/exc_top.func.sdc
	$(call run_layout,exc_top,scripts/period_timing.tcl,$(PERIOD_TIMING)/scan,scan,$(call period_env,$(PERIOD_SCAN_GROUPS), \
	    $(PERIOD_TOP_FINAL)/exc_top.odb,$(PERIOD_TOP_FINAL)/exc_top_slow.spef,$(PERIOD_TOP_FINAL)/exc_top_fast.spef, \
	    $(PERIOD_TIMING)/scan/exc_top.func.sdc,$(PERIOD_TOP_FINAL)/exc_top.v) $(if $(TOP_SETUP),FLOW_SETUP=$(TOP_SETUP)),$(PERIOD_THREADS))
	@grep -E '^group: scan_in' $(PERIOD_TIMING)/scan/logs/scan.log
