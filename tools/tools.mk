# Tool commands and rules

THREADS ?= 4

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
POPPY ?= poppy

# Testbench runner, on the simulator
BENCH_SIM ?= tools/bench_sim.sh

.PHONY: synth synth-slice synth-top equiv equiv-slice equiv-slice-placed equiv-top FORCE
FORCE:

# Cell libraries

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := build/lib

# SLVT stays in the list for the paths that need it. Synthesis counts each SLVT cell as half as large again
# as its RVT twin, and synth.tcl fails above the plan's 35% share.
SYNTH_VT ?= RVT LVT SLVT
SYNTH_SLVT_PRICE ?= 0.5
SYNTH_SLVT_MAX ?= 35

CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/$(HISTORY_MACRO).lib
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib

# Unpack the kit's Liberty at run time. Makes of several variants may unpack the same file at once, so each
# writes its own part and moves it into place whole.
$(LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.$$$$.part && mv $@.$$$$.part $@

$(LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@.$$$$.part && mv $@.$$$$.part $@

# Cells left out
# Flip-flops are held to DFFHQNx1 to x3, which have a scan twin (SDFHx1 to x4). Scan flip-flops come with the
# chains, and the x1p and xp cells are barred as in the platform's own flow.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

# Clock gates on shared enables of at least 8 bits, at most 32 registers behind one gate (plan, Clocking)
SYNTH_GATE_CELL ?= ICGx2_ASAP7_75t_R
SYNTH_GATE_MIN_BITS ?= 8
SYNTH_GATE_MAX_BITS ?= 32
SYNTH_GATES = gate_cell "$(SYNTH_GATE_CELL)" gate_min_bits $(SYNTH_GATE_MIN_BITS) gate_max_bits $(SYNTH_GATE_MAX_BITS)

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone for new content and
# never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@echo '$(2)' >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $@ is new"; fi
endef

file_list = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^[[:space:]]*$$/d' -e '/^[[:space:]]*[-+]/d' $(1) 2>/dev/null)

# A period here replaces the SDC's clocks and port delays, to find the paths that can't be made shorter.
SYNTH_PERIOD ?=
# More setup uncertainty for the top's synthesis, in ps, where its constraints take it
SYNTH_TOP_SETUP_MARGIN ?=

SYNTH_SETTINGS = $(shell $(GATESYN) --version) | $(SYNTH_VT) | $(SYNTH_SLVT_PRICE) $(SYNTH_SLVT_MAX) | $(SYNTH_DONT_USE) | $(SYNTH_PERIOD) | $(SYNTH_GATES)
EQUIV_SETTINGS = $(shell $(EQCHECK) --version) | $(EQUIV_WALL)

# Slice synthesis

SLICE_LIST ?= rtl/slice_files.f
SLICE_SYNTH := $(B)/exc_slice/synth
SLICE_SOURCES = $(SLICE_LIST) $(call file_list,$(SLICE_LIST))

synth-slice: $(SLICE_SYNTH)/synth.v

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(SLICE_CONSTRAINTS).func.sdc $(SLICE_SOURCES),$(SYNTH_SETTINGS))

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "synth: exc_slice, log in $(SLICE_SYNTH)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_slice lists $(SLICE_LIST) \
	    sdc $(SLICE_CONSTRAINTS).func.sdc out $(SLICE_SYNTH) resets rst_n \
	    libs "$(CELL_LIBS)" macros "$(SLICE_MACRO_LIBS)" dont_use "$(SYNTH_DONT_USE)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 26000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) threads $(THREADS) \
	    > $(SLICE_SYNTH)/synth.log 2>&1 || { tail -20 $(SLICE_SYNTH)/synth.log; exit 1; }
	@cat $(SLICE_SYNTH)/summary.txt

# Slice synthesis of the ECO design, from the patched copy that make eco-rtl writes. Its stamp takes in the
# copy's own stamp, which holds the hashes of rtl/ and of the patch.
ECO_SLICE_SYNTH := $(B)/eco_slice/synth
ECO_RTL_STAMP ?= $(B)/eco/rtl.sha256
ECO_SLICE_FILES ?= $(B)/eco/rtl/slice_files.f

# The ECO's own registers keep their multiplexers, so that the patch on the routed slice adds no clock gate
# and every gate of the frozen slice keeps its name and its registers
ECO_GATE_EXCEPT ?= u_gain.* u_regs.gain_table*

.PHONY: eco-synth-slice
eco-synth-slice: $(ECO_SLICE_SYNTH)/synth.v

$(ECO_SLICE_SYNTH)/inputs.sha256: $(ECO_SLICE_FILES) FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(SLICE_CONSTRAINTS).func.sdc $(ECO_RTL_STAMP),$(SYNTH_SETTINGS) | $(ECO_GATE_EXCEPT))

$(ECO_SLICE_SYNTH)/synth.v: $(ECO_SLICE_SYNTH)/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "synth: exc_slice of the ECO design, log in $(ECO_SLICE_SYNTH)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_slice lists $(ECO_SLICE_FILES) \
	    sdc $(SLICE_CONSTRAINTS).func.sdc out $(ECO_SLICE_SYNTH) resets rst_n \
	    libs "$(CELL_LIBS)" macros "$(SLICE_MACRO_LIBS)" dont_use "$(SYNTH_DONT_USE)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 26000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) gate_except "$(ECO_GATE_EXCEPT)" threads $(THREADS) \
	    > $(ECO_SLICE_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SLICE_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SLICE_SYNTH)/summary.txt

# The frozen routed slice with the ECO's netlist change applied, proved equal to the patched RTL before the
# change goes into the layout. The new flip-flops' scan inputs are tied, since the layout stitches them.
.PHONY: eco-patch-equiv
eco-patch-equiv: $(B)/eco_slice/equiv_patch/pass

$(B)/eco_slice/equiv_patch/pass: $(B)/eco_slice/diff/patch.json
	@rm -f $@
	@mkdir -p $(B)/eco_slice/patched
	@python3 scripts/eco_patch.py apply $(foreach lib,$(CELL_LIBS) $(SLICE_MACRO_LIBS),--lib $(lib)) --clock clk \
	    --scan-out scan_out --hold scan_en=0 --netlist $(B)/exc_slice/final/exc_slice.v --patch $< \
	    --eco $(ECO_SLICE_SYNTH)/synth.v --tie-scan-inputs 0 -o $(B)/eco_slice/patched/exc_slice.v \
	    > $(B)/eco_slice/patched/apply.log 2>&1 || { tail -20 $(B)/eco_slice/patched/apply.log; exit 1; }
	@$(EQUIV_ENV) EQUIV_NETLIST=patched/exc_slice.v EQUIV_DIR=equiv_patch EQUIV_REMOVE=scan_out \
	    EQUIV_CONSTANTS="scan_en: 0" tools/equiv.sh $(B)/eco_slice exc_slice clk \
	    "$(CELL_LIBS) $(SLICE_MACRO_LIBS)" -f $(ECO_SLICE_FILES)
	@touch $@

# Top synthesis
# The slices are hardened apart, so the top sees exc_slice as a black box with the ports of its RTL.

TOP_LISTS ?= rtl/spine_files.f rtl/regif_files.f
SLICE_RTL ?= rtl/exc_slice.sv
TOP_SYNTH := $(B)/exc_top/synth
TOP_SOURCES = $(TOP_LISTS) $(foreach list,$(TOP_LISTS),$(call file_list,$(list)))
SLICE_STUB := $(B)/exc_top/stub/exc_slice.v

synth-top: $(TOP_SYNTH)/synth.v

$(SLICE_STUB).sha256: FORCE
	$(call content_stamp,$(SLICE_RTL) tools/slice_stub.py,$(shell $(GATESYN) --version))

$(SLICE_STUB): $(SLICE_STUB).sha256
	@echo "synth: ports of exc_slice into $@"
	@$(GATESYN) ports --top exc_slice -o $(@D)/exc_slice.json $(SLICE_RTL) 2> $(@D)/ports.log \
	    || { cat $(@D)/ports.log; exit 1; }
	@python3 tools/slice_stub.py $(@D)/exc_slice.json exc_slice > $@.part && mv $@.part $@

$(TOP_SYNTH)/inputs.sha256: $(SLICE_STUB) FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(TOP_CONSTRAINTS).func.sdc $(TOP_SOURCES) $(SLICE_STUB),$(SYNTH_SETTINGS)$(if $(SYNTH_TOP_SETUP_MARGIN), | $(SYNTH_TOP_SETUP_MARGIN)))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	@echo "synth: exc_top, log in $(TOP_SYNTH)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_top lists "$(TOP_LISTS)" files $(SLICE_STUB) blackbox exc_slice \
	    sdc $(TOP_CONSTRAINTS).func.sdc out $(TOP_SYNTH) resets "rst_n axi_aresetn" \
	    libs "$(CELL_LIBS)" macros "$(TOP_MACRO_LIBS)" dont_use "$(SYNTH_DONT_USE)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 14000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) threads $(THREADS) \
	    $(if $(SYNTH_TOP_SETUP_MARGIN),setup_margin $(SYNTH_TOP_SETUP_MARGIN)) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/summary.txt

synth: synth-slice synth-top

# Equivalence of each netlist with its RTL

EQUIV_WALL ?= 3600
EQUIV_ENV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL)

equiv-slice: $(B)/exc_slice/equiv/pass
equiv-top: $(B)/exc_top/equiv/pass
equiv: equiv-slice equiv-top

$(B)/exc_slice/equiv/inputs.sha256: $(SLICE_SYNTH)/synth.v FORCE
	$(call content_stamp,tools/equiv.sh $(SLICE_SYNTH)/synth.v $(SLICE_SOURCES),$(EQUIV_SETTINGS))

$(B)/exc_slice/equiv/pass: $(B)/exc_slice/equiv/inputs.sha256
	@rm -f $@
	@$(EQUIV_ENV) tools/equiv.sh $(B)/exc_slice exc_slice clk "$(CELL_LIBS) $(SLICE_MACRO_LIBS)" \
	    -f $(SLICE_LIST)
	@touch $@

# The placed slice, with its scan chains: the enable held at 0 and the scan outputs taken off both sides
equiv-slice-placed: $(B)/exc_slice/equiv_placed/pass

$(B)/exc_slice/equiv_placed/inputs.sha256: $(B)/exc_slice/place/3_place.odb FORCE
	$(call content_stamp,tools/equiv.sh $(B)/exc_slice/place/3_place.v $(SLICE_SOURCES),$(EQUIV_SETTINGS))

$(B)/exc_slice/equiv_placed/pass: $(B)/exc_slice/equiv_placed/inputs.sha256
	@rm -f $@
	@$(EQUIV_ENV) EQUIV_NETLIST=place/3_place.v EQUIV_DIR=equiv_placed EQUIV_REMOVE=scan_out \
	    EQUIV_CONSTANTS="scan_en: 0" tools/equiv.sh $(B)/exc_slice exc_slice clk \
	    "$(CELL_LIBS) $(SLICE_MACRO_LIBS)" -f $(SLICE_LIST)
	@touch $@

$(B)/exc_top/equiv/inputs.sha256: $(TOP_SYNTH)/synth.v FORCE
	$(call content_stamp,tools/equiv.sh $(TOP_SYNTH)/synth.v $(TOP_SOURCES) $(SLICE_STUB),$(EQUIV_SETTINGS))

$(B)/exc_top/equiv/pass: $(B)/exc_top/equiv/inputs.sha256
	@rm -f $@
	@$(EQUIV_ENV) tools/equiv.sh $(B)/exc_top exc_top "clk axi_aclk" "$(CELL_LIBS) $(TOP_MACRO_LIBS)" \
	    --blackbox exc_slice $(foreach list,$(TOP_LISTS),-f $(list)) $(SLICE_STUB)
	@touch $@

# Revision B synthesis of both levels, from the copy that make revb-rtl writes

.PHONY: revb-synth
revb-synth: $(REVB_SLICE)/synth/synth.v $(REVB_TOP)/synth/synth.v

$(REVB_SLICE)/synth/inputs.sha256: $(REVB_SLICE_LIST) FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(SLICE_CONSTRAINTS).func.sdc $(REVB_OUT)/rtl.sha256,$(SYNTH_SETTINGS) | $(REVB_SLICE_GATE_EXCEPT))

$(REVB_SLICE)/synth/synth.v: $(REVB_SLICE)/synth/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "synth: exc_slice of revision B, log in $(@D)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_slice lists $(REVB_SLICE_LIST) \
	    sdc $(SLICE_CONSTRAINTS).func.sdc out $(@D) resets rst_n \
	    libs "$(CELL_LIBS)" macros "$(SLICE_MACRO_LIBS)" dont_use "$(SYNTH_DONT_USE)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 26000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) gate_except "$(REVB_SLICE_GATE_EXCEPT)" threads $(THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

$(REVB_TOP)/synth/inputs.sha256: $(REVB_SLICE_LIST) $(SLICE_STUB) FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(TOP_CONSTRAINTS).func.sdc $(REVB_OUT)/rtl.sha256 $(SLICE_STUB),$(SYNTH_SETTINGS) | $(REVB_TOP_GATE_EXCEPT))

$(REVB_TOP)/synth/synth.v: $(REVB_TOP)/synth/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	@echo "synth: exc_top of revision B, log in $(@D)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_top lists "$(REVB_TOP_LISTS)" files $(SLICE_STUB) blackbox exc_slice \
	    sdc $(TOP_CONSTRAINTS).func.sdc out $(@D) resets "rst_n axi_aresetn" \
	    libs "$(CELL_LIBS)" macros "$(TOP_MACRO_LIBS)" dont_use "$(SYNTH_DONT_USE)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 14000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) gate_except "$(REVB_TOP_GATE_EXCEPT)" threads $(THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# Revision B on the spare groups' masters alone, RVT, with every other cell of the kit left out. The metal-only
# ECO copies its new logic from this netlist, while the sign-off compares the layout with the one above.
REVB_SPARE_LIBS = $(filter %_RVT_SS_nldm_211120.lib %_RVT_SS_nldm_220122.lib %_RVT_SS_nldm_220123.lib,$(CELL_LIBS))

$(REVB_SLICE)/spare_synth/inputs.sha256: $(REVB_SLICE_LIST) FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(SLICE_CONSTRAINTS).func.sdc $(REVB_OUT)/rtl.sha256,$(SYNTH_SETTINGS) | $(REVB_SLICE_GATE_EXCEPT) | $(REVB_SPARE_CELLS))

$(REVB_TOP)/spare_synth/inputs.sha256: $(REVB_SLICE_LIST) $(SLICE_STUB) FORCE
	$(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(TOP_CONSTRAINTS).func.sdc $(REVB_OUT)/rtl.sha256 $(SLICE_STUB),$(SYNTH_SETTINGS) | $(REVB_TOP_GATE_EXCEPT) | $(REVB_SPARE_CELLS))

# The cells of the libraries less the spares' masters
revb_spare_dont_use = $$(sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\) *).*/\1/p' $(REVB_SPARE_LIBS) \
    | grep -vxF -f <(printf '%s_ASAP7_75t_R\n' $(REVB_SPARE_CELLS)) | tr '\n' ' ')

$(REVB_SLICE)/spare_synth/synth.v: $(REVB_SLICE)/spare_synth/inputs.sha256 | $(CELL_LIBS) $(SLICE_MACRO_LIBS)
	@echo "synth: exc_slice of revision B on the spares' masters, log in $(@D)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_slice lists $(REVB_SLICE_LIST) \
	    sdc $(SLICE_CONSTRAINTS).func.sdc out $(@D) resets rst_n \
	    libs "$(REVB_SPARE_LIBS)" macros "$(SLICE_MACRO_LIBS)" dont_use "$(revb_spare_dont_use)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 26000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) gate_except "$(REVB_SLICE_GATE_EXCEPT)" threads $(THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

$(REVB_TOP)/spare_synth/synth.v: $(REVB_TOP)/spare_synth/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	@echo "synth: exc_top of revision B on the spares' masters, log in $(@D)/synth.log"
	@rm -f $@
	@$(GATESYN) tools/synth.tcl top exc_top lists "$(REVB_TOP_LISTS)" files $(SLICE_STUB) blackbox exc_slice \
	    sdc $(TOP_CONSTRAINTS).func.sdc out $(@D) resets "rst_n axi_aresetn" \
	    libs "$(REVB_SPARE_LIBS)" macros "$(TOP_MACRO_LIBS)" dont_use "$(revb_spare_dont_use)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 14000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) gate_except "$(REVB_TOP_GATE_EXCEPT)" threads $(THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# Top synthesis of the clear-strobe repair (eco/repair.mk), from the copies that make repair-rtl writes
# $(1): output folder, $(2): file lists, $(3): libraries, $(4): cells left out, $(5): registers that keep their
# multiplexers, $(6): more options
define repair_synth_command
	@echo "synth: exc_top with the clear-strobe repair, log in $(1)/synth.log"
	@rm -f $(1)/synth.v
	@$(GATESYN) tools/synth.tcl top exc_top lists "$(2)" files $(SLICE_STUB) blackbox exc_slice \
	    sdc $(TOP_CONSTRAINTS).func.sdc out $(1) resets "rst_n axi_aresetn" \
	    libs "$(3)" macros "$(TOP_MACRO_LIBS)" dont_use "$(4)" \
	    slvt_price $(SYNTH_SLVT_PRICE) slvt_max $(SYNTH_SLVT_MAX) planned 14000 period "$(SYNTH_PERIOD)" $(SYNTH_GATES) \
	    $(if $(5),gate_except "$(5)") threads $(THREADS) $(6) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/summary.txt
endef

REPAIR_SYNTH_MARGIN = $(if $(SYNTH_TOP_SETUP_MARGIN),setup_margin $(SYNTH_TOP_SETUP_MARGIN))
repair_synth_stamp = $(call content_stamp,tools/synth.tcl /opt/signoff/sdc.tcl $(TOP_CONSTRAINTS).func.sdc $(1) \
    $(foreach list,$(1),$(call file_list,$(list))) $(SLICE_STUB),$(SYNTH_SETTINGS) | $(2)$(if $(SYNTH_TOP_SETUP_MARGIN), | $(SYNTH_TOP_SETUP_MARGIN)))

.PHONY: repair-synth

# The design's top, on every cell and on the spares' masters
$(REPAIR_TOP)/synth/inputs.sha256: $(REPAIR_TOP_LISTS) $(SLICE_STUB) FORCE
	$(call repair_synth_stamp,$(REPAIR_TOP_LISTS),)

$(REPAIR_TOP)/synth/synth.v: $(REPAIR_TOP)/synth/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	$(call repair_synth_command,$(@D),$(REPAIR_TOP_LISTS),$(CELL_LIBS),$(SYNTH_DONT_USE),,$(REPAIR_SYNTH_MARGIN))

$(REPAIR_TOP)/spare_synth/inputs.sha256: $(REPAIR_TOP_LISTS) $(SLICE_STUB) FORCE
	$(call repair_synth_stamp,$(REPAIR_TOP_LISTS),$(REVB_SPARE_CELLS))

$(REPAIR_TOP)/spare_synth/synth.v: $(REPAIR_TOP)/spare_synth/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	$(call repair_synth_command,$(@D),$(REPAIR_TOP_LISTS),$(REVB_SPARE_LIBS),$(revb_spare_dont_use),,$(REPAIR_SYNTH_MARGIN))

# Revision B's top, whose new registers keep their multiplexers as in its own synthesis
$(REPAIR_MECO_TOP)/synth/inputs.sha256: $(REPAIR_REVB_TOP_LISTS) $(SLICE_STUB) FORCE
	$(call repair_synth_stamp,$(REPAIR_REVB_TOP_LISTS),$(REVB_TOP_GATE_EXCEPT))

$(REPAIR_MECO_TOP)/synth/synth.v: $(REPAIR_MECO_TOP)/synth/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	$(call repair_synth_command,$(@D),$(REPAIR_REVB_TOP_LISTS),$(CELL_LIBS),$(SYNTH_DONT_USE),$(REVB_TOP_GATE_EXCEPT),)

$(REPAIR_MECO_TOP)/spare_synth/inputs.sha256: $(REPAIR_REVB_TOP_LISTS) $(SLICE_STUB) FORCE
	$(call repair_synth_stamp,$(REPAIR_REVB_TOP_LISTS),$(REVB_TOP_GATE_EXCEPT) | $(REVB_SPARE_CELLS))

$(REPAIR_MECO_TOP)/spare_synth/synth.v: $(REPAIR_MECO_TOP)/spare_synth/inputs.sha256 | $(CELL_LIBS) $(TOP_MACRO_LIBS)
	$(call repair_synth_command,$(@D),$(REPAIR_REVB_TOP_LISTS),$(REVB_SPARE_LIBS),$(revb_spare_dont_use),$(REVB_TOP_GATE_EXCEPT),)
