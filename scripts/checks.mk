# Own checks across both levels

CHECKS ?= $(B)/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Final layouts of both levels, the top's with the clear-strobe repair. The checks read them as they stand and
# build none of them, so run the layout targets first.
CHECK_SLICE_FINAL ?= $(B)/exc_slice/final
CHECK_TOP_FINAL ?= $(REPAIR_TOP)/final
CHECK_SLICE_VIEWS ?= $(B)/exc_slice/views

# Design review R10 bounds the skew between the registers of the clk and axi_aclk transfer
TRANSFER_SKEW_PS ?= 30
# The integration notes' static drop limit, shared between the levels
DROP_TOTAL_PCT ?= 3.0

.PHONY: flat-timing clock-report drop-sum

# Flat timing, each mode and corner in a session of its own. The slice alone runs first, and the top's run
# sets its copies beside it.
FLAT_FIGURES := ^(flat: (totals|boundary|clocks|untimed|unit|u_slice_|top |ports |slice alone|  its ports|  no port path|MISS)|PASS |FAIL )

flat-timing:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    alone=$(CHECKS)/flat_slice_$${mode}_$$corner; \
	    mkdir -p $$alone; \
	    echo "checks: flat timing of exc_slice alone, $$mode mode at the $$corner corner, log in $$alone/run.log"; \
	    PLATFORM_DIR=$(CHECK_PLATFORM) DESIGN=exc_slice MODE=$$mode CORNER=$$corner REPORTS=$$alone \
	      SLICE_NETLIST=$(CHECK_SLICE_FINAL)/exc_slice.v SLICE_SPEF=$(CHECK_SLICE_FINAL)/exc_slice_$$corner.spef \
	      SDC=$(SLICE_CONSTRAINTS).$$mode.sdc SLICE_SDC=$(SLICE_CONSTRAINTS).$$mode.sdc \
	      $(PNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$alone/run.log 2>&1 || failed=1; \
	    grep -E '^(flat: (totals|clocks|untimed|without|MISS)|PASS |FAIL )' $$alone/run.log \
	      || { echo "FAIL flat timing exc_slice $$mode $$corner: no verdict"; failed=1; }; \
	    out=$(CHECKS)/flat_$${mode}_$$corner; \
	    mkdir -p $$out; \
	    echo "checks: flat timing, $$mode mode at the $$corner corner, log in $$out/run.log"; \
	    PLATFORM_DIR=$(CHECK_PLATFORM) DESIGN=exc_top MODE=$$mode CORNER=$$corner REPORTS=$$out SLICE_COUNT=8 \
	      TOP_NETLIST=$(CHECK_TOP_FINAL)/exc_top.v TOP_SPEF=$(CHECK_TOP_FINAL)/exc_top_$$corner.spef \
	      SLICE_NETLIST=$(CHECK_SLICE_FINAL)/exc_slice.v SLICE_SPEF=$(CHECK_SLICE_FINAL)/exc_slice_$$corner.spef \
	      SDC=$(TOP_CONSTRAINTS).$$mode.sdc SLICE_SDC=$(SLICE_CONSTRAINTS).$$mode.sdc SLICE_ALONE=$$alone/summary.txt \
	      $(PNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$out/run.log 2>&1 || failed=1; \
	    grep -E '$(FLAT_FIGURES)' $$out/run.log || { echo "FAIL flat timing $$mode $$corner: no verdict"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# Insertion delay and skew of each level, and the skew of the transfer at the top
clock-report:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for corner in slow fast; do \
	  out=$(CHECKS)/clock_slice_$$corner; \
	  mkdir -p $$out; \
	  echo "checks: clock tree of exc_slice at the $$corner corner, log in $$out/run.log"; \
	  PLATFORM_DIR=$(CHECK_PLATFORM) LEVEL=exc_slice CORNER=$$corner REPORTS=$$out CLOCKS=clk \
	    DB=$(CHECK_SLICE_FINAL)/exc_slice.odb SPEF=$(CHECK_SLICE_FINAL)/exc_slice_$$corner.spef \
	    SDC=$(SLICE_CONSTRAINTS).func.sdc \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $$out/run.log 2>&1 || failed=1; \
	  grep -E '^(clock: |PASS|FAIL)' $$out/run.log || { echo "FAIL clock report exc_slice $$corner: no verdict"; failed=1; }; \
	  out=$(CHECKS)/clock_top_$$corner; \
	  mkdir -p $$out; \
	  echo "checks: clock trees of exc_top at the $$corner corner, log in $$out/run.log"; \
	  PLATFORM_DIR=$(CHECK_PLATFORM) LEVEL=exc_top CORNER=$$corner REPORTS=$$out CLOCKS="clk axi_aclk" \
	    DB=$(CHECK_TOP_FINAL)/exc_top.odb SPEF=$(CHECK_TOP_FINAL)/exc_top_$$corner.spef \
	    SDC=$(TOP_CONSTRAINTS).func.sdc SLICE_VIEWS=$(CHECK_SLICE_VIEWS) TRANSFER_LIMIT=$(TRANSFER_SKEW_PS) \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $$out/run.log 2>&1 || failed=1; \
	  grep -E '^(clock: |PASS|FAIL)' $$out/run.log || { echo "FAIL clock report exc_top $$corner: no verdict"; failed=1; }; \
	done; \
	exit $$failed

# Static drop of both levels, as the sign-off runs measured it
DROP_ARGS ?= --slice-report build/signoff/exc_slice$(SUFFIX)/report.json --top-report build/signoff/exc_top$(SUFFIX)/report.json \
    --slice-stamp $(B)/checks/exc_slice.def.sha256 --top-stamp $(B)/checks/exc_top.def.sha256 $(DROP_LIMITS)
DROP_LIMITS := --slice-limits signoff/exc_slice$(SUFFIX).limits.toml --top-limits signoff/exc_top$(SUFFIX).limits.toml
drop-sum:
	@mkdir -p $(CHECKS)
	@python3 scripts/drop_sum.py --total $(DROP_TOTAL_PCT) $(DROP_ARGS) 2>&1 | tee $(CHECKS)/drop_sum.log; exit $${PIPESTATUS[0]}

# Reports of the final top: its spine's cells by class, and the clock arrivals by region
.PHONY: cell-classes clock-spread vt-share

# SLVT share of each level's final cells, at most the plan's 35%
VT_SHARE_MAX ?= 35

vt-share:
	@mkdir -p $(CHECKS)
	@python3 scripts/vt_share.py --max $(VT_SHARE_MAX) $(CHECK_SLICE_FINAL)/exc_slice.def $(CHECK_TOP_FINAL)/exc_top.def \
	    2>&1 | tee $(CHECKS)/vt_share.log; exit $${PIPESTATUS[0]}

cell-classes:
	@mkdir -p $(CHECKS)/cell_classes
	@echo "checks: cells of exc_top by class, log in $(CHECKS)/cell_classes/run.log"
	@PLATFORM_DIR=$(CHECK_PLATFORM) CORNER=fast DB=$(CHECK_TOP_FINAL)/exc_top.odb \
	  SPEF=$(CHECK_TOP_FINAL)/exc_top_fast.spef SDC=$(TOP_CONSTRAINTS).func.sdc SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/cell_classes.tcl > $(CHECKS)/cell_classes/run.log 2>&1 \
	  || { tail -5 $(CHECKS)/cell_classes/run.log; exit 1; }
	@grep '^cells: ' $(CHECKS)/cell_classes/run.log

clock-spread:
	@failed=0; \
	for corner in slow fast; do \
	  out=$(CHECKS)/clock_spread_$$corner; \
	  mkdir -p $$out; \
	  echo "checks: clock arrivals of exc_top by region at the $$corner corner, log in $$out/run.log"; \
	  PLATFORM_DIR=$(CHECK_PLATFORM) CORNER=$$corner REPORTS=$$out CLOCKS="clk axi_aclk" \
	    DB=$(CHECK_TOP_FINAL)/exc_top.odb SPEF=$(CHECK_TOP_FINAL)/exc_top_$$corner.spef \
	    SDC=$(TOP_CONSTRAINTS).func.sdc SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_spread.tcl > $$out/run.log 2>&1 || failed=1; \
	  grep -E '^spread: ' $$out/run.log || { echo "clock spread $$corner: no figures"; failed=1; }; \
	done; \
	exit $$failed

# Placement and global-route estimates of the routed top against its extraction, on the worst clk
# endpoints at the slow corner
CORRELATION := $(B)/exc_top/correlation
CORRELATION_ENDPOINTS ?= 200
CORRELATION_LIMIT ?= 25
CORRELATION_DB ?= $(B)/exc_top/final/exc_top.odb
CORRELATION_SDC ?= $(B)/exc_top/cts/exc_top.layout.sdc
CORRELATION_SPEF ?= $(B)/exc_top/final/exc_top_slow.spef

.PHONY: estimate-correlation

estimate-correlation:
	$(call run_layout,exc_top,scripts/estimate_correlation.tcl,$(CORRELATION),correlation,$(TOP_ENV) \
	    ROUTED_DB=$(CORRELATION_DB) LAYOUT_SDC=$(CORRELATION_SDC) SPEF=$(CORRELATION_SPEF) \
	    ENDPOINT_COUNT=$(CORRELATION_ENDPOINTS) CORRELATION_LIMIT=$(CORRELATION_LIMIT))
	@grep -E '^(summary|beyond|mix): ' $(CORRELATION)/logs/correlation.log

# One-cycle paths between the head, the trunk and the tail (design review D2), on the placed top by its
# estimate, or on the final top with its extraction
.PHONY: long-paths long-paths-placed
LONG_PATHS := $(B)/exc_top/long_paths

long-paths-placed:
	$(call run_layout,exc_top,scripts/long_paths.tcl,$(LONG_PATHS),placed,$(TOP_ENV) DB=$(TOP_PLACE)/3_place.odb)
	@grep -E '^(paths: |PASS |FAIL )' $(LONG_PATHS)/logs/placed.log

long-paths:
	$(call run_layout,exc_top,scripts/long_paths.tcl,$(LONG_PATHS),routed,$(TOP_ENV) DB=$(CHECK_TOP_FINAL)/exc_top.odb \
	    SPEF=$(CHECK_TOP_FINAL)/exc_top_slow.spef)
	@grep -E '^(paths: |PASS |FAIL )' $(LONG_PATHS)/logs/routed.log
