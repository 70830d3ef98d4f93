# =============================================================================
# layout.mk: revision A1 metal-only change of both levels
# =============================================================================

# A1, A1_SLICE and the patched RTL come from eco.mk. With A1_SLICE = a0 the
# top's change is built on the A0 slice, in a folder of its own.
A1_SLICE_DIR := $(if $(filter a0,$(A1_SLICE)),$(BUILD)/dlx_slice,$(A1)/dlx_slice)
A1_LEVELS    := $(if $(filter a0,$(A1_SLICE)),dlx_top,dlx_slice dlx_top)

# =============================================================================
# Per-level inputs
# =============================================================================

dlx_slice_A1_MACRO_LEFS  = $(dlx_slice_MACRO_LEFS)
dlx_slice_A1_MACRO_LIBS  = $(call dlx_slice_MACRO_LIBS,$(1))
dlx_slice_A1_MACRO_GDS  :=

dlx_top_A1_MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(A1_SLICE_DIR)/views/dlx_slice.lef
dlx_top_A1_MACRO_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(A1_SLICE_DIR)/views/dlx_slice_$(1).lib
dlx_top_A1_MACRO_GDS     = $(A1_SLICE_DIR)/final.gds

A1_SCRIPTS := flow/libraries.tcl flow/geometry.tcl flow/report.tcl eco/a1_start.tcl eco/a1_finish.tcl

# =============================================================================
# Stages of one level
# =============================================================================

# The top's routed A0 database holds the slice's A0 abstract. A metal-only
# slice keeps its pins and outline, so the A1 abstract must equal it, or the
# top's wires would stop short of moved pins.
dlx_slice_A1_CHECK := true
dlx_top_A1_CHECK    = cmp $(BUILD)/dlx_slice/views/dlx_slice.lef $(A1_SLICE_DIR)/views/dlx_slice.lef \
    || { echo "the A1 slice abstract differs from the one the A0 top was routed with"; exit 1; }

# $(1): level
define a1_stages

$(A1)/$(1)/eco.md5: content_stamps $(BUILD)/$(1)/final.odb $$($(1)_A1_MACRO_LEFS)
	$$(call content_stamp,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/scan.chains.rpt $$($(1)_SDC_FILES) $$($(1)_A1_MACRO_LEFS) \
	    $$(foreach corner,$(REPAIR_CORNERS),$$(call $(1)_A1_MACRO_LIBS,$$(corner))) $(A1_SCRIPTS) eco/a1_$(1).tcl)

$(A1)/$(1)/final.odb: $(A1)/$(1)/eco.md5
	$$($(1)_A1_CHECK)
	LEVEL=$(1) START_DIR=$(BUILD)/$(1) BUILD_DIR=$(A1)/$(1) CORNER="$(REPAIR_CORNERS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/$(1).func.sdc MACRO_LEFS="$$($(1)_A1_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_A1_MACRO_LIBS,SS)" \
	$$(foreach corner,$(VIEW_CORNERS),MACRO_LIBS_$$(corner)="$$(call $(1)_A1_MACRO_LIBS,$$(corner))") \
	$(ECO_RUN) eco/a1_$(1).tcl > $(A1)/$(1)/eco.log 2>&1 || (tail -20 $(A1)/$(1)/eco.log; exit 1)

# The ECO stage traces every chain of the level and writes its report.
$(A1)/$(1)/scan.chains.rpt: $(A1)/$(1)/final.odb

$(A1)/$(1)/final.gds: $(A1)/$(1)/final.odb flow/gds.py $$($(1)_A1_MACRO_GDS)
	$(PYTHON) flow/gds.py $(A1)/$(1)/final.def $$@ --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$(KIT_LEFS) $$($(1)_A1_MACRO_LEFS)) $$(addprefix --gds ,$(KIT_GDS) $$($(1)_A1_MACRO_GDS)) \
	    --allow-empty 'fake.*' > $(A1)/$(1)/gds.log 2>&1 || (tail -20 $(A1)/$(1)/gds.log; exit 1)

# One session per corner, as for A0
$(A1)/$(1)/views.md5: content_stamps $(A1)/$(1)/final.odb
	$$(call content_stamp,$(A1)/$(1)/final.odb $(A1)/$(1)/final.spef $$($(1)_SDC_FILES) \
	    $$(foreach corner,$(VIEW_CORNERS),$$(call $(1)_A1_MACRO_LIBS,$$(corner))) flow/libraries.tcl flow/views.tcl)

$(A1)/$(1)/views/$(1).lef: $(A1)/$(1)/views.md5
	@mkdir -p $$(@D)
	$$(foreach corner,$(VIEW_CORNERS),\
	LEVEL=$(1) BUILD_DIR=$(A1)/$(1) CORNER=$$(corner) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/$(1).func.sdc VIEWS_DIR=$$(@D) \
	MACRO_LEFS="$$($(1)_A1_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_A1_MACRO_LIBS,$$(corner))" \
	$(PNR_RUN) flow/views.tcl > $$(@D)/views_$$(corner).log 2>&1 || (tail -20 $$(@D)/views_$$(corner).log; exit 1);)

$$(addprefix $(A1)/$(1)/views/$(1)_,$$(addsuffix .lib,$(VIEW_CORNERS))): $(A1)/$(1)/views/$(1).lef

# Constraints of each mode as written from the A1 database. The ECO session's
# own final.sdc is written with scan_en free, as in A0.
$(A1)/$(1)/final.%.sdc: $(A1)/$(1)/final.odb constraints/$(1).%.sdc flow/mode_sdc.tcl
	LEVEL=$(1) BUILD_DIR=$(A1)/$(1) CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=constraints/$(1).$$*.sdc MODE=$$* \
	MACRO_LEFS="$$($(1)_A1_MACRO_LEFS)" MACRO_LIBS="$$(call $(1)_A1_MACRO_LIBS,SS)" \
	$(PNR_RUN) flow/mode_sdc.tcl > $(A1)/$(1)/sdc_$$*.log 2>&1 || (tail -20 $(A1)/$(1)/sdc_$$*.log; exit 1)

.PHONY: $(1)-a1 $(1)-a1-route $(1)-a1-route-check
$(1)-a1-route: $(A1)/$(1)/final.odb
$(1)-a1:       $(A1)/$(1)/final.gds $(A1)/$(1)/views/$(1).lef

$(1)-a1-route-check: $(A1)/$(1)/final.odb
	python3 checks/check_route.py $(1) $(A1)/$(1)

endef

$(eval $(call a1_stages,dlx_slice))
$(eval $(call a1_stages,dlx_top))

# =============================================================================
# Base layers of the released A0 layout
# =============================================================================

# A1 starts from the routed A0 database that was released, so the digests of
# its layers below M1 are kept in runs/. A level's rows are written once, from
# the released GDS, and a rebuilt A0 layout or an A1 layout must match them.
BASE_LAYERS     := runs/a0_base_layers.txt
BASE_LAYERS_BAD  = $(BUILD)/base_layers_bad
LAYER_DIGEST     = $(PYTHON) checks/layer_digest.py

# $(1): level
define base_layers

.PHONY: $(1)-a0-base-layers-record $(1)-a0-base-layers $(1)-a1-base-layers
$(1)-a0-base-layers-record:
	$(LAYER_DIGEST) record $(BUILD)/$(1)/final.gds --level $(1) --record $(BASE_LAYERS)

$(1)-a0-base-layers:
	$(LAYER_DIGEST) compare $(BUILD)/$(1)/final.gds --level $(1) --record $(BASE_LAYERS)

$(1)-a1-base-layers:
	$(LAYER_DIGEST) compare $(A1)/$(1)/final.gds --level $(1) --record $(BASE_LAYERS)

endef

$(eval $(call base_layers,dlx_slice))
$(eval $(call base_layers,dlx_top))

.PHONY: a0-base-layers a1-base-layers base-layers-bad
a0-base-layers: dlx_slice-a0-base-layers dlx_top-a0-base-layers
a1-base-layers: $(addsuffix -a1-base-layers,$(A1_LEVELS))

# One gate shape of one cell instance moved by one database unit in a copy
# of the slice's GDS. The comparison must fail on that layer alone.
base-layers-bad:
	rm -rf $(BASE_LAYERS_BAD) && mkdir -p $(BASE_LAYERS_BAD)
	$(LAYER_DIGEST) move $(BUILD)/dlx_slice/final.gds $(BASE_LAYERS_BAD)/dlx_slice.gds --layer 7/0
	! $(LAYER_DIGEST) compare $(BASE_LAYERS_BAD)/dlx_slice.gds --level dlx_slice --record $(BASE_LAYERS) \
	    > $(BASE_LAYERS_BAD)/compare.log 2>&1
	@grep -q "^BASE LAYERS DIFFER dlx_slice: 1 of " $(BASE_LAYERS_BAD)/compare.log \
	    && grep -q "^differs  7/0 " $(BASE_LAYERS_BAD)/compare.log \
	    || { echo "base layers: the moved gate shape was not caught"; cat $(BASE_LAYERS_BAD)/compare.log; exit 1; }
	@echo "base layers: moved gate shape caught"

# =============================================================================
# Sign-off inputs
# =============================================================================

# Design descriptions for sign-off, with the patched RTL and bench copies in
# place of the frozen ones
$(A1)/designs/%.json: designs/%.json $(A1)/rtl.patches $(A1)/tb.patches
	@mkdir -p $(@D)
	sed -e 's#"rtl/\([^"/]*\.sv\)"#"$(A1)/rtl/\1"#' -e 's#"tb/\([^"/]*\)"#"$(A1)/tb/\1"#' $< > $@
	! grep -q '"rtl/[^"/]*\.sv"' $@
	! grep -q '"tb/[^"/]*"' $@

.PHONY: a1-designs
a1-designs: $(addprefix $(A1)/designs/,$(addsuffix .json,$(A1_LEVELS)))

.PHONY: a1 a1-equiv
a1:       $(addsuffix -a1,$(A1_LEVELS))
a1-equiv: $(addsuffix -a1-equiv,$(A1_LEVELS))

# CI takes the A1 route and its checks after the A0 flow and its equivalence
ci-flow: $(addsuffix -a1-route-check,$(A1_LEVELS)) a1-equiv

# =============================================================================
# Hand-off views
# =============================================================================

# As for A0, every corner's SPEF is the one extraction under the corner's name.
# $(1): level
define a1_handoff

$(HANDOFF)/$(notdir $(A1))/$(1)/$(1).gds: $(A1)/$(1)/final.gds $(A1)/$(1)/views/$(1).lef $(A1)/$(1)/final.func.sdc $(A1)/$(1)/final.shift.sdc
	@mkdir -p $$(@D)
	cp $(A1)/$(1)/views/$(1).lef $$(@D)/$(1).lef
	$$(foreach corner,$(VIEW_CORNERS),cp $(A1)/$(1)/views/$(1)_$$(corner).lib $$(@D)/$(1)_$$(corner).lib;)
	$$(foreach corner,$(VIEW_CORNERS),cp $(A1)/$(1)/final.spef $$(@D)/$(1)_$$(corner).spef;)
	cp $(A1)/$(1)/final.v         $$(@D)/$(1).v
	cp $(A1)/$(1)/final.func.sdc  $$(@D)/$(1).func.sdc
	cp $(A1)/$(1)/final.shift.sdc $$(@D)/$(1).shift.sdc
	cp $(A1)/$(1)/final.gds $$@

.PHONY: $(1)-a1-handoff
$(1)-a1-handoff: $(HANDOFF)/$(notdir $(A1))/$(1)/$(1).gds

endef

$(eval $(call a1_handoff,dlx_slice))
$(eval $(call a1_handoff,dlx_top))

.PHONY: a1-handoff
a1-handoff: $(addsuffix -a1-handoff,$(A1_LEVELS))

handoff: a1-handoff
