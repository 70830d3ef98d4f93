# =============================================================================
# Makefile: build, check and sign-off targets of Walleyen-DLX
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include eco/revision.mk
include flow/flow.mk
include model/model.mk
include checks/scan.mk
include checks/timing.mk
include checks/reports.mk
include checks/power.mk
include checks/ir.mk
include checks/analysis.mk
include tools/units.mk
include checks/units.mk
include eco/eco.mk
include eco/layout.mk

LEVELS  := dlx_slice dlx_top
SIGNOFF := signoff
PYTHON3 ?= python3

.PHONY: all test ci bench mutants xcheck width32 model-test help

all: dlx_top-place

# =============================================================================
# Function
# =============================================================================

# Lock, design description and the testbench at both levels, and coverage of
# the frozen RTL by the top's bench, which exercises the slices where they
# stand
bench:
	$(SIGNOFF) run signoff/dlx_slice.toml --only lock,design,bench -j $(TOOL_THREADS) --out $(BUILD)/signoff/dlx_slice.bench
	$(SIGNOFF) run signoff/dlx_top.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff/dlx_top.bench

# The slice is tested where it stands, so its mutants come from the top's bench
mutants:
	$(SIGNOFF) run signoff/dlx_top.toml --only mutants -j $(TOOL_THREADS) --out $(BUILD)/signoff/dlx_top.mutants

# Four-state start: no control output unknown after reset. The simulator's
# exit code does not show a bench failure, so the log's verdict is read.
XCHECK_FAULT := tests/faults/lnk_up_no_reset.patch

define xcheck_verdict
	@mkdir -p $(dir $(2))
	cd $(1) && $(SIM_XCHECK) tb/dlx_tb.f +test=xcheck > $(abspath $(2)) 2>&1; echo "exit $$?" >> $(abspath $(2))
	@tail -n 4 $(2)
endef

xcheck:
	$(call xcheck_verdict,.,$(BUILD)/xcheck/clean.log)
	@grep -qx "exit 0" $(BUILD)/xcheck/clean.log && ! grep -q "BENCH FAIL" $(BUILD)/xcheck/clean.log \
	    && grep -x "BENCH PASS" $(BUILD)/xcheck/clean.log > /dev/null
	rm -rf $(BUILD)/xcheck/fault && mkdir -p $(BUILD)/xcheck/fault
	cp -r rtl tb $(BUILD)/xcheck/fault/
	patch -d $(BUILD)/xcheck/fault -p1 -s < $(XCHECK_FAULT)
	$(call xcheck_verdict,$(BUILD)/xcheck/fault,$(BUILD)/xcheck/fault.log)
	@grep -q "control output unknown after reset" $(BUILD)/xcheck/fault.log \
	    || { echo "xcheck: the planted fault $(XCHECK_FAULT) was not caught"; exit 1; }

# Survivors of sign-off's mutant check that change only power or idle state.
# That check builds its mutants without the RTL's assertions, so each one is
# applied here by hand to a copy of the RTL and must fail the workload run on
# an assertion.
SURVIVOR_FAULTS := $(sort $(wildcard tests/faults/survivor_*.patch))

.PHONY: survivors
survivors:
	@test -n "$(SURVIVOR_FAULTS)" || { echo "survivors: no fault patch"; exit 1; }
	@for fault in $(SURVIVOR_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    rm -rf $(BUILD)/survivors/$$name && mkdir -p $(BUILD)/survivors/$$name; \
	    cp -r rtl tb $(BUILD)/survivors/$$name/; \
	    patch -d $(BUILD)/survivors/$$name -p1 -s < $$fault || exit 1; \
	    (cd $(BUILD)/survivors/$$name && $(SIM_XCHECK) tb/dlx_tb.f +test=workload > run.log 2>&1; echo "exit $$?" >> run.log); \
	    if grep -qx "exit 0" $(BUILD)/survivors/$$name/run.log || ! grep -qi "assert" $(BUILD)/survivors/$$name/run.log; then \
	        echo "survivors: $$name was not caught"; exit 1; \
	    fi; \
	    echo "survivors: $$name caught: $$(grep -i -m1 "assert" $(BUILD)/survivors/$$name/run.log)"; \
	done

# Width-32 build: the bench's workload at 32 bits per cycle, where the slice
# latency limit is 60 cycles and the block takes a frame every 8 cycles, and
# the runs that spread each frame's beats over its eight cycles and step
# failing copies with the stall timer
WIDTH32      := $(BUILD)/width32
WIDTH32_RUNS := workload gapped stall_step

width32:
	rm -rf $(WIDTH32) && mkdir -p $(WIDTH32)
	cp -r rtl tb $(WIDTH32)/
	sed -i 's/localparam int DECODE_WIDTH = [0-9]*;/localparam int DECODE_WIDTH = 32;/' $(WIDTH32)/rtl/dlx_pkg.sv
	grep -q "DECODE_WIDTH = 32;" $(WIDTH32)/rtl/dlx_pkg.sv
	cd $(WIDTH32) && verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module dlx_tb --Mdir obj -o bench $(SIM_CELL_MODEL) -f tb/dlx_tb.f > build.log 2>&1 \
	    || { tail -20 build.log; exit 1; }
	@for run in $(WIDTH32_RUNS); do \
	    (cd $(WIDTH32) && timeout 300 ./obj/bench +test=$$run +period_ns=0.6779 > $$run.log 2>&1); \
	    grep -E "^(latency|FIGURE|BENCH)" $(WIDTH32)/$$run.log; \
	done
	@for run in $(WIDTH32_RUNS); do \
	    ! grep -q "BENCH FAIL" $(WIDTH32)/$$run.log && grep -qx "BENCH PASS" $(WIDTH32)/$$run.log \
	        || { echo "width32: run $$run did not pass"; exit 1; }; \
	done

# Proofs that two branches are never taken: the stall refusal of a head with
# three replays and no later number done, and a start of frame that finds no
# free slice at the built width. No test can reach them, so the mutant check
# keeps their mutants. Each proof must also fail where its branch can be
# reached: with a stall timer that runs without a later number, and at W = 32.
PROOF       := $(BUILD)/proof
PROOF_FILES := rtl/dlx_pkg.sv rtl/dlx_dispatch.sv rtl/dlx_reorder.sv rtl/dlx_replay.sv $(wildcard checks/formal/*)
PROOF_RUN   := timeout 1200 sby -f

.PHONY: proof
proof:
	rm -rf $(PROOF) && mkdir -p $(PROOF)/built $(PROOF)/timer $(PROOF)/width32
	cp $(PROOF_FILES) $(PROOF)/built/
	cp $(PROOF_FILES) $(PROOF)/timer/
	cp $(PROOF_FILES) $(PROOF)/width32/
	sed -i 's/stall_running <= lnk_up && !head_done && |(done & ~head_select);/stall_running <= lnk_up \&\& !head_done;/' \
	    $(PROOF)/timer/dlx_replay.sv
	sed -i 's/localparam int DECODE_WIDTH = [0-9]*;/localparam int DECODE_WIDTH = 32;/' $(PROOF)/width32/dlx_pkg.sv
	! cmp -s rtl/dlx_replay.sv $(PROOF)/timer/dlx_replay.sv
	grep -q "DECODE_WIDTH = 32;" $(PROOF)/width32/dlx_pkg.sv
	cd $(PROOF)/built && $(PROOF_RUN) replay_refusal.sby prove > replay_prove.log 2>&1 \
	    || { tail -5 replay_prove.log; exit 1; }
	cd $(PROOF)/built && $(PROOF_RUN) replay_refusal.sby cover > replay_cover.log 2>&1 \
	    || { tail -5 replay_cover.log; exit 1; }
	cd $(PROOF)/built && $(PROOF_RUN) dispatch_free.sby prove > dispatch_prove.log 2>&1 \
	    || { tail -5 dispatch_prove.log; exit 1; }
	cd $(PROOF)/built && $(PROOF_RUN) dispatch_free.sby cover > dispatch_cover.log 2>&1 \
	    || { tail -5 dispatch_cover.log; exit 1; }
	cd $(PROOF)/timer && { $(PROOF_RUN) replay_refusal.sby prove > replay_prove.log 2>&1; test $$? -eq 2; } \
	    || { echo "proof: no refusal without a later number found with the planted timer"; exit 1; }
	grep -q "failed assertion .*replay_refusal.sv:$$(grep -n 'assert (u_replay.later_done' checks/formal/replay_refusal.sv | cut -d: -f1)\." \
	    $(PROOF)/timer/replay_prove.log
	cd $(PROOF)/width32 && { $(PROOF_RUN) dispatch_free.sby prove > dispatch_prove.log 2>&1; test $$? -eq 2; } \
	    || { echo "proof: no start of frame without a free slice found at W = 32"; exit 1; }
	grep "DONE" $(PROOF)/*/*.log

# =============================================================================
# Sign-off
# =============================================================================

# Both levels of both revisions from their sources to GDS and hand-off
# views, the sign-off command on each, and the project's own checks of what
# the command does not measure. The steps run in three lanes side by side,
# each with one top-level sign-off run, because three of them fit in the
# machine's memory and a fourth does not. Every step runs after a failure,
# each lane keeps its own log, and the last line counts the verdicts.
SIGNOFF_CONFIGS := dlx_slice dlx_top dlx_slice_a1 dlx_top_a1 dlx_top_a1_on_a0
SIGNOFF_LANE_1  := signoff-dlx_slice signoff-dlx_top slice-power xcheck survivors proof scan-shift flat-timing \
                   clock-skew vt-share spares spare-report ir-split ir-spread macro-rail-vias floorplan-report idle-power \
                   a0-base-layers
SIGNOFF_LANE_2  := signoff-dlx_slice_a1 signoff-dlx_top_a1 a1-equiv a1-bench a1-bench-faults a1-scan-shift a1-base-layers
SIGNOFF_LANE_3  := a1-on-a0-equiv a1-on-a0-bench a1-on-a0-bench-faults a1-on-a0-scan-shift a1-on-a0-base-layers \
                   signoff-dlx_top_a1_on_a0

# A top's sign-off judges its slices' GDS only after a run of the slice's own
# has judged it, so each top run waits for that step's verdict in any lane.
SIGNOFF_AFTER_signoff-dlx_top          := signoff-dlx_slice
SIGNOFF_AFTER_signoff-dlx_top_a1       := signoff-dlx_slice_a1
SIGNOFF_AFTER_signoff-dlx_top_a1_on_a0 := signoff-dlx_slice
SIGNOFF_LANES   := 1 2 3
SIGNOFF_STEPS   := $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))

# Threads of each sign-off run, so that the three lanes share the cores
SIGNOFF_THREADS ?= 5

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_CONFIGS))

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$*.signoff

# The A1 top on the A0 slice, built and judged as A1 is, in its own folder
A1_ON_A0_STEPS := equiv bench bench-faults scan-shift base-layers handoff

.PHONY: a1-on-a0 $(addprefix a1-on-a0-,$(A1_ON_A0_STEPS))

a1-on-a0:
	$(MAKE) --no-print-directory A1_SLICE=a0 a1 a1-synth a1-designs

$(addprefix a1-on-a0-,$(A1_ON_A0_STEPS)): a1-on-a0-%:
	$(MAKE) --no-print-directory A1_SLICE=a0 a1-$*

rparen := )

# $(1): lane
define signoff_lane
( for step in $(SIGNOFF_LANE_$(1)); do \
      case $$step in \
          $(foreach step,$(SIGNOFF_STEPS),$(if $(SIGNOFF_AFTER_$(step)),$(step)$(rparen) after=$(SIGNOFF_AFTER_$(step)) ;;)) \
          *) after= ;; \
      esac; \
      while test -n "$$after" && ! grep -qE "^signoff step (passed|failed): $$after$$" $(BUILD)/signoff/lane_*.log; do sleep 30; done; \
      echo "=== $$step"; \
      if $(MAKE) --no-print-directory $$step; then echo "signoff step passed: $$step"; \
      else echo "signoff step failed: $$step"; fi; \
  done ) > $(BUILD)/signoff/lane_$(1).log 2>&1 &
endef

signoff:
	$(MAKE) --no-print-directory dlx_slice-gds dlx_slice-views dlx_top-gds a1 a1-synth a1-designs handoff \
	    a1-on-a0 a1-on-a0-handoff
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/lane_*.log
	@$(foreach lane,$(SIGNOFF_LANES),$(call signoff_lane,$(lane))) wait
	@cat $(addprefix $(BUILD)/signoff/lane_,$(addsuffix .log,$(SIGNOFF_LANES)))
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if grep -qx "signoff step passed: $$step" $(BUILD)/signoff/lane_*.log; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "signoff step did not pass: $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =============================================================================
# Continuous integration
# =============================================================================

CI_STEPS := model-test bench xcheck width32 mutants proof reorder-unit reorder-unit-fault a1-bench-faults ci-flow

# Every step runs even after a failure, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci
