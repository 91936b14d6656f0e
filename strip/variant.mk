# Build variant
# The released design builds into build/. The derivative for the 4.5:1 strip (plan, section Derivative for
# the 4.5:1 strip) builds with VARIANT=strip into build/strip: its RTL is a copy of rtl/ with
# strip/history.patch applied, and its layout reads the released settings and then its own.

ifeq ($(VARIANT),)
B := build
SUFFIX :=
SLICE_CONSTRAINTS := constraints/exc_slice
HISTORY_MACRO := fakeram_256x128
TOP_DESIGN_JSON := design.json
BENCH_DEPS :=
BENCH_RUN := tb/run.sh
else ifeq ($(VARIANT),strip)
B := build/strip
SUFFIX := _strip
SLICE_CONSTRAINTS := constraints/exc_slice_strip
HISTORY_MACRO := fakeram_256x64
TOP_DESIGN_JSON := designs/exc_top_strip.json

# Patched copy of the RTL and its file lists
STRIP_RTL := $(B)/rtl
SLICE_LIST := $(STRIP_RTL)/slice_files.f
TOP_LISTS := $(STRIP_RTL)/spine_files.f $(STRIP_RTL)/regif_files.f
SLICE_RTL := $(STRIP_RTL)/exc_slice.sv

# The ECO design takes the derivative's patch first, then the gain patch
ECO_PATCHES := strip/history.patch eco/gain.patch

# Layout settings on top of the released ones
SLICE_SETUP := flow/exc_slice_strip/setup.tcl
TOP_SETUP := flow/exc_top_strip/setup.tcl
TOP_SETUP_FILES := $(TOP_SETUP) flow/exc_top_strip/pins.tcl

# The locked bench runs unchanged from a tree of its own (strip/strip.mk)
STRIP_BENCH := $(B)/bench
BENCH_DEPS := bench-tree
BENCH_RUN := $(STRIP_BENCH)/tb/run.sh
else
$(error VARIANT is empty for the released design or strip for the derivative, not $(VARIANT))
endif
