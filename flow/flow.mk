# =============================================================================
# flow.mk: stages of both levels from synthesis to GDS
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
dlx_slice_PICTURE_WIRES = M6

dlx_top_MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/dlx_slice.lef
dlx_top_MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/dlx_slice_$(1).lib
dlx_top_SDC_FILES    = constraints/dlx_top.func.sdc constraints/dlx_top.common.sdc
dlx_top_PICTURE_WIRES   = M7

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
	$$(call content_stamp,$(BUILD)/$(1)/floorplan.odb $$($(1)_SDC_FILES) flow/libraries.tcl flow/geometry.tcl flow/place.tcl)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.md5
	$$(call run_layout,$(1),place,flow/place.tcl)

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/place.odb flow/picture.py
	$(PYTHON) flow/picture.py $(BUILD)/$(1)/place.def $$@ $$(addprefix --lef ,$(KIT_LEFS) $$($(1)_MACRO_LEFS))

# The routed level with its wires on the layer that crosses the level
$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/final.odb flow/picture.py
	$(PYTHON) flow/picture.py $(BUILD)/$(1)/final.def $$@ --wires $$($(1)_PICTURE_WIRES) \
	    $$(addprefix --lef ,$(KIT_LEFS) $$($(1)_MACRO_LEFS))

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
$(1)-picture:   $(BUILD)/$(1)/$(1).png $(BUILD)/$(1)/$(1)_routed.png
$(1)-check:     $(BUILD)/$(1)/place.check
$(1)-early:     $(BUILD)/signoff/$(1).early/report.json

endef

# $(1): level, $(2): stage, $(3): script, $(4): corners (default SS),
# $(5): run command (default PNR_RUN)
define run_layout
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER="$(or $(4),SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$(call $(1)_MACRO_LIBS,SS)" \
	$(foreach corner,$(VIEW_CORNERS),MACRO_LIBS_$(corner)="$(call $(1)_MACRO_LIBS,$(corner))") \
	$(or $(5),$(PNR_RUN)) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
endef

$(eval $(call level_stages,dlx_slice))
$(eval $(call level_stages,dlx_top))

# =============================================================================
# Scan, clock tree, routing and GDS of one level
# =============================================================================

# Repair after the tree and routing works at both corners at once.
REPAIR_CORNERS := SS FF
KIT_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

dlx_slice_MACRO_GDS  :=
dlx_top_MACRO_GDS     = $(BUILD)/dlx_slice/final.gds

# $(1): level
define backend_stages

$(BUILD)/$(1)/scan.md5: content_stamps $(BUILD)/$(1)/place.odb
	$$(call content_stamp,$(BUILD)/$(1)/place.odb $$($(1)_SDC_FILES) flow/libraries.tcl flow/geometry.tcl flow/scan.tcl)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.md5
	$$(call run_layout,$(1),scan,flow/scan.tcl)

$(BUILD)/$(1)/cts.md5: content_stamps $(BUILD)/$(1)/scan.odb
	$$(call content_stamp,$(BUILD)/$(1)/scan.odb $$($(1)_SDC_FILES) $$(foreach corner,$(REPAIR_CORNERS),$$(call $(1)_MACRO_LIBS,$$(corner))) \
	    flow/libraries.tcl flow/cts.tcl flow/report.tcl tools/tools.mk)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.md5
	$$(call run_layout,$(1),cts,flow/cts.tcl,$(REPAIR_CORNERS))

$(BUILD)/$(1)/route.md5: content_stamps $(BUILD)/$(1)/cts.odb
	$$(call content_stamp,$(BUILD)/$(1)/cts.odb $$($(1)_SDC_FILES) flow/libraries.tcl flow/route.tcl flow/report.tcl)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.md5
	$$(call run_layout,$(1),route,flow/route.tcl,$(REPAIR_CORNERS))

# The last misses are repaired on the routed database by a scripted ECO.
$(BUILD)/$(1)/eco.md5: content_stamps $(BUILD)/$(1)/route.odb
	$$(call content_stamp,$(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef $$($(1)_SDC_FILES) \
	    flow/libraries.tcl flow/eco.tcl flow/report.tcl $(ECO_REPAIR))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/eco.md5
	$$(call run_layout,$(1),eco,flow/eco.tcl,$(REPAIR_CORNERS),$(ECO_RUN))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $$($(1)_MACRO_GDS)
	$(PYTHON) flow/gds.py $(BUILD)/$(1)/final.def $$@ --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$(KIT_LEFS) $$($(1)_MACRO_LEFS)) $$(addprefix --gds ,$(KIT_GDS) $$($(1)_MACRO_GDS)) \
	    --allow-empty 'fake.*' > $(BUILD)/$(1)/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/gds.log; exit 1)

# The views come from the routed level and its extracted parasitics, one
# session per corner, because a session with several corners loaded writes
# the slow clock-to-output into every view.
$(BUILD)/$(1)/views.md5: content_stamps $(BUILD)/$(1)/final.odb
	$$(call content_stamp,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $$($(1)_SDC_FILES) \
	    flow/libraries.tcl flow/views.tcl)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.md5
	@mkdir -p $$(@D)
	$$(foreach corner,$(VIEW_CORNERS),\
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$$(corner) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/$(1).func.sdc VIEWS_DIR=$$(@D) \
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_MACRO_LIBS,$$(corner))" \
	$(PNR_RUN) flow/views.tcl > $$(@D)/views_$$(corner).log 2>&1 || (tail -20 $$(@D)/views_$$(corner).log; exit 1);)

$$(addprefix $(BUILD)/$(1)/views/$(1)_,$$(addsuffix .lib,$(VIEW_CORNERS))): $(BUILD)/$(1)/views/$(1).lef

.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-gds $(1)-views
$(1)-scan:  $(BUILD)/$(1)/scan.odb
$(1)-cts:   $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/final.odb
$(1)-gds:   $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/views/$(1).lef

endef

$(eval $(call backend_stages,dlx_slice))
$(eval $(call backend_stages,dlx_top))

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF := $(BUILD)/handoff

# The kit has one set of extraction rules, so every corner's SPEF is the same
# extraction under the corner's name.
# $(1): level
define level_handoff

# Constraints of each mode as written from the routed database, with the
# clocks propagated
$(BUILD)/$(1)/final.%.sdc: $(BUILD)/$(1)/final.odb constraints/$(1).%.sdc flow/mode_sdc.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/$(1).$$*.sdc MODE=$$* \
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_MACRO_LIBS,SS)" \
	$(PNR_RUN) flow/mode_sdc.tcl > $(BUILD)/$(1)/sdc_$$*.log 2>&1 || (tail -20 $(BUILD)/$(1)/sdc_$$*.log; exit 1)

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/final.func.sdc $(BUILD)/$(1)/final.shift.sdc
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1).lef $$(@D)/$(1).lef
	$$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/views/$(1)_$$(corner).lib $$(@D)/$(1)_$$(corner).lib;)
	$$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/final.spef $$(@D)/$(1)_$$(corner).spef;)
	cp $(BUILD)/$(1)/final.v   $$(@D)/$(1).v
	cp $(BUILD)/$(1)/final.func.sdc  $$(@D)/$(1).func.sdc
	cp $(BUILD)/$(1)/final.shift.sdc $$(@D)/$(1).shift.sdc
	cp $(BUILD)/$(1)/final.gds $$@

.PHONY: $(1)-handoff
$(1)-handoff: $(HANDOFF)/$(1)/$(1).gds

endef

$(eval $(call level_handoff,dlx_slice))
$(eval $(call level_handoff,dlx_top))

.PHONY: handoff
handoff: dlx_slice-handoff dlx_top-handoff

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

# Routed slack and router violations, held to signoff/pending. The check is
# also run once on a copy of the slice's report with its setup slack made
# negative, and must fail there.
.PHONY: dlx_slice-route-check dlx_top-route-check
dlx_slice-route-check dlx_top-route-check: %-route-check: $(BUILD)/%/final.odb
	python3 checks/check_route.py $* $(BUILD)/$*

$(BUILD)/dlx_slice/route.bad.check: $(BUILD)/dlx_slice/final.odb
	rm -rf $(BUILD)/dlx_slice/route.bad && mkdir -p $(BUILD)/dlx_slice/route.bad
	sed 's/^worst slack max .*/worst slack max -5.00/' $(BUILD)/dlx_slice/final.rpt > $(BUILD)/dlx_slice/route.bad/final.rpt
	cp $(BUILD)/dlx_slice/route.drc.rpt $(BUILD)/dlx_slice/route.bad/
	! python3 checks/check_route.py dlx_slice $(BUILD)/dlx_slice/route.bad > $@.new
	grep -q "^FAIL  route_dlx_slice_setup" $@.new
	mv $@.new $@

# Legal macros, connected supplies and whole routing on each routed level
.PHONY: dlx_slice-layout dlx_top-layout
dlx_slice-layout dlx_top-layout: %-layout: $(BUILD)/%/final.odb
	signoff run signoff/$*.toml -D build=$(BUILD) --only placement,macros,grid,routing \
	    --out $(BUILD)/signoff/$*.layout > $(BUILD)/$*/layout.log 2>&1 || (tail -20 $(BUILD)/$*/layout.log; exit 1)
	tail -n 3 $(BUILD)/$*/layout.log

.NOTPARALLEL: ci-flow
.PHONY: ci-flow
ci-flow: dlx_slice-place dlx_top-place \
         dlx_slice-check dlx_top-check $(BUILD)/dlx_slice/place.bad.check \
         macro-rail-vias macro-rail-vias-bad \
         dlx_slice-route dlx_top-route \
         dlx_slice-route-check dlx_top-route-check $(BUILD)/dlx_slice/route.bad.check \
         dlx_slice-layout dlx_top-layout \
         dlx_slice-early dlx_top-early \
         equiv
