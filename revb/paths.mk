# Revision B of the derivative: names of its RTL copy and its folders
# Revision B patches the derivative's ECO design, so its copy takes the history patch, the gain patch and its own,
# in that order, with or without VARIANT. The bench reads it from build/revb, the layout from $(B)/revb.

REVB_PATCHES := strip/history.patch eco/gain.patch revb/revision_b.patch
REVB_OUT ?= $(if $(VARIANT),$(B)/revb,build/revb)
REVB_RTL := $(REVB_OUT)/rtl
REVB_SLICE_LIST := $(REVB_RTL)/slice_files.f
REVB_TOP_LISTS := $(REVB_RTL)/spine_files.f $(REVB_RTL)/regif_files.f

# Layout folders of revision B at both levels
REVB_SLICE := $(B)/revb_slice
REVB_TOP := $(B)/revb_top

# The new registers keep their multiplexers, as the ECO's do, so that no clock gate is added
REVB_SLICE_GATE_EXCEPT = $(ECO_GATE_EXCEPT) u_history.bin_full*
REVB_TOP_GATE_EXCEPT = u_reg_master.caps_late*

# Masters of the spare groups, and the flip-flop, clock gate and ties that synthesis needs with them. Revision B
# is also synthesized onto these alone, so that the netlist change takes only what the spares offer.
REVB_SPARE_CELLS := INVxp33 BUFx2 NAND2xp33 NOR2xp33 AOI22xp33 OAI22xp33 XOR2xp5 AO22x1 DFFHQNx1 ICGx2 TIEHIx1 TIELOx1
