# =============================================================================
# analysis.mk: the top's hold buffers, hold paths and macro rail vias
# =============================================================================

# The reports that the run records quote: hold buffers of each stage classed
# by what they guard, hold paths at FF with and without those buffers, the
# flow's own hold slack at sign-off's endpoints, and full reports of the
# worst paths. They are read, not judged, except for the rail-via check.

ANALYSIS := $(BUILD)/analysis

# $(1): corner
ANALYSIS_ENV = LEVEL=dlx_top BUILD_DIR=$(BUILD)/dlx_top CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(dlx_top_MACRO_LEFS)" MACRO_LIBS="$(call dlx_top_MACRO_LIBS,$(1))"

ANALYSIS_RUN = $(subst -threads $(TOOL_THREADS),-threads 4,$(PNR_RUN))

.PHONY: hold-buffers hold-probe worst-paths macro-rail-vias macro-rail-vias-bad

# Hold buffers of the tree, route and ECO stages' databases
hold-buffers:
	@mkdir -p $(ANALYSIS)
	$(foreach stage,cts route final,\
	$(call ANALYSIS_ENV,SS) DB=$(BUILD)/dlx_top/$(stage).odb OUT=$(ANALYSIS)/hold_$(stage).txt \
	    $(ANALYSIS_RUN) checks/hold_buffers.tcl > $(ANALYSIS)/hold_$(stage).log 2>&1 \
	    || (tail -20 $(ANALYSIS)/hold_$(stage).log; exit 1);)
	$(PYTHON3) checks/hold_tally.py $(ANALYSIS)/hold_cts.txt $(ANALYSIS)/hold_route.txt $(ANALYSIS)/hold_final.txt \
	    | tee $(ANALYSIS)/hold_tally.txt

# Hold at FF through each buffer chain of the routed top, in both modes
hold-probe: hold-buffers
	$(foreach mode,func shift,\
	$(call ANALYSIS_ENV,FF) SDC=constraints/dlx_top.$(mode).sdc CLASSES=$(ANALYSIS)/hold_final.txt \
	    OUT_DIR=$(ANALYSIS)/probe_$(mode) SAMPLES=3 $(ANALYSIS_RUN) checks/hold_probe.tcl \
	    > $(ANALYSIS)/probe_$(mode).log 2>&1 || (tail -20 $(ANALYSIS)/probe_$(mode).log; exit 1);)

# Every M4 rail of every reorder macro has a via to the grid above it
macro-rail-vias:
	@mkdir -p $(ANALYSIS)
	$(call ANALYSIS_ENV,SS) DB=$(BUILD)/dlx_top/floorplan.odb OUT=$(ANALYSIS)/macro_rail_vias.rpt \
	    $(ANALYSIS_RUN) checks/macro_rail_vias.tcl > $(ANALYSIS)/macro_rail_vias.log 2>&1 \
	    || (tail -20 $(ANALYSIS)/macro_rail_vias.log; exit 1)
	cat $(ANALYSIS)/macro_rail_vias.rpt
	grep -q "^macro-rail-vias: PASS" $(ANALYSIS)/macro_rail_vias.rpt

# Planted fault: the vias over one rail left out must fail the check
macro-rail-vias-bad:
	@mkdir -p $(ANALYSIS)
	$(call ANALYSIS_ENV,SS) DB=$(BUILD)/dlx_top/floorplan.odb OUT=$(ANALYSIS)/macro_rail_vias_bad.rpt DROP_RAIL=1 \
	    $(ANALYSIS_RUN) checks/macro_rail_vias.tcl > $(ANALYSIS)/macro_rail_vias_bad.log 2>&1 \
	    || (tail -20 $(ANALYSIS)/macro_rail_vias_bad.log; exit 1)
	grep "^macro-rail-vias" $(ANALYSIS)/macro_rail_vias_bad.rpt
	grep -q "^macro-rail-vias: FAIL, 1 rails without a via" $(ANALYSIS)/macro_rail_vias_bad.rpt
	@echo "macro-rail-vias-bad: the rail without its vias was caught"

# The five worst setup paths at SS (func) and hold paths at FF (shift) of
# each level, as sign-off's whole run in WORST_RUNS/<level> lists them, in
# full from the flow's own extraction, and summarized one line a path
WORST_RUNS ?= $(BUILD)/signoff

# $(1): level, $(2): kind (setup, hold), $(3): corner, $(4): mode, $(5): slack row
define worst_paths
	grep -P '^slack\t$(5)\t' $(WORST_RUNS)/$(1)/timing/$(4)/$(3)/sta.tsv | sort -t$$'\t' -k5,5g \
	    | awk -F'\t' 'NR <= 5 { start = $$7; sub(/\/(QN|Q)$$/, "/CLK", start); print "$(5)", start, $$6 }' > $(ANALYSIS)/worst/$(1)_$(2).pairs
	test $$(wc -l < $(ANALYSIS)/worst/$(1)_$(2).pairs) -eq 5
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$(call $(1)_MACRO_LIBS,$(3))" SDC=constraints/$(1).$(4).sdc \
	PAIRS=$(ANALYSIS)/worst/$(1)_$(2).pairs OUT=$(ANALYSIS)/worst/$(1)_$(2).rpt \
	    $(ANALYSIS_RUN) checks/worst_paths.tcl > $(ANALYSIS)/worst/$(1)_$(2).log 2>&1 \
	    || (tail -20 $(ANALYSIS)/worst/$(1)_$(2).log; exit 1)

endef

worst-paths:
	@mkdir -p $(ANALYSIS)/worst
	$(foreach level,dlx_slice dlx_top,$(call worst_paths,$(level),setup,SS,func,max)$(call worst_paths,$(level),hold,FF,shift,min))
	$(PYTHON3) checks/path_summary.py $(foreach level,dlx_slice dlx_top,$(ANALYSIS)/worst/$(level)_setup.rpt $(ANALYSIS)/worst/$(level)_hold.rpt) \
	    | tee $(ANALYSIS)/worst/summary.txt
