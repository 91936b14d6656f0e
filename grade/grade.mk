# Speed grade at 1.25 GHz: its RTL copy and its bench

ifeq ($(VARIANT),1g25)

.PHONY: grade-rtl function-bench

grade-rtl: $(SLICE_LIST)

$(B)/rtl.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*)) $(GRADE_PATCHES),patch $(ECO_PATCH_OPTIONS) | $(GRADE_RTL))

$(SLICE_LIST): $(B)/rtl.sha256
	$(call patched_rtl,$(GRADE_PATCHES),$(GRADE_RTL),$(B)/patch.log)

$(TOP_LISTS) $(SLICE_RTL): $(SLICE_LIST) ;

# Synthesis reads the copy's file lists when its stamp is taken
$(SLICE_SYNTH)/inputs.sha256 $(TOP_SYNTH)/inputs.sha256 $(SLICE_STUB).sha256: $(SLICE_LIST)

# The locked bench at 800 ps: the sign-off command runs it on the grade's RTL with revision B's design option,
# every case at +period_ns=0.8 (designs/exc_top_1g25.json)
function-bench: grade-rtl repair-rtl
	$(SIGNOFF) run signoff/exc_top$(SUFFIX).toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/bench_top

endif
