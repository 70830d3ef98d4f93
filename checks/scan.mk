# =============================================================================
# scan.mk: scan shift simulation of the routed netlists
# =============================================================================

SCAN_DIR         = $(BUILD)/scan
SCAN_SEED       ?= 1
SCAN_EXTRA_BITS ?= 256
SCAN_BAD_CHAIN  ?= 3

dlx_slice_SCAN_NETLIST ?= $(BUILD)/dlx_slice/final.v
dlx_slice_SCAN_REPORT  ?= $(BUILD)/dlx_slice/scan.chains.rpt
dlx_top_SCAN_NETLIST   ?= $(BUILD)/dlx_top/final.v
dlx_top_SCAN_REPORT    ?= $(BUILD)/dlx_top/scan.chains.rpt

SCAN_CELL_MODELS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MACRO_MODELS = $(wildcard rtl/models/fakeregfile_*.sv)
SCAN_BENCH        := checks/scan/scan_shift_checker.sv

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad

# =============================================================================
# One run
# =============================================================================

# The netlists and reports are copied first, so that a level rebuilt during
# the run cannot mix two versions.
# $(1): output folder, $(2): levels
define scan_shift_inputs
	rm -rf $(1) && mkdir -p $(1)
	$(foreach level,$(2),cp $($(level)_SCAN_NETLIST) $(1)/$(level).v && cp $($(level)_SCAN_REPORT) $(1)/$(level).chains.rpt && ) true
endef

# The bench prints one row a chain and a verdict line.
# $(1): output folder, $(2): bench top, $(3): levels, $(4): chain_lengths.py arguments
define scan_shift_run
	@test -n "$(SCAN_CELL_MODELS)" || { echo "scan: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	$(PYTHON) checks/scan/vt_cells.py --netlist $(foreach level,$(3),$(1)/$(level).v) \
	    --models $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) -o $(1)/cells.v
	$(PYTHON) checks/scan/chain_lengths.py $(4) > $(1)/lengths.args
	/usr/bin/time -f "wall %e s" -o $(1)/wall.txt $(call SCAN_SIM,$(2)) $(SCAN_CELL_MODELS) $(1)/cells.v $(SCAN_MACRO_MODELS) \
	    $(foreach level,$(3),$(1)/$(level).v) $(SCAN_BENCH) checks/scan/$(2).sv \
	    $$(cat $(1)/lengths.args) +seed=$(SCAN_SEED) +extra_bits=$(SCAN_EXTRA_BITS) > $(1)/sim.log 2>&1; \
	    echo "exit $$?" >> $(1)/sim.log
	@grep -E "^(scan_shift:|chain |SCAN SHIFT| +[0-9]+ )" $(1)/sim.log > $(1)/chains.rpt || true
	@tail -1 $(1)/wall.txt >> $(1)/chains.rpt
	@cat $(1)/chains.rpt
endef

# The run passes on the verdict line and a zero exit alone.
define scan_shift_passed
	@grep -qx "exit 0" $(1)/sim.log && grep -q "^SCAN SHIFT PASS " $(1)/sim.log && ! grep -q "^SCAN SHIFT FAIL" $(1)/sim.log \
	    || { echo "scan: shift check failed, see $(1)/sim.log"; tail -5 $(1)/sim.log; exit 1; }
endef

# =============================================================================
# Levels
# =============================================================================

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(call scan_shift_inputs,$(SCAN_DIR)/dlx_slice,dlx_slice)
	$(call scan_shift_run,$(SCAN_DIR)/dlx_slice,scan_shift_slice_tb,dlx_slice,\
	    $(SCAN_DIR)/dlx_slice/dlx_slice.chains.rpt --chains 8)
	$(call scan_shift_passed,$(SCAN_DIR)/dlx_slice)

# The top's chains 8 to 39 run through the slices, so the slice netlist
# and its report come along.
scan-shift-top:
	$(call scan_shift_inputs,$(SCAN_DIR)/dlx_top,dlx_top dlx_slice)
	$(call scan_shift_run,$(SCAN_DIR)/dlx_top,scan_shift_top_tb,dlx_top dlx_slice,\
	    $(SCAN_DIR)/dlx_top/dlx_top.chains.rpt --chains 40 --slice-report $(SCAN_DIR)/dlx_top/dlx_slice.chains.rpt)
	$(call scan_shift_passed,$(SCAN_DIR)/dlx_top)

# =============================================================================
# Planted fault
# =============================================================================

# The scan input of the middle flop of one slice chain is tied low in a copy
# of the slice netlist. The check must fail on that chain and on no other.
SCAN_BAD_DIR = $(SCAN_DIR)/bad/dlx_slice

scan-shift-bad:
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	cp $(dlx_slice_SCAN_REPORT) $(SCAN_BAD_DIR)/dlx_slice.chains.rpt
	$(PYTHON) checks/scan/break_chain.py $(dlx_slice_SCAN_NETLIST) $(SCAN_BAD_DIR)/dlx_slice.v --chain $(SCAN_BAD_CHAIN)
	$(call scan_shift_run,$(SCAN_BAD_DIR),scan_shift_slice_tb,dlx_slice,$(SCAN_BAD_DIR)/dlx_slice.chains.rpt --chains 8)
	@grep -q "^SCAN SHIFT FAIL dlx_slice: 1 of 8 chains" $(SCAN_BAD_DIR)/sim.log \
	    && grep -Eq "^ +$(SCAN_BAD_CHAIN) .* FAIL " $(SCAN_BAD_DIR)/sim.log \
	    || { echo "scan: the broken chain $(SCAN_BAD_CHAIN) was not caught"; exit 1; }
	@echo "scan: broken chain $(SCAN_BAD_CHAIN) caught"

# =============================================================================
# Revision A1
# =============================================================================

# The same runs on the A1 netlists, each against the chain report of its own
# database, which the ECO stage writes for an A1 level from its trace of
# every chain. The top's chains run through the slices that A1_SLICE chooses.
.PHONY: a1-scan-shift

a1-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SCAN_DIR)/$(notdir $(A1)) \
	    dlx_slice_SCAN_NETLIST=$(A1_SLICE_DIR)/final.v dlx_slice_SCAN_REPORT=$(A1_SLICE_DIR)/scan.chains.rpt \
	    dlx_top_SCAN_NETLIST=$(A1)/dlx_top/final.v dlx_top_SCAN_REPORT=$(A1)/dlx_top/scan.chains.rpt
