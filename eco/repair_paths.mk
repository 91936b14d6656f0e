# Clear-strobe repair: names of its RTL copies and folders
# Every top takes the repair as the last patch on its own design's copy of rtl/. The released top has no spare
# cells, so its repair adds cells; the derivative's and the speed grade's tops take spares in the metal masks.

REPAIR_PATCH := eco/clear_strobe.patch
REPAIR_OUT := $(B)/repair

# The design's own patches, then the repair
REPAIR_BASE_PATCHES := $(if $(filter strip,$(VARIANT)),strip/history.patch,$(if $(filter 1g25,$(VARIANT)),$(GRADE_PATCHES)))
REPAIR_RTL := $(REPAIR_OUT)/rtl
REPAIR_ECO_RTL := $(REPAIR_OUT)/eco_rtl
REPAIR_REVB_RTL := $(REPAIR_OUT)/revb_rtl
REPAIR_TOP_LISTS := $(REPAIR_RTL)/spine_files.f $(REPAIR_RTL)/regif_files.f
REPAIR_REVB_TOP_LISTS := $(REPAIR_REVB_RTL)/spine_files.f $(REPAIR_REVB_RTL)/regif_files.f

# Layout folders: the design's top, its ECO top and revision B's top, each with the repair
REPAIR_TOP := $(B)/repair_top
REPAIR_ECO_TOP := $(B)/repair_eco_top
REPAIR_MECO_TOP := $(B)/repair_meco_top

# Only the register that the repair changes is patched
REPAIR_ONLY := --only 'u_ingest.strobe_q*'

# The grade's west inputs hold by the buffers that its routed repair put on them, which flat timing counts from the
# mean of all registers, so its new gate takes the register's old input with those buffers, and the spare mapping
# keeps that net. Taken ahead of them, slot_strobe reached the register 7.8 ps short of hold at the fast corner in
# flat timing.
REPAIR_CHAINS := $(if $(filter 1g25,$(VARIANT)),--keep-chains)
REPAIR_MAP_OPTIONS := $(if $(filter 1g25,$(VARIANT)),--exact-nets)
