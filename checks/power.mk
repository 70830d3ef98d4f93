# =============================================================================
# power.mk: idle standard-cell power against full rate
# =============================================================================

PYTHON3 ?= python3

POWER                   := $(BUILD)/power
POWER_TOP_NETLIST       ?= $(BUILD)/dlx_top/final.v
POWER_SLICE_NETLIST     ?= $(BUILD)/dlx_slice/final.v
POWER_TOP_SPEF          ?= $(BUILD)/dlx_top/final.spef
POWER_SLICE_SPEF        ?= $(BUILD)/dlx_slice/final.spef
POWER_TOP_SDC           ?= $(BUILD)/dlx_top/final.sdc
POWER_CORNER            := TT
POWER_PERIOD_NS         := 0.6779
POWER_LIMIT_PCT         := 15
POWER_MIN_ANNOTATED_PCT := 95
POWER_SLICES            := u_slice0 u_slice1 u_slice2 u_slice3

POWER_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
POWER_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# =============================================================================
# Design copy
# =============================================================================

# Every run reads one copy of the routed levels, so that a level rebuilt
# during the check cannot give the runs different netlists.
POWER_DESIGN := $(POWER)/design

# $(1): copy, $(2): routed file
define power_copy
$(POWER_DESIGN)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call power_copy,dlx_top.v,$(POWER_TOP_NETLIST)))
$(eval $(call power_copy,dlx_slice.v,$(POWER_SLICE_NETLIST)))
$(eval $(call power_copy,dlx_top.spef,$(POWER_TOP_SPEF)))
$(eval $(call power_copy,dlx_slice.spef,$(POWER_SLICE_SPEF)))

# The routed SDC names the slow library in its driving cells, which a
# typical session does not load, so those lines are left out.
$(POWER_DESIGN)/dlx_top.sdc: $(POWER_TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

POWER_LEVEL_FILES := $(addprefix $(POWER_DESIGN)/,dlx_top.v dlx_slice.v dlx_top.spef dlx_slice.spef dlx_top.sdc)

# =============================================================================
# Cell models and file list
# =============================================================================

POWER_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_201020.v)) \
                     $(SIM_CELL_MODEL) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The bench's own list without the RTL: packages, register-file models and
# the bench, behind the cells and both routed netlists.
POWER_BENCH_FILES := $(shell grep -E '_pkg\.sv$$|^rtl/models/|^tb/' tb/dlx_tb.f)

POWER_INPUTS := $(POWER)/cells.v $(POWER)/gate.f $(POWER_LEVEL_FILES) $(POWER_BENCH_FILES) \
                checks/power_window.sv checks/power_pins.py checks/power.tcl checks/power_design.tcl checks/power.mk tools/power.mk

$(POWER)/cells.v: checks/power_cells.py $(POWER_CELL_MODELS)
	@mkdir -p $(@D)
	$(PYTHON3) checks/power_cells.py $@ $(POWER_CELL_MODELS)

$(POWER)/gate.f: tb/dlx_tb.f checks/power.mk
	@mkdir -p $(@D)
	printf '%s\n' $(POWER)/cells.v $(filter rtl/models/%,$(POWER_BENCH_FILES)) $(POWER_DESIGN)/dlx_slice.v \
	    $(POWER_DESIGN)/dlx_top.v $(filter-out rtl/models/%,$(POWER_BENCH_FILES)) checks/power_window.sv > $@

# =============================================================================
# One run: bench, activity window, pin activity, power
# =============================================================================

# Power of the activity in one run's folder, by level
# $(1): folder
define power_timer
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(POWER_CORNER) \
	MACRO_LEFS="$(POWER_MACRO_LEFS)" MACRO_LIBS="$(POWER_MACRO_LIBS)" \
	POWER_TOP_NETLIST=$(POWER_DESIGN)/dlx_top.v POWER_SLICE_NETLIST=$(POWER_DESIGN)/dlx_slice.v \
	POWER_TOP_SPEF=$(POWER_DESIGN)/dlx_top.spef POWER_SLICE_SPEF=$(POWER_DESIGN)/dlx_slice.spef \
	POWER_SDC=$(POWER_DESIGN)/dlx_top.sdc \
	POWER_SLICES="$(POWER_SLICES)" POWER_SCOPE=dlx_tb/dut POWER_ACTIVITY=$(1)/activity.saif \
	POWER_REPORT=$(1)/power.rpt.new \
	/usr/bin/time -f "power %e s" -a -o $(1)/times.txt \
	$(POWER_TIMER) checks/power.tcl > $(1)/power.log 2>&1 || (tail -20 $(1)/power.log; exit 1)
	mv $(1)/power.rpt.new $(1)/power.rpt
	cat $(1)/times.txt
endef

# The first run is the whole bench, which must pass and names the window. The
# second repeats it up to the window's end and writes the activity from its
# start.
# $(1): run, $(2): bench test, $(3): extra files, $(4): extra tops
define power_run

$(POWER)/$(1)/power.rpt: $(POWER_INPUTS) $(3)
	rm -rf $(POWER)/$(1) && mkdir -p $(POWER)/$(1)
	/usr/bin/time -f "bench %e s" -a -o $(POWER)/$(1)/times.txt \
	$(POWER_SIM) $$(call POWER_SIM_TOPS,dlx_tb dlx_power_window $(4)) -f $(POWER)/gate.f $(3) \
	    +test=$(2) +power_run=$(2) +period_ns=$(POWER_PERIOD_NS) > $(POWER)/$(1)/bench.log 2> $(POWER)/$(1)/bench.err
	grep -E "^(POWER|BENCH|FIGURE)" $(POWER)/$(1)/bench.log
	start=$$$$(sed -n 's/^POWER WINDOW .* from_ps \([0-9]*\) .*/\1/p' $(POWER)/$(1)/bench.log); \
	test -n "$$$$start" || { echo "power: no window in the $(1) run"; exit 1; }; \
	/usr/bin/time -f "window %e s" -a -o $(POWER)/$(1)/times.txt \
	$(POWER_SIM) $$(call POWER_SIM_TOPS,dlx_tb dlx_power_window $(4)) -f $(POWER)/gate.f $(3) \
	    +test=$(2) +power_run=$(2) +power_stop +period_ns=$(POWER_PERIOD_NS) \
	    $$(call POWER_SIM_ACTIVITY,$(POWER)/$(1)/nets.saif,$$$$start) \
	    > $(POWER)/$(1)/window.log 2> $(POWER)/$(1)/window.err
	/usr/bin/time -f "pins %e s" -a -o $(POWER)/$(1)/times.txt \
	$(PYTHON3) checks/power_pins.py $(POWER)/$(1)/nets.saif $(POWER)/$(1)/activity.saif --scope dlx_tb/dut \
	    --top dlx_top --netlist $(POWER_DESIGN)/dlx_slice.v --netlist $(POWER_DESIGN)/dlx_top.v
	$$(call power_timer,$(POWER)/$(1))

endef

$(eval $(call power_run,workload,workload,,))
$(eval $(call power_run,idle,idle,,))
$(eval $(call power_run,gates_open,idle,tests/cases/power_root_gates_open.sv,dlx_power_gates_open))

# The idle run's activity as the simulator writes it, by net, which leaves
# nearly every cell pin without activity
$(POWER)/idle_nets/power.rpt: $(POWER)/idle/power.rpt
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(POWER)/idle/bench.log $(POWER)/idle/window.log $(@D)/
	cp $(POWER)/idle/nets.saif $(@D)/activity.saif
	$(call power_timer,$(@D))

# =============================================================================
# Check and its bad input
# =============================================================================

POWER_CHECK = $(PYTHON3) checks/check_idle_power.py --limit-pct $(POWER_LIMIT_PCT) \
              --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT)

.PHONY: idle-power idle-power-bad

idle-power: $(POWER)/workload/power.rpt $(POWER)/idle/power.rpt checks/check_idle_power.py
	$(POWER_CHECK) --full-rate $(POWER)/workload --idle $(POWER)/idle --summary $(POWER)/idle_power.txt

# Four bad inputs. Two must fail on the limit: an idle run with the slice
# root clock gates held open, and the full-rate run given as the idle one.
# The third, activity left on the nets, must fail on annotation, and the
# fourth, a full-rate window that is not the bench's steady stretch, on its
# bounds.
idle-power-bad: $(POWER)/workload/power.rpt $(POWER)/gates_open/power.rpt $(POWER)/idle_nets/power.rpt \
                checks/check_idle_power.py
	! $(POWER_CHECK) --full-rate $(POWER)/workload --idle $(POWER)/gates_open --summary $(POWER)/bad_gates_open.txt
	grep -q "above the limit" $(POWER)/bad_gates_open.txt
	! $(POWER_CHECK) --full-rate $(POWER)/workload --idle $(POWER)/workload --summary $(POWER)/bad_full_rate.txt
	grep -q "above the limit" $(POWER)/bad_full_rate.txt
	! $(POWER_CHECK) --full-rate $(POWER)/workload --idle $(POWER)/idle_nets --summary $(POWER)/bad_nets.txt
	grep -q "of pins annotated, at least" $(POWER)/bad_nets.txt
	rm -rf $(POWER)/moved_bounds && cp -r $(POWER)/workload $(POWER)/moved_bounds
	sed -i 's/^FIGURE full_rate_from_ns .*/FIGURE full_rate_from_ns 1000.000/' $(POWER)/moved_bounds/bench.log
	! $(POWER_CHECK) --full-rate $(POWER)/moved_bounds --idle $(POWER)/idle --summary $(POWER)/bad_bounds.txt
	grep -q "is not the bench's full_rate_from_ns" $(POWER)/bad_bounds.txt
	@echo "idle-power-bad: every bad input failed the check"

# =============================================================================
# Power of each slice at the top
# =============================================================================

# The top's drop check charges every slice one figure, at least the busiest
# slice on the window of sign-off's own power check (the steady full-rate
# stretch, which is the idle-power check's full-rate window) with sign-off's
# extraction at TT, and at least the slice's own sign-off figure. The whole
# workload run and the flow's extraction are analysed beside it, to show what
# each changes.
SLICE_POWER              := $(POWER)/slice
SLICE_POWER_SIGNOFF      ?= $(BUILD)/signoff
SLICE_POWER_TOP_REPORT   ?= $(SLICE_POWER_SIGNOFF)/dlx_top.signoff/report.json
SLICE_POWER_SLICE_REPORT ?= $(SLICE_POWER_SIGNOFF)/dlx_slice.signoff/report.json
SLICE_POWER_ANALYSES    := run_signoff run_flow steady_signoff steady_flow

$(eval $(call power_copy,signoff_dlx_top.spef,$(SLICE_POWER_SIGNOFF)/dlx_top.signoff/parasitics/TT.spef))
$(eval $(call power_copy,signoff_dlx_slice.spef,$(SLICE_POWER_SIGNOFF)/dlx_slice.signoff/parasitics/TT.spef))

# The whole workload run, with the activity from time 0 to its end
$(SLICE_POWER)/run/activity.saif: $(POWER_INPUTS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(POWER_SIM) $(call POWER_SIM_TOPS,dlx_tb dlx_power_window) -f $(POWER)/gate.f \
	    +test=workload +power_run=workload +period_ns=$(POWER_PERIOD_NS) \
	    $(call POWER_SIM_ACTIVITY,$(@D)/nets.saif,0) > $(@D)/bench.log 2> $(@D)/bench.err
	grep -E "^(POWER|BENCH|FIGURE)" $(@D)/bench.log
	$(PYTHON3) checks/power_pins.py $(@D)/nets.saif $@.new --scope dlx_tb/dut \
	    --top dlx_top --netlist $(POWER_DESIGN)/dlx_slice.v --netlist $(POWER_DESIGN)/dlx_top.v
	mv $@.new $@

# $(1): analysis, $(2): activity, $(3): its run, $(4): top parasitics, $(5): slice parasitics
define slice_power_run

$(SLICE_POWER)/$(1)/power.rpt: $(3) $(4) $(5) $(POWER_LEVEL_FILES) checks/power_design.tcl checks/slice_power.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(POWER_CORNER) \
	MACRO_LEFS="$(POWER_MACRO_LEFS)" MACRO_LIBS="$(POWER_MACRO_LIBS)" \
	POWER_TOP_NETLIST=$(POWER_DESIGN)/dlx_top.v POWER_SLICE_NETLIST=$(POWER_DESIGN)/dlx_slice.v \
	POWER_TOP_SPEF=$(4) POWER_SLICE_SPEF=$(5) POWER_SDC=$(POWER_DESIGN)/dlx_top.sdc \
	POWER_SLICES="$(POWER_SLICES)" POWER_SCOPE=dlx_tb/dut POWER_ACTIVITY=$(2) POWER_REPORT=$$@.new \
	$(POWER_TIMER) checks/slice_power.tcl > $$(@D)/power.log 2>&1 || (tail -20 $$(@D)/power.log; exit 1)
	mv $$@.new $$@

endef

# Each window's activity and the run that writes it. The full-rate window is
# the idle-power check's own run.
SLICE_POWER_RUN    := $(SLICE_POWER)/run/activity.saif $(SLICE_POWER)/run/activity.saif
SLICE_POWER_STEADY := $(POWER)/workload/activity.saif $(POWER)/workload/power.rpt
SLICE_POWER_SIGNOFF_SPEF := $(POWER_DESIGN)/signoff_dlx_top.spef $(POWER_DESIGN)/signoff_dlx_slice.spef
SLICE_POWER_FLOW_SPEF    := $(POWER_DESIGN)/dlx_top.spef $(POWER_DESIGN)/dlx_slice.spef

# $(1): analysis, $(2): activity and its run, $(3): parasitics of both levels
slice_power_analysis = $(eval $(call slice_power_run,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 1,$(3)),$(word 2,$(3))))

$(call slice_power_analysis,run_signoff,$(SLICE_POWER_RUN),$(SLICE_POWER_SIGNOFF_SPEF))
$(call slice_power_analysis,run_flow,$(SLICE_POWER_RUN),$(SLICE_POWER_FLOW_SPEF))
$(call slice_power_analysis,steady_signoff,$(SLICE_POWER_STEADY),$(SLICE_POWER_SIGNOFF_SPEF))
$(call slice_power_analysis,steady_flow,$(SLICE_POWER_STEADY),$(SLICE_POWER_FLOW_SPEF))

# $(1): the charged analysis
SLICE_POWER_CHECK = $(PYTHON3) checks/slice_power.py --window run=$(SLICE_POWER)/run --window steady=$(POWER)/workload \
                    $(foreach analysis,$(SLICE_POWER_ANALYSES),--power $(analysis)=$(SLICE_POWER)/$(analysis)) \
                    --charged $(1) --top-config signoff/dlx_top.toml --slice-limits signoff/dlx_slice.limits.toml \
                    --signoff-report $(SLICE_POWER_TOP_REPORT) --slice-report $(SLICE_POWER_SLICE_REPORT)

.PHONY: slice-power slice-power-bad

slice-power: $(foreach analysis,$(SLICE_POWER_ANALYSES),$(SLICE_POWER)/$(analysis)/power.rpt) checks/slice_power.py
	$(call SLICE_POWER_CHECK,steady_signoff) --summary $(POWER)/slice_power.txt

# Two bad inputs: a charge below the busiest slice, and the whole workload
# run charged in place of sign-off's window
slice-power-bad: $(foreach analysis,$(SLICE_POWER_ANALYSES),$(SLICE_POWER)/$(analysis)/power.rpt) checks/slice_power.py
	! $(call SLICE_POWER_CHECK,steady_signoff) --charge-mw 30 --summary $(POWER)/bad_slice_charge.txt
	grep -q "is below the" $(POWER)/bad_slice_charge.txt
	! $(call SLICE_POWER_CHECK,run_signoff) --summary $(POWER)/bad_slice_window.txt
	grep -q "but sign-off's window runs from" $(POWER)/bad_slice_window.txt
	@echo "slice-power-bad: every bad input failed the check"
