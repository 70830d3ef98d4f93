# =============================================================================
# eco.mk: revision A1 sources patched from the frozen RTL
# =============================================================================

# A1 and A1_SLICE come from eco/revision.mk

A1_TOP_PATCH   := eco/a1_top_poison_status.patch
A1_SLICE_PATCH := eco/a1_slice_root_count.patch
A1_PATCHES     := $(A1_TOP_PATCH) $(if $(filter a1,$(A1_SLICE)),$(A1_SLICE_PATCH))

A1_RTL       := $(A1)/rtl
A1_RTL_FILES := $(addprefix $(A1)/,$(RTL_FILES))
A1_MODELS    := $(addprefix $(A1)/,$(wildcard rtl/models/*.sv))

# =============================================================================
# Patched copy
# =============================================================================

# The copy is made again when the frozen RTL, a patch or the choice of
# patches changes. A hunk that does not apply stops the build.
$(A1)/rtl.md5: content_stamps
	$(call content_stamp,$(RTL_FILES) $(wildcard rtl/models/*.sv) $(A1_PATCHES))

$(A1)/rtl.patches: $(A1)/rtl.md5
	rm -rf $@ $(A1_RTL)
	cp -r rtl $(A1_RTL)
	$(foreach patch,$(A1_PATCHES),patch -d $(A1) -p1 -s -N --no-backup-if-mismatch -r - < $(patch) && ) true
	printf '%s\n' $(A1_PATCHES) > $@

.PHONY: a1-rtl
a1-rtl: $(A1)/rtl.patches
	cat $<

# =============================================================================
# Lint
# =============================================================================

# Both levels, with every warning fatal, since the frozen RTL lints clean.
# The clock-gate wrapper needs the kit's model of its cell, whose timing
# blocks the linter does not read.
A1_LINT := verilator --lint-only -Wno-SPECIFYIGN

# $(1): level
define a1_lint

.PHONY: $(1)-a1-lint
$(1)-a1-lint: $(A1)/rtl.patches
	$(A1_LINT) --top-module $(1) $(SIM_CELL_MODEL) $(A1_RTL_FILES) $(A1_MODELS)

endef

$(eval $(call a1_lint,dlx_slice))
$(eval $(call a1_lint,dlx_top))

.PHONY: a1-lint
a1-lint: dlx_slice-a1-lint dlx_top-a1-lint

# =============================================================================
# Synthesis
# =============================================================================

# The A1 layout is the routed A0 database changed in metal, so this netlist
# serves only the equivalence hints and the cell count of the changes. The
# top reads the slice's A0 views, whose pins A1 keeps.
# $(1): level
define a1_synthesis

$(A1)/$(1)/synth.md5: content_stamps $(A1)/rtl.patches $$($(1)_MACRO_LEFS) $$(call $(1)_MACRO_LIBS,SS)
	$$(call content_stamp,$(A1_RTL_FILES) $$($(1)_SDC_FILES) $$($(1)_MACRO_LEFS) $$(call $(1)_MACRO_LIBS,SS) tools/synth.tcl)

$(A1)/$(1)/synth/$(1).v: $(A1)/$(1)/synth.md5
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_MACRO_LIBS,SS)" \
	$$(SYNTH_RUN) $(1) constraints/$(1).func.sdc $$(@D) $(A1_RTL_FILES) > $$(@D)/synth.log 2>&1 \
	    || (tail -20 $$(@D)/synth.log; exit 1)

.PHONY: $(1)-a1-synth
$(1)-a1-synth: $(A1)/$(1)/synth/$(1).v

endef

$(eval $(call a1_synthesis,dlx_slice))
$(eval $(call a1_synthesis,dlx_top))

.PHONY: a1-synth
a1-synth: $(if $(filter a1,$(A1_SLICE)),dlx_slice-a1-synth) dlx_top-a1-synth

# =============================================================================
# Bench
# =============================================================================

# Each change has its own bench patch, applied to a copy of the frozen bench
# with the same choice as the RTL patches.
A1_TOP_TB_PATCH   := eco/a1_top_poison_status.tb.patch
A1_SLICE_TB_PATCH := eco/a1_slice_root_count.tb.patch
A1_TB_PATCHES     := $(A1_TOP_TB_PATCH) $(if $(filter a1,$(A1_SLICE)),$(A1_SLICE_TB_PATCH))

A1_TB       := $(A1)/tb
A1_BENCH    := $(A1)/bench
A1_BENCH_TOP = designs/dlx_top.json

$(A1)/tb.md5: content_stamps
	$(call content_stamp,$(wildcard tb/*) $(A1_TB_PATCHES))

$(A1)/tb.patches: $(A1)/tb.md5 $(A1)/rtl.patches
	rm -rf $@ $(A1_TB)
	cp -r tb $(A1_TB)
	$(foreach patch,$(A1_TB_PATCHES),patch -d $(A1) -p1 -s -N --no-backup-if-mismatch -r - < $(patch) && ) true
	printf '%s\n' $(A1_TB_PATCHES) > $@

# Built as sign-off builds the bench, from the root of the patched copy
$(A1_BENCH)/obj/bench: $(A1)/rtl.patches $(A1)/tb.patches
	rm -rf $(A1_BENCH) && mkdir -p $(A1_BENCH)
	cd $(A1) && verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module dlx_tb --Mdir bench/obj -o bench $(SIM_CELL_MODEL) -f tb/dlx_tb.f > bench/build.log 2>&1 \
	    || { tail -20 $(A1_BENCH)/build.log; exit 1; }

# Every run of the top's design description, with the first clock's period
# last. The simulator exits 0 on a bench failure, so a run passes only on
# exit 0 with BENCH PASS and no BENCH FAIL or error in its log. A run that
# times out fails.
.PHONY: a1-bench
a1-bench: $(A1_BENCH)/obj/bench
	@rm -f $(A1_BENCH)/*.log
	@$(PYTHON3) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["clocks"][0]["period_ns"]); print("\n".join(d["bench"]["plusargs"]))' \
	    $(A1_BENCH_TOP) > $(A1_BENCH)/runs.txt
	@period=$$(head -1 $(A1_BENCH)/runs.txt); passed=0; failed=0; total_ms=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(A1_BENCH)/$$name.log; \
	    start=$$(date +%s%N); \
	    (cd $(A1) && timeout 300 ./bench/obj/bench $$plusargs +period_ns=$$period) > $$log 2>&1; \
	    status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total_ms=$$((total_ms + ms)); \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	        && ! grep -q "%Error" $$log; then \
	        passed=$$((passed + 1)); echo "a1-bench $$name: PASS ($$ms ms)"; \
	    else \
	        failed=$$((failed + 1)); echo "a1-bench $$name: FAIL ($$ms ms, exit $$status)"; \
	        grep -m 5 -E "BENCH FAIL|%Error" $$log | sed 's/^/    /'; \
	    fi; \
	done < <(tail -n +2 $(A1_BENCH)/runs.txt); \
	echo "a1-bench: A1_SLICE=$(A1_SLICE), $$passed passed, $$failed failed, $$((total_ms / 1000)).$$(printf '%03d' $$((total_ms % 1000))) s of runs"; \
	test $$failed -eq 0 && test $$passed -gt 0

# =============================================================================
# Planted faults of the flag
# =============================================================================

# Each planted fault, the bench run that must catch it and the text of the
# failure it must print. A fault is applied to a copy of the patched sources
# and run in the four-state simulator, as the survivors are, after each named
# run has passed on a copy without a fault.
define A1_FAULTS
a1_poison_set_port_gated    errors      after a poisoned release with the register port idle, expected POISONED at 1
a1_poison_set_line_taken    errors      read while the first beat of a poisoned line was offered, expected POISONED at 1
a1_poison_reset_port_gated  core_reset  in the first access after a core reset at a poisoned release, expected 00ff0000
a1_poison_reset_port_gated  core_reset  STATUS in the first access after core reset: register 0010 reads 00ff0002
a1_poison_write_toggles     core_reset  after a clearing write that waited through a core reset (requested before it)
a1_poison_reg_reset_clears  reg_reset   after a register reset cut a clearing write, expected POISONED at 1
a1_poison_reg_reset_clears  reg_reset   in the first access after register reset, expected POISONED at 1
a1_poison_clear_lost        reg_reset   after a register reset cut an acknowledged clearing write, expected POISONED at 0
endef

A1_FAULT_RUNS = $(A1)/faults

# The simulator exits 0 on a bench failure, so each verdict is read from the
# log. Its input is closed, since the loop reads the table on its own input.
.PHONY: a1-bench-faults
a1-bench-faults: export A1_FAULT_TABLE = $(A1_FAULTS)
a1-bench-faults: $(A1)/rtl.patches $(A1)/tb.patches
	@rm -rf $(A1_FAULT_RUNS) && mkdir -p $(A1_FAULT_RUNS)/clean
	@printf '%s\n' "$$A1_FAULT_TABLE" > $(A1_FAULT_RUNS)/faults.txt
	@cp -r $(A1_RTL) $(A1_TB) $(A1_FAULT_RUNS)/clean/
	@for run in $$(awk 'NF { print $$2 }' $(A1_FAULT_RUNS)/faults.txt | sort -u); do \
	    log=$(A1_FAULT_RUNS)/clean/$$run.log; \
	    (cd $(A1_FAULT_RUNS)/clean && timeout 300 $(SIM_XCHECK) tb/dlx_tb.f +test=$$run < /dev/null > $$run.log 2>&1; echo "exit $$?" >> $$run.log); \
	    if grep -qx "exit 0" $$log && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "a1-bench-faults: $$run passes without a fault"; \
	    else \
	        echo "a1-bench-faults: $$run fails without a fault"; grep -m 5 -E "BENCH FAIL|error:" $$log; exit 1; \
	    fi; \
	done
	@caught=0; \
	while read -r fault run message; do \
	    test -n "$$fault" || continue; \
	    copy=$(A1_FAULT_RUNS)/$$fault; \
	    if [ ! -d $$copy ]; then \
	        mkdir -p $$copy && cp -r $(A1_RTL) $(A1_TB) $$copy/; \
	        patch -d $$copy -p1 -s -N --no-backup-if-mismatch -r - < tests/faults/$$fault.patch \
	            || { echo "a1-bench-faults: tests/faults/$$fault.patch does not apply"; exit 1; }; \
	    fi; \
	    if [ ! -f $$copy/$$run.log ]; then \
	        (cd $$copy && timeout 300 $(SIM_XCHECK) tb/dlx_tb.f +test=$$run < /dev/null > $$run.log 2>&1; echo "exit $$?" >> $$run.log); \
	    fi; \
	    line=$$(grep "^BENCH FAIL" $$copy/$$run.log | grep -F -m 1 -- "$$message"); \
	    if [ -z "$$line" ]; then \
	        echo "a1-bench-faults: $$fault not caught by the $$run run"; grep -m 5 -E "BENCH FAIL|error:" $$copy/$$run.log; exit 1; \
	    fi; \
	    caught=$$((caught + 1)); echo "a1-bench-faults: $$fault caught by $$run: $$line"; \
	done < $(A1_FAULT_RUNS)/faults.txt; \
	echo "a1-bench-faults: A1_SLICE=$(A1_SLICE), $$caught of $$(grep -c . $(A1_FAULT_RUNS)/faults.txt) failures seen"; \
	test $$caught -gt 0
