# =============================================================================
# equiv.mk: eqcheck of each level's routed netlist against the RTL
# =============================================================================

EQUIV_JOB := tools/equiv.yaml

# The same SS libraries as synthesis, newest release of each group.
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(lastword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# =============================================================================
# Per-level settings
# =============================================================================

dlx_slice_CLOCKS       := core_clk
dlx_slice_CONTROL_RULE := on
dlx_slice_BLACK_BOXES  :=

# The control rule cannot follow the two-flop synchronizers between core_clk
# and reg_clk, so it is off at the top. Glitches and crossings are then left
# to the crossing check of sign-off. The slices are compared at their pins.
dlx_top_CLOCKS         := core_clk reg_clk
dlx_top_CONTROL_RULE   := off
dlx_top_BLACK_BOXES    := dlx_slice

# =============================================================================
# Reference, netlist copy and job
# =============================================================================

# eqcheck refuses paths through the build link and inputs in its own working
# folder, so it runs in the real folder with every input one folder below.
# scan_out is tied low in the RTL and stitched in layout, so it is taken off
# the reference and off a copy of the netlist, where it becomes a wire.

# $(1): level
define level_equiv

$(BUILD)/$(1)/equiv/equivalent: $(BUILD)/$(1)/final.odb $(EQUIV_JOB) tools/equiv.mk $(RTL_FILES)
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS) $$(call $(1)_MACRO_LIBS,SS)) \
	    $$(addprefix --blackbox ,$$($(1)_BLACK_BOXES)) --remove-port scan_out \
	    --findings $$(@D)/findings.txt -o $$(@D)/in/ref.v $(RTL_FILES) > $$(@D)/ref.log 2>&1 \
	    || (tail -20 $$(@D)/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$$$1wire $$$$2scan_out;/m' \
	    $(BUILD)/$(1)/final.v > $$(@D)/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $$(@D)/in/stages
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBERTY@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(realpath $$(EQUIV_LIBS) $$(call $(1)_MACRO_LIBS,SS)),'$$(lib)'))|" \
	    -e "s|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(foreach clock,$$($(1)_CLOCKS),'$$(clock)'))|" \
	    -e 's|@CONTROL_RULE@|$$($(1)_CONTROL_RULE)|' \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    $(EQUIV_JOB) > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && /usr/bin/time -f "wall %e s" $(EQUIV_RUN) --config job.yaml > run.log 2>&1 \
	    || (tail -5 run.log; exit 1)
	grep -h "Verdict" $$(@D)/run.log > $$@
	tail -1 $$(@D)/run.log >> $$@

.PHONY: $(1)-equiv
$(1)-equiv: $(BUILD)/$(1)/equiv/equivalent

endef

empty :=
space := $(empty) $(empty)
comma := ,

$(eval $(call level_equiv,dlx_slice))
$(eval $(call level_equiv,dlx_top))

.PHONY: equiv
equiv: dlx_slice-equiv dlx_top-equiv

# =============================================================================
# Revision A1
# =============================================================================

# Each level's A1 netlist, after its metal-only change, against the patched
# RTL copy of eco/eco.mk in $(BUILD)/a1. The job goes without hints: the A0
# synthesis stages describe the unpatched RTL, and with them the slice's
# check ended with no answer after 8 minutes, against a proof in 8 seconds
# without. The target a1-equiv of eco/layout.mk runs the levels that
# A1_SLICE builds.
A1_EQUIV_RTL := $(addprefix $(A1)/,$(RTL_FILES))

# $(1): level
define a1_level_equiv

$(A1)/$(1)/equiv/equivalent: $(A1)/$(1)/final.odb $(A1)/rtl.patches $(EQUIV_JOB) tools/equiv.mk
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS) $$(call $(1)_MACRO_LIBS,SS)) \
	    $$(addprefix --blackbox ,$$($(1)_BLACK_BOXES)) --remove-port scan_out \
	    --findings $$(@D)/findings.txt -o $$(@D)/in/ref.v $(A1_EQUIV_RTL) > $$(@D)/ref.log 2>&1 \
	    || (tail -20 $$(@D)/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$$$1wire $$$$2scan_out;/m' \
	    $(A1)/$(1)/final.v > $$(@D)/in/net.v
	sed -e 's|@TOP@|$(1)|g' -e '/^hints:/d' \
	    -e "s|@LIBERTY@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(realpath $$(EQUIV_LIBS) $$(call $(1)_MACRO_LIBS,SS)),'$$(lib)'))|" \
	    -e "s|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(foreach clock,$$($(1)_CLOCKS),'$$(clock)'))|" \
	    -e 's|@CONTROL_RULE@|$$($(1)_CONTROL_RULE)|' \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    $(EQUIV_JOB) > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && /usr/bin/time -f "wall %e s" $(EQUIV_RUN) --config job.yaml > run.log 2>&1 \
	    || (tail -5 run.log; exit 1)
	grep -h "Verdict" $$(@D)/run.log > $$@
	tail -1 $$(@D)/run.log >> $$@

.PHONY: $(1)-a1-equiv
$(1)-a1-equiv: $(A1)/$(1)/equiv/equivalent

endef

$(eval $(call a1_level_equiv,dlx_slice))
$(eval $(call a1_level_equiv,dlx_top))
