# Revision B of the derivative: its RTL copy
# Revision B patches the derivative's ECO design, so its copy takes the history patch, the gain patch and its own,
# in that order, with or without VARIANT. The bench reads it from build/revb, the layout from $(B)/revb.

REVB_PATCHES := strip/history.patch eco/gain.patch revb/revision_b.patch
REVB_OUT ?= $(if $(VARIANT),$(B)/revb,build/revb)
REVB_RTL := $(REVB_OUT)/rtl
REVB_SLICE_LIST := $(REVB_RTL)/slice_files.f
REVB_TOP_LISTS := $(REVB_RTL)/spine_files.f $(REVB_RTL)/regif_files.f

.PHONY: revb-rtl

revb-rtl: $(REVB_SLICE_LIST) $(REVB_TOP_LISTS)

$(REVB_OUT)/rtl.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*)) $(REVB_PATCHES),patch $(ECO_PATCH_OPTIONS) | $(REVB_RTL))

$(REVB_SLICE_LIST): $(REVB_OUT)/rtl.sha256
	$(call patched_rtl,$(REVB_PATCHES),$(REVB_RTL),$(REVB_OUT)/patch.log)

$(REVB_TOP_LISTS): $(REVB_SLICE_LIST) ;
