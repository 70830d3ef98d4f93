# =============================================================================
# reports.mk: threshold, spare, IR and floorplan reports of the layout
# =============================================================================

REPORTS        ?= $(BUILD)/reports
REPORT_TARGETS := checks/report_targets.toml
SIGNOFF_RUNS   ?= $(BUILD)/signoff
REPORT_LEVELS  := dlx_slice dlx_top

dlx_slice_REPORT_NETLIST ?= $(BUILD)/dlx_slice/final.v
dlx_top_REPORT_NETLIST   ?= $(BUILD)/dlx_top/final.v
dlx_slice_REPORT_DEF     ?= $(BUILD)/dlx_slice/final.def
dlx_top_REPORT_DEF       ?= $(BUILD)/dlx_top/final.def

# $(1): command, $(2): report file
define run_report
	@mkdir -p $(dir $(2))
	@$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

.PHONY: reports vt-share spares ir-split floorplan-report vt-share-bad spares-bad ir-split-bad \
        spare-report spare-report-bad

reports: vt-share spares ir-split floorplan-report

# =============================================================================
# Threshold-voltage share
# =============================================================================

vt-share:
	$(call run_report,$(PYTHON) checks/check_vt.py $(REPORT_TARGETS) $(dlx_slice_REPORT_NETLIST) $(dlx_top_REPORT_NETLIST),$(REPORTS)/vt_share.rpt)

# A copy of the slice netlist with every RVT cell renamed to its SLVT twin
vt-share-bad:
	@mkdir -p $(REPORTS)/vt-share-bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(dlx_slice_REPORT_NETLIST) > $(REPORTS)/vt-share-bad/dlx_slice.v
	! $(PYTHON) checks/check_vt.py $(REPORT_TARGETS) $(REPORTS)/vt-share-bad/dlx_slice.v $(dlx_top_REPORT_NETLIST) \
	    > $(REPORTS)/vt_share_bad.rpt
	grep "^vt-share: FAIL, SLVT over .*dlx_slice" $(REPORTS)/vt_share_bad.rpt

# =============================================================================
# Spare groups
# =============================================================================

spare_lefs = $(addprefix --lef ,$(KIT_LEFS) $($(1)_MACRO_LEFS))

# $(1): command, $(2): report file; both levels are reported before a failure
define level_report
$(1) > $(2) || status=1; cat $(2);
endef

spares:
	@mkdir -p $(REPORTS)
	@status=0; \
	$(foreach level,$(REPORT_LEVELS),$(call level_report,$(PYTHON) checks/check_spares.py $(REPORT_TARGETS) $($(level)_REPORT_DEF) $(call spare_lefs,$(level)),$(REPORTS)/spares_$(level).rpt)) \
	exit $$status

# A copy of the slice DEF without group 4 and without the XOR2 of group 7
spares-bad:
	@mkdir -p $(REPORTS)/spares-bad
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	     !(inside && ($$2 ~ /^spare_4_/ || $$2 == "spare_7_xor2_0"))' $(dlx_slice_REPORT_DEF) \
	    > $(REPORTS)/spares-bad/dlx_slice.def
	! $(PYTHON) checks/check_spares.py $(REPORT_TARGETS) $(REPORTS)/spares-bad/dlx_slice.def $(call spare_lefs,dlx_slice) \
	    > $(REPORTS)/spares_bad.rpt
	grep -E "^ +4 .*FAIL, missing" $(REPORTS)/spares_bad.rpt
	grep -E "^ +7 .*FAIL, 0 XOR2 of 1" $(REPORTS)/spares_bad.rpt

# =============================================================================
# Spare-coverage report
# =============================================================================

# Revision A1 is a metal-only change of A0, so its databases stand in their
# own folder while the A0 views still give every cell and block size. A
# level's list of the spares that a revision uses (one instance a line) is
# given as <level>_SPARE_USED and compared with the connections.
REVISION      ?= a0
SPARE_RUN     ?=
spare_build_a0 = $(BUILD)
spare_build_a1 = $(BUILD)/a1
SPARE_BUILD   ?= $(spare_build_$(REVISION))
SPARE_REPORTS ?= $(REPORTS)$(if $(filter-out a0,$(REVISION)),/$(REVISION))

dlx_slice_SPARE_DEF ?= $(SPARE_BUILD)/dlx_slice/final.def
dlx_top_SPARE_DEF   ?= $(SPARE_BUILD)/dlx_top/final.def

# $(1): level
spare_report_command = $(PYTHON) checks/spare_report.py $(REPORT_TARGETS) $($(1)_SPARE_DEF) \
    $(call spare_lefs,$(1)) --revision $(REVISION) $(if $(SPARE_RUN),--run $(SPARE_RUN)) \
    $(if $($(1)_SPARE_USED),--used-file $($(1)_SPARE_USED)) --out $(SPARE_REPORTS)/$(1).spares.rst

spare-report:
	$(if $(SPARE_BUILD),,$(error no database folder for revision $(REVISION)))
	@status=0; \
	$(foreach level,$(REPORT_LEVELS),$(call spare_report_command,$(level)) || status=1;) \
	exit $$status

# Copies of the slice DEF: one with a component line cut short, and one with
# a small change on spares, in which spare_4_inv_0 takes its input from the
# in_valid port and drives input A of spare_4_nand2_0 on a new net.
SPARE_BAD := $(REPORTS)/spare-report-bad

spare-report-bad:
	@mkdir -p $(SPARE_BAD)
	sed 's/^\( *- spare_4_tie [^ ]*\) + FIXED .*/\1 + FIXED ( 0 0/' $(dlx_slice_REPORT_DEF) > $(SPARE_BAD)/cut.def
	! $(PYTHON) checks/spare_report.py $(REPORT_TARGETS) $(SPARE_BAD)/cut.def $(call spare_lefs,dlx_slice) \
	    --out $(SPARE_BAD)/cut.rst 2> $(SPARE_BAD)/cut.log
	grep "^spare-report: FAIL, input not readable: .*cut.def:[0-9]*: unparsed line: - spare_4_tie" $(SPARE_BAD)/cut.log
	test ! -e $(SPARE_BAD)/cut.rst
	! $(PYTHON) checks/spare_report.py $(REPORT_TARGETS) $(SPARE_BAD)/absent.def $(call spare_lefs,dlx_slice) \
	    --out $(SPARE_BAD)/absent.rst 2> $(SPARE_BAD)/absent.log
	grep "^spare-report: FAIL, input not readable: .*absent.def: no such file" $(SPARE_BAD)/absent.log
	awk '/^NETS [0-9]+ ;$$/ { $$2 += 1 } \
	     /^END NETS/ { print "    - spare_4_eco ( spare_4_inv_0 Y ) ( spare_4_nand2_0 A ) + USE SIGNAL ;" } \
	     { gsub(/ \( spare_4_(inv_0|nand2_0) A \)/, "") } \
	     /^ *- in_valid \( PIN in_valid \)/ { sub(/\( PIN in_valid \)/, "& ( spare_4_inv_0 A )") } \
	     { print }' $(dlx_slice_REPORT_DEF) > $(SPARE_BAD)/used.def
	$(PYTHON) checks/spare_report.py $(REPORT_TARGETS) $(SPARE_BAD)/used.def $(call spare_lefs,dlx_slice) \
	    --revision a1 --used spare_4_inv_0,spare_4_nand2_0 --out $(SPARE_BAD)/used.rst
	grep -E "^INV +INVx1_ASAP7_75t_R +38 +[0-9.]+ +1 +37$$" $(SPARE_BAD)/used.rst
	grep -E "^NAND2 +NAND2x1_ASAP7_75t_R +38 +[0-9.]+ +1 +37$$" $(SPARE_BAD)/used.rst
	grep -E "^tie cell +TIELOx1_ASAP7_75t_R +19 +[0-9.]+ +0 +19$$" $(SPARE_BAD)/used.rst
	! $(PYTHON) checks/spare_report.py $(REPORT_TARGETS) $(SPARE_BAD)/used.def $(call spare_lefs,dlx_slice) \
	    --revision a1 --used spare_4_inv_0,spare_4_inv_1 --out $(SPARE_BAD)/listed.rst 2> $(SPARE_BAD)/listed.log
	grep "spare_4_inv_1 is listed as used, but its connections show it unused" $(SPARE_BAD)/listed.log
	grep "spare_4_nand2_0 is used, but not listed" $(SPARE_BAD)/listed.log

# =============================================================================
# IR drop across the hierarchy
# =============================================================================

ir_levels = $(foreach level,$(REPORT_LEVELS),--level $(level)=signoff/$(level).limits.toml,$($(level)_REPORT_DEF))

ir-split:
	$(call run_report,$(PYTHON) checks/check_ir_split.py $(REPORT_TARGETS) $(SIGNOFF_RUNS) $(ir_levels),$(REPORTS)/ir_split.rpt)

# Hand-written runs of both levels on the current layouts. The check must
# pass with the top's VDD drop at 1.80% and fail at 1.95%, where VDD sums to
# 3.08% and VSS stays at 2.89%.
IR_CASES := tests/cases/ir_split

# $(1): case, $(2): drop of the top on VDD
define ir_case
	rm -rf $(REPORTS)/ir-split-bad/$(1)
	$(foreach level,$(REPORT_LEVELS),mkdir -p $(REPORTS)/ir-split-bad/$(1)/$(level) && sed -e "s/@DEF_SHA256@/$$(sha256sum < $($(level)_REPORT_DEF) | cut -d' ' -f1)/" -e "s/@TOP_VDD@/$(2)/" $(IR_CASES)/$(level).json > $(REPORTS)/ir-split-bad/$(1)/$(level)/report.json;)
endef

ir-split-bad:
	$(call ir_case,good,1.8000)
	$(call ir_case,bad,1.9500)
	$(PYTHON) checks/check_ir_split.py $(REPORT_TARGETS) $(REPORTS)/ir-split-bad/good $(ir_levels) \
	    > $(REPORTS)/ir_split_good.rpt || { cat $(REPORTS)/ir_split_good.rpt; exit 1; }
	! $(PYTHON) checks/check_ir_split.py $(REPORT_TARGETS) $(REPORTS)/ir-split-bad/bad $(ir_levels) \
	    > $(REPORTS)/ir_split_bad.rpt
	grep -x "ir-split: FAIL, VDD 3.080% over 3%" $(REPORTS)/ir_split_bad.rpt

# =============================================================================
# Starting floorplan
# =============================================================================

# The flow checks the placed DEF, where utilization is not judged, so the
# starting utilization and outline are checked here on the floorplan.
floorplan-report:
	@mkdir -p $(REPORTS)
	@status=0; \
	$(foreach level,$(REPORT_LEVELS),$(call level_report,$(PYTHON) checks/check_floorplan.py $(FLOORPLAN_TARGETS) $(level) $(BUILD)/$(level)/floorplan.def --stage floorplan $(addprefix --lef ,$(filter %dlx_slice.lef,$($(level)_MACRO_LEFS))),$(REPORTS)/floorplan_$(level).rpt)) \
	exit $$status
