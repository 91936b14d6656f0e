# Four-state check of revision B

# Revision B's layout changes metal only, so its levels are the RTL, the synthesized and the routed netlists
REVB_DESIGN_JSON ?= designs/exc_top_strip_meco.json
REVB_SIM ?= $(B)/sim_meco

.PHONY: fourstate-revb

fourstate-revb:
	DESIGN_JSON=$(REVB_DESIGN_JSON) RTL_DIR=$(REVB_OUT)/rtl SIM_OUT=$(REVB_SIM) \
	    FOURSTATE_SLICE_SYNTH=$(REVB_SLICE)/synth/synth.v FOURSTATE_TOP_SYNTH=$(REVB_TOP)/synth/synth.v \
	    FOURSTATE_SLICE_FINAL=$(REVB_SLICE_FINAL)/exc_slice.v FOURSTATE_TOP_FINAL=$(REVB_TOP_FINAL)/exc_top.v \
	    scripts/sim/fourstate.sh rtl synth final
