# =============================================================================
# flow.mk: synthesis, floorplan and placement of both levels
# =============================================================================

include tools/tools.mk

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD        ?= build

RTL_PACKAGES := rtl/dlx_pkg.sv rtl/dlx_gf_pkg.sv rtl/dlx_gf_ops_pkg.sv
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))

SLICE_VIEWS  := $(BUILD)/dlx_slice/views
VIEW_CORNERS := SS FF TT

PYTHON            ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS          := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOORPLAN_TARGETS := checks/floorplan_targets.toml

# =============================================================================
# Per-level inputs
# =============================================================================

dlx_slice_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
dlx_slice_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
dlx_slice_SDC_FILES  = constraints/dlx_slice.func.sdc constraints/dlx_slice.common.sdc

dlx_top_MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/dlx_slice.lef
dlx_top_MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/dlx_slice_$(1).lib
dlx_top_SDC_FILES    = constraints/dlx_top.func.sdc constraints/dlx_top.common.sdc

# =============================================================================
# Content stamps
# =============================================================================

# A stage reruns when the checksum of its inputs changes, not their dates, so
# a rebuilt but identical netlist or database stops the chain there.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: content_stamps
content_stamps:

# =============================================================================
# Stages of one level
# =============================================================================

# $(1): level
define level_stages

$(BUILD)/$(1)/synth.md5: content_stamps $$($(1)_MACRO_LEFS) $$(call $(1)_MACRO_LIBS,SS)
	$$(call content_stamp,$(RTL_FILES) $$($(1)_SDC_FILES) $$($(1)_MACRO_LEFS) $$(call $(1)_MACRO_LIBS,SS) tools/synth.tcl)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.md5
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_MACRO_LIBS,SS)" \
	$$(SYNTH_RUN) $(1) constraints/$(1).func.sdc $$(@D) $(RTL_FILES) > $$(@D)/synth.log 2>&1 \
	    || (tail -20 $$(@D)/synth.log; exit 1)

$(BUILD)/$(1)/floorplan.md5: content_stamps $(BUILD)/$(1)/synth/$(1).v
	$$(call content_stamp,$(BUILD)/$(1)/synth/$(1).v $$($(1)_SDC_FILES) $$($(1)_MACRO_LEFS) \
	    flow/libraries.tcl flow/outline.tcl flow/$(1).floorplan.tcl flow/pdn.tcl)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.md5
	$$(call run_layout,$(1),floorplan,flow/$(1).floorplan.tcl)

$(BUILD)/$(1)/place.md5: content_stamps $(BUILD)/$(1)/floorplan.odb
	$$(call content_stamp,$(BUILD)/$(1)/floorplan.odb $$($(1)_SDC_FILES) flow/libraries.tcl flow/place.tcl)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.md5
	$$(call run_layout,$(1),place,flow/place.tcl)

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/place.odb flow/picture.py
	$(PYTHON) flow/picture.py $(BUILD)/$(1)/place.def $$@ $$(addprefix --lef ,$(KIT_LEFS) $$($(1)_MACRO_LEFS))

$(BUILD)/$(1)/place.check: $(BUILD)/$(1)/place.odb $(FLOORPLAN_TARGETS) checks/check_floorplan.py
	python3 checks/check_floorplan.py $(FLOORPLAN_TARGETS) $(1) $(BUILD)/$(1)/place.def --stage place \
	    $$(addprefix --lef ,$$(filter %dlx_slice.lef,$$($(1)_MACRO_LEFS))) > $$@.new || (cat $$@.new; exit 1)
	mv $$@.new $$@

$(BUILD)/signoff/$(1).early/report.json: $(BUILD)/$(1)/place.odb signoff/$(1).toml $$($(1)_SDC_FILES)
	signoff run signoff/$(1).toml -D build=$(BUILD) --early $(BUILD)/$(1)/place.def --out $$(@D) \
	    > $(BUILD)/$(1)/early.log 2>&1 || (tail -20 $(BUILD)/$(1)/early.log; exit 1)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture $(1)-check $(1)-early
$(1)-synth:     $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place:     $(BUILD)/$(1)/place.odb
$(1)-picture:   $(BUILD)/$(1)/$(1).png
$(1)-check:     $(BUILD)/$(1)/place.check
$(1)-early:     $(BUILD)/signoff/$(1).early/report.json

endef

# $(1): level, $(2): stage, $(3): script
define run_layout
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$(call $(1)_MACRO_LIBS,SS)" \
	$(PNR_RUN) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
endef

$(eval $(call level_stages,dlx_slice))
$(eval $(call level_stages,dlx_top))

# =============================================================================
# Slice views for the top
# =============================================================================

$(BUILD)/dlx_slice/views.md5: content_stamps $(BUILD)/dlx_slice/place.odb
	$(call content_stamp,$(BUILD)/dlx_slice/place.odb $(dlx_slice_SDC_FILES) flow/libraries.tcl flow/views.tcl)

# One session per corner, because a session with several corners loaded
# writes the slow clock-to-output into every view.
$(SLICE_VIEWS)/dlx_slice.lef: $(BUILD)/dlx_slice/views.md5
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),\
	LEVEL=dlx_slice BUILD_DIR=$(BUILD)/dlx_slice CORNER=$(corner) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/dlx_slice.func.sdc VIEWS_DIR=$(@D) \
	MACRO_LEFS="$(dlx_slice_MACRO_LEFS)" MACRO_LIBS="$(dlx_slice_MACRO_LIBS)" \
	$(PNR_RUN) flow/views.tcl > $(@D)/views_$(corner).log 2>&1 || (tail -20 $(@D)/views_$(corner).log; exit 1);)

$(addprefix $(SLICE_VIEWS)/dlx_slice_,$(addsuffix .lib,$(VIEW_CORNERS))): $(SLICE_VIEWS)/dlx_slice.lef

.PHONY: dlx_slice-views
dlx_slice-views: $(SLICE_VIEWS)/dlx_slice.lef

# =============================================================================
# Equivalence, pictures and CI
# =============================================================================

include tools/equiv.mk

.PHONY: pictures
pictures: dlx_slice-picture dlx_top-picture

# The floorplan check must also be seen to fail: a copy of the slice DEF has
# in_valid moved onto the east edge, and the check has to report that pin.
$(BUILD)/dlx_slice/place.bad.check: $(BUILD)/dlx_slice/place.check
	perl -0pe '($$width) = /^DIEAREA \( 0 0 \) \( (\d+)/m; s/(- in_valid \+ NET in_valid.*?\+ PLACED \( )\d+/$${1}$$width/s' \
	    $(BUILD)/dlx_slice/place.def > $(BUILD)/dlx_slice/place.bad.def
	! python3 checks/check_floorplan.py $(FLOORPLAN_TARGETS) dlx_slice $(BUILD)/dlx_slice/place.bad.def --stage place > $@.new
	grep -q "^FAIL  dlx_slice  pins west .*in_valid" $@.new
	mv $@.new $@

.NOTPARALLEL: ci-flow
.PHONY: ci-flow
ci-flow: dlx_slice-place dlx_top-place \
         dlx_slice-check dlx_top-check $(BUILD)/dlx_slice/place.bad.check \
         dlx_slice-early dlx_top-early \
         equiv
