# =============================================================================
# timing.mk: flat timing and clock insertion across the hierarchy
# =============================================================================

TIMING         := $(BUILD)/timing
TIMING_THREADS ?= 2

# The timer runs on its own thread count, whatever the layout stages use
TIMING_RUN      = $(subst -threads $(TOOL_THREADS),-threads $(TIMING_THREADS),$(PNR_RUN))

FLAT_TOP_NETLIST   ?= $(BUILD)/dlx_top/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/dlx_slice/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/dlx_top/final.spef
FLAT_SLICE_SPEF    ?= $(BUILD)/dlx_slice/final.spef

FLAT_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLAT_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

FLAT_MODES   := func shift
FLAT_CORNERS := SS FF
SKEW_CORNERS := SS TT FF

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TIMING)/flat_$(mode)_$(corner).rpt))
SKEW_REPORTS := $(foreach corner,$(SKEW_CORNERS),$(TIMING)/clock_$(corner).rpt)

# =============================================================================
# One timer session
# =============================================================================

# $(1): script, $(2): mode, $(3): corner, $(4): report, $(5): slice SPEF
define timing_session
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	MODE=$(2) CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(FLAT_MACRO_LEFS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(5) \
	REPORT=$(4) PATHS=$(basename $(4)).paths.rpt \
	$(TIMING_RUN) $(1) > $(basename $(4)).log 2>&1 || (tail -20 $(basename $(4)).log; exit 1)
	@test -s $(4) || { echo "$(4) was not written"; exit 1; }

endef

# =============================================================================
# Checks
# =============================================================================

.PHONY: flat-timing clock-skew flat-timing-bad clock-skew-bad

flat-timing:
	$(foreach report,$(FLAT_REPORTS),$(call timing_session,checks/flat_timing.tcl,$(word 2,$(subst _, ,$(notdir $(basename $(report))))),$(word 3,$(subst _, ,$(notdir $(basename $(report))))),$(report),$(FLAT_SLICE_SPEF)))
	$(PYTHON) checks/timing_judge.py flat $(FLAT_REPORTS) | tee $(TIMING)/flat_timing.txt

# The insertion table, without derates, is what chip integration balances
# against. It is printed before the verdicts, which end the target on a miss.
clock-skew:
	$(foreach report,$(SKEW_REPORTS),$(call timing_session,checks/clock_tree.tcl,func,$(word 2,$(subst _, ,$(notdir $(basename $(report))))),$(report),$(FLAT_SLICE_SPEF)))
	awk 'BEGIN { printf "%-3s %-14s %9s %9s %9s\n", "", "insertion (ps)", "earliest", "mean", "latest" } \
	    $$1 == "corner" { corner = $$2 } $$1 == "insertion" { printf "%-3s %-14s %9s %9s %9s\n", corner, $$2, $$3, $$4, $$5; found++ } \
	    END { expected = 5 * $(words $(SKEW_REPORTS)); if (found != expected) { print "clock-skew: " found + 0 " insertion lines, expected " expected; exit 1 } }' \
	    $(SKEW_REPORTS) | tee $(TIMING)/clock_insertion.txt
	$(PYTHON) checks/timing_judge.py clock $(SKEW_REPORTS) | tee $(TIMING)/clock_skew.txt

# =============================================================================
# Planted faults
# =============================================================================

# Three clock leaf nets of the slice get ten times their wire capacitance, so
# their registers are clocked late in every instance. Flat timing must then
# miss hold inside the slices at FF, and the clock check must fail the spread
# of the slice leaves below their pin. The judge must fail on the figures
# (exit 1), not on a report it can't read (exit 2).
BAD_TIMING     := $(TIMING)/bad
BAD_SLICE_SPEF := $(BAD_TIMING)/dlx_slice.clock_cap.spef

$(BAD_SLICE_SPEF): $(FLAT_SLICE_SPEF) checks/spef_scale.py
	@mkdir -p $(@D)
	$(PYTHON) checks/spef_scale.py $(FLAT_SLICE_SPEF) $@ --nets '^clknet_leaf_' --count 3 --factor 10

flat-timing-bad: $(BAD_SLICE_SPEF)
	$(call timing_session,checks/flat_timing.tcl,func,FF,$(BAD_TIMING)/flat_func_FF.rpt,$(BAD_SLICE_SPEF))
	status=0; $(PYTHON) checks/timing_judge.py flat $(BAD_TIMING)/flat_func_FF.rpt > $(BAD_TIMING)/flat_timing.txt || status=$$?; \
	    cat $(BAD_TIMING)/flat_timing.txt; test $$status -eq 1
	awk '$$1 == "path" && $$2 == "hold" { found = ($$3 < -10 && $$5 ~ /^u_slice/); exit } END { exit !found }' \
	    $(BAD_TIMING)/flat_func_FF.rpt || { echo "flat-timing-bad: no hold miss inside a slice"; exit 1; }
	@echo "flat-timing-bad: the planted clock load was caught"

clock-skew-bad: $(BAD_SLICE_SPEF)
	$(call timing_session,checks/clock_tree.tcl,func,SS,$(BAD_TIMING)/clock_SS.rpt,$(BAD_SLICE_SPEF))
	status=0; $(PYTHON) checks/timing_judge.py clock $(BAD_TIMING)/clock_SS.rpt > $(BAD_TIMING)/clock_skew.txt || status=$$?; \
	    cat $(BAD_TIMING)/clock_skew.txt; test $$status -eq 1
	grep -Eq '^skew slice_spread +[0-9.]+ +FAIL' $(BAD_TIMING)/clock_SS.rpt \
	    || { echo "clock-skew-bad: the spread of the slice leaves did not fail"; exit 1; }
	@echo "clock-skew-bad: the planted clock load was caught"
