# =============================================================================
# units.mk: unit testbenches and their planted faults
# =============================================================================

UNITS                 = $(BUILD)/units
REORDER_UNIT_TOP     := dlx_reorder_tb
REORDER_UNIT_FILES   := tests/units/dlx_reorder_tb.f
REORDER_UNIT_FAULT   := tests/faults/reorder_pending_head.patch
REORDER_UNIT_MESSAGE := differs from its frame

.PHONY: reorder-unit reorder-unit-fault

# The verdict is read from the log as well as from the exit code.
# $(1): folder holding rtl/ and tests/, $(2): log
define reorder_unit_run
	@mkdir -p $(dir $(2))
	cd $(1) && $(call UNIT_SIM,$(REORDER_UNIT_TOP)) $(REORDER_UNIT_FILES) > $(abspath $(2)) 2>&1; \
	    echo "exit $$?" >> $(abspath $(2))
	@grep -E "^REORDER UNIT|^exit " $(2) | tail -n 8
endef

reorder-unit:
	$(call reorder_unit_run,.,$(UNITS)/reorder.log)
	@grep -qx "exit 0" $(UNITS)/reorder.log && grep -qx "REORDER UNIT PASS" $(UNITS)/reorder.log \
	    || { echo "reorder-unit: the test failed on the RTL, see $(UNITS)/reorder.log"; exit 1; }

# A build failure leaves no message, so it fails this target too
reorder-unit-fault:
	rm -rf $(UNITS)/fault && mkdir -p $(UNITS)/fault
	cp -r rtl tests $(UNITS)/fault/
	patch -d $(UNITS)/fault -p1 -s < $(REORDER_UNIT_FAULT)
	$(call reorder_unit_run,$(UNITS)/fault,$(UNITS)/fault.log)
	@! grep -qx "exit 0" $(UNITS)/fault.log && ! grep -qx "REORDER UNIT PASS" $(UNITS)/fault.log \
	    && grep -q "^REORDER UNIT FAIL.*$(REORDER_UNIT_MESSAGE)" $(UNITS)/fault.log \
	    || { echo "reorder-unit-fault: $(REORDER_UNIT_FAULT) was not caught, see $(UNITS)/fault.log"; exit 1; }
	@echo "reorder-unit-fault: caught: $$(grep -m1 "^REORDER UNIT FAIL.*$(REORDER_UNIT_MESSAGE)" $(UNITS)/fault.log)"
