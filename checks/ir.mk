# =============================================================================
# ir.mk: the top's static drop with the slices' current spread along their pins
# =============================================================================

# Sign-off's drop check feeds each hard block's power into the middle of each
# of its supply pin shapes, so a slice's current enters the top's grid at one
# column of nine points a rail. This check solves the same grid, bumps and
# powers with the slice abstract's pins cut into pieces, so that the slice's
# current enters along its width. Powers are taken over sign-off's own power
# window, the steady full-rate stretch of the workload run, which is the
# idle-power check's full-rate window. Its bad input is the abstract as
# written, which must fail.

IR_DIR       := $(BUILD)/ir
IR_PIECE_UM  := 10
IR_SOURCE_UM := 2.0
IR_VOLTS     := 0.7
IR_LIMITS    := signoff/dlx_top.limits.toml
IR_SLICE_LEF := $(BUILD)/dlx_slice/views/dlx_slice.lef
IR_TOP_DEF   := $(BUILD)/dlx_top/final.def
IR_BUMPS     := $(BUILD)/dlx_top/bumps.toml

.PHONY: ir-spread ir-spread-bad

$(IR_DIR)/cells.txt: $(POWER)/workload/activity.saif $(POWER_LEVEL_FILES) checks/power_design.tcl checks/ir_cells.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(POWER_CORNER) \
	MACRO_LEFS="$(POWER_MACRO_LEFS)" MACRO_LIBS="$(POWER_MACRO_LIBS)" \
	POWER_TOP_NETLIST=$(POWER_DESIGN)/dlx_top.v POWER_SLICE_NETLIST=$(POWER_DESIGN)/dlx_slice.v \
	POWER_TOP_SPEF=$(POWER_DESIGN)/dlx_top.spef POWER_SLICE_SPEF=$(POWER_DESIGN)/dlx_slice.spef \
	POWER_SDC=$(POWER_DESIGN)/dlx_top.sdc POWER_SLICES="$(POWER_SLICES)" POWER_SCOPE=dlx_tb/dut \
	POWER_ACTIVITY=$(POWER)/workload/activity.saif IR_CELLS=$@ \
	$(POWER_TIMER) checks/ir_cells.tcl > $(IR_DIR)/cells.log 2>&1 || (tail -20 $(IR_DIR)/cells.log; exit 1)
	tail -1 $(IR_DIR)/cells.log

$(IR_DIR)/sources.txt $(IR_DIR)/add_mw.txt &: $(IR_BUMPS) signoff/dlx_top.toml $(IR_LIMITS) \
                                             signoff/dlx_slice.limits.toml $(POWER_DESIGN)/dlx_slice.v checks/ir_inputs.py
	@mkdir -p $(@D)
	$(PYTHON3) checks/ir_inputs.py $(IR_BUMPS) $(IR_DIR)/sources.txt $(IR_DIR)/add_mw.txt \
	    $(POWER_DESIGN)/dlx_slice.v signoff/dlx_slice.limits.toml $(IR_LIMITS) signoff/dlx_top.toml

$(IR_DIR)/dlx_slice_pieces.lef: $(IR_SLICE_LEF) checks/ir_pins.py
	@mkdir -p $(@D)
	$(PYTHON3) checks/ir_pins.py $< $@ --piece-um $(IR_PIECE_UM)

# $(1): run folder, $(2): slice abstract, $(3): added macro powers
define ir_grid
	rm -rf $(1) && mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) IR_DEF=$(IR_TOP_DEF) IR_SLICE_LEF=$(2) \
	IR_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" IR_CELLS=$(IR_DIR)/cells.txt \
	IR_ADD_MW="$$(cat $(3))" IR_SOURCES=$(IR_DIR)/sources.txt \
	IR_SOURCE_UM=$(IR_SOURCE_UM) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(1) \
	$(POWER_TIMER) checks/ir_grid.tcl > $(1)/grid.log 2>&1 || (tail -20 $(1)/grid.log; exit 1)
	grep -x "ir_grid: done" $(1)/grid.log > /dev/null
endef

IR_INPUTS := $(IR_DIR)/cells.txt $(IR_DIR)/sources.txt $(IR_DIR)/add_mw.txt $(IR_TOP_DEF) \
             checks/ir_grid.tcl checks/check_ir_spread.py

IR_JUDGE = $(PYTHON3) checks/check_ir_spread.py $(IR_LIMITS) $(1) $(IR_DIR)/cells.txt --volts $(IR_VOLTS)

ir-spread: $(IR_INPUTS) $(IR_DIR)/dlx_slice_pieces.lef
	$(call ir_grid,$(IR_DIR)/spread,$(IR_DIR)/dlx_slice_pieces.lef,$(IR_DIR)/add_mw.txt)
	$(call IR_JUDGE,$(IR_DIR)/spread) > $(IR_DIR)/ir_spread.rpt; status=$$?; cat $(IR_DIR)/ir_spread.rpt; exit $$status

# Bad input: every slice charged four times its figure, which no grid within
# the top's share can carry
IR_BAD_SLICE_FACTOR := 4

ir-spread-bad: $(IR_INPUTS) $(IR_DIR)/dlx_slice_pieces.lef
	awk -v factor=$(IR_BAD_SLICE_FACTOR) '{ for (i = 1; i < NF; i += 2) if ($$i == "dlx_slice") $$(i + 1) *= factor; print }' \
	    $(IR_DIR)/add_mw.txt > $(IR_DIR)/add_mw_bad.txt
	$(call ir_grid,$(IR_DIR)/heavy,$(IR_DIR)/dlx_slice_pieces.lef,$(IR_DIR)/add_mw_bad.txt)
	! $(call IR_JUDGE,$(IR_DIR)/heavy) > $(IR_DIR)/ir_heavy.rpt
	cat $(IR_DIR)/ir_heavy.rpt
	grep -E "^ir-spread: VDD .*: FAIL$$" $(IR_DIR)/ir_heavy.rpt > /dev/null
	@echo "ir-spread-bad: four times the slice power failed the check"
