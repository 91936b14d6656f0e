# Build variant
# The released design builds into build/. The derivative for the 4.5:1 strip (plan, section Derivative for
# the 4.5:1 strip) builds with VARIANT=strip into build/strip: its RTL is a copy of rtl/ with
# strip/history.patch applied, and its layout reads the released settings and then its own. The speed grade
# at 1.25 GHz (plan, section Speed grade at 1.25 GHz) builds with VARIANT=1g25 into build/1g25 (grade/grade.mk).

ifeq ($(VARIANT),)
B := build
SUFFIX :=
SLICE_CONSTRAINTS := constraints/exc_slice
TOP_CONSTRAINTS := constraints/exc_top
HISTORY_MACRO := fakeram_256x128
TOP_DESIGN_JSON := design.json

# The locked bench runs unchanged from a tree of its own, with the clear-strobe repair (eco/repair.mk)
BENCH_DEPS := bench-tree
BENCH_RUN := $(B)/repair/bench/tb/run.sh
else ifeq ($(VARIANT),strip)
B := build/strip
SUFFIX := _strip
SLICE_CONSTRAINTS := constraints/exc_slice_strip
TOP_CONSTRAINTS := constraints/exc_top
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

# The locked bench runs unchanged from a tree of its own, with the clear-strobe repair (eco/repair.mk)
BENCH_DEPS := bench-tree
BENCH_RUN := $(B)/repair/bench/tb/run.sh
else ifeq ($(VARIANT),1g25)
B := build/1g25
SUFFIX := _1g25
SLICE_CONSTRAINTS := constraints/exc_slice_1g25
TOP_CONSTRAINTS := constraints/exc_top_1g25
HISTORY_MACRO := fakeram_256x64
TOP_DESIGN_JSON := designs/exc_top_1g25.json
# The top's synthesis times setup 50 ps tighter than its layout (constraints/exc_top_1g25.func.sdc)
SYNTH_TOP_SETUP_MARGIN := 50

# The derivative's patches, revision B's and the grade's timing patch on a copy of rtl/
GRADE_PATCHES := strip/history.patch eco/gain.patch revb/revision_b.patch $(wildcard grade/timing.patch)
GRADE_RTL := $(B)/rtl
SLICE_LIST := $(GRADE_RTL)/slice_files.f
TOP_LISTS := $(GRADE_RTL)/spine_files.f $(GRADE_RTL)/regif_files.f
SLICE_RTL := $(GRADE_RTL)/exc_slice.sv
ECO_PATCHES := strip/history.patch eco/gain.patch

# Layout settings on top of the derivative's
SLICE_SETUP := flow/exc_slice_1g25/setup.tcl
SLICE_SETUP_FILES := $(SLICE_SETUP) flow/exc_slice_strip/setup.tcl
TOP_SETUP := flow/exc_top_1g25/setup.tcl
TOP_SETUP_FILES := $(TOP_SETUP) flow/exc_top_1g25/pins.tcl flow/exc_top_strip/setup.tcl

# The locked bench runs at 800 ps in the sign-off command's bench (grade/grade.mk)
BENCH_DEPS := grade-rtl
BENCH_RUN := $(MAKE) --no-print-directory function-bench
else
$(error VARIANT is empty for the released design, strip for the derivative or 1g25 for the speed grade, not $(VARIANT))
endif
