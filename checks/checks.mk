# Project checks

CHECKS_BUILD = $(BUILD)/checks

# Views and layouts that the layout checks read
# KIT_LEFS comes from the Makefile: the technology, the cells of every Vt and the macros
RULE_SLICE_DEF ?= $(BUILD)/sxu_slice/final.def
RULE_UNIT_DEF ?= $(BUILD)/sxu_top/final.def
RULE_UNIT_LEF ?= $(BUILD)/sxu_top/sxu_top.lef

# Sign-off reports of whole runs
IR_SLICE_REPORT ?= $(BUILD)/signoff/sxu_slice/report.json
IR_SLICE_POWER ?= $(BUILD)/signoff/sxu_slice/power/instances.tsv
IR_SLICE_DEF ?= $(BUILD)/sxu_slice/final.def
IR_SLICE_REPORT_NAME ?= sxu_slice

# Own static IR drop of the unit top: the routed unit, its power run and its feed points
IR_TOP_DEF ?= $(BUILD)/sxu_top/final.def
IR_TOP_POWER ?= $(BUILD)/signoff/sxu_top/power/instances.tsv
IR_TOP_SOURCES ?= signoff/sxu_top.bumps.toml signoff/sxu_top.bumps_worst.toml
IR_TOP_DIR ?= $(CHECKS_BUILD)/ir_top
IR_TOP_OPENROAD ?= openroad
IR_TOP_THREADS := 6

# Four-state simulation: the RTL's root folder, the run folder and the seed
XCHECK_SOURCE ?= .
XCHECK_DIR ?= $(CHECKS_BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_FILES = $(filter-out $(TOP_RTL) $(BENCH_FILES),$(BENCH_SIM_FILES)) $(addprefix $(XCHECK_SOURCE)/,$(TOP_RTL)) \
	tb/sxu_xcheck_tb.sv

OWN_CHECKS += rule-report slvt-share ir-top ir-sum xcheck
OWN_CHECK_TESTS += test-rule-report test-slvt-share test-ir-top test-ir-sum test-xcheck

.PHONY: own-checks test-own-checks rule-report slvt-share ir-top ir-sum xcheck \
	test-rule-report test-slvt-share test-ir-top test-ir-sum test-xcheck

# Run every check or every test of a check, and fail at the end if any failed
own-checks test-own-checks:
	@failed=0; \
	for step in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECK_TESTS)); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "$@: $$failed failed"; \
	test $$failed -eq 0

rule-report:
	$(PYTHON) checks/rule_report.py --lef $(KIT_LEFS) --slice-lef $(SLICE_LEF) \
	  --slice-def $(RULE_SLICE_DEF) --unit-def $(RULE_UNIT_DEF) --unit-lef $(RULE_UNIT_LEF) --report $(CHECKS_BUILD)/rule_report.txt

slvt-share:
	$(PYTHON) checks/slvt_share.py --lef $(KIT_LEFS) $(SLICE_LEF) --slice-def $(RULE_SLICE_DEF) --unit-def $(RULE_UNIT_DEF)

# Judge the grid at each bump alignment: the nominal array and the one whose first pads lie
# farthest from the unit's corner. The three OpenROAD runs of an alignment go side by side and
# share the threads: each slice's current along its pins as its cells draw it (the verdict),
# evenly along its pins, and lumped as the sign-off command took it with a plain abstract.
ir-top:
	@failed=0; \
	for sources in $(IR_TOP_SOURCES); do \
	  name=$$(basename $$sources .toml); \
	  echo "ir-top with the feed points of $$sources"; \
	  $(PYTHON) checks/ir_top.py --lef $(KIT_LEFS) --slice-lef $(SLICE_LEF) --def $(IR_TOP_DEF) \
	    --slice-def $(IR_SLICE_DEF) --slice-power $(IR_SLICE_POWER) --power $(IR_TOP_POWER) --slice-report $(IR_SLICE_REPORT) --slice-report-name $(IR_SLICE_REPORT_NAME) --sources $$sources \
	    --limits signoff/sxu_top.limits.toml --out $(IR_TOP_DIR)/$$name \
	    --openroad $(IR_TOP_OPENROAD) --threads $(IR_TOP_THREADS) || failed=1; \
	done; \
	test $$failed -eq 0

# The top's share comes from the own check, which judges both bump alignments with each slice's
# current where its cells draw it
ir-sum:
	@failed=0; \
	for sources in $(IR_TOP_SOURCES); do \
	  name=$$(basename $$sources .toml); \
	  echo "ir-sum with the unit's drop from $$sources"; \
	  $(PYTHON) checks/ir_sum.py --slice-report $(IR_SLICE_REPORT) --slice-name $(IR_SLICE_REPORT_NAME) --unit-own-report $(IR_TOP_DIR)/$$name/report.json \
	    --slice-limits signoff/sxu_slice.limits.toml --unit-limits signoff/sxu_top.limits.toml || failed=1; \
	done; \
	test $$failed -eq 0

# The bench prints its own verdict last. A run that exits with an error fails even after a
# pass line, because the design's assertions report through the exit status.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@echo "four-state simulation of sxu_top from $(XCHECK_SOURCE)/rtl, seed $(XCHECK_SEED), log $(XCHECK_DIR)/xcheck.log"
	@status=0; \
	$(call simulate,$(XCHECK_DIR)/files.f,sxu_xcheck_tb,$(XCHECK_SEED),) > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	grep -E '^(clocks|reset|idle|ring|fabric|mesh|unknown|checked):' $(XCHECK_DIR)/xcheck.log || true; \
	verdict=$$(grep -E '^(PASS|FAIL) xcheck' $(XCHECK_DIR)/xcheck.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "PASS xcheck" ]; then \
	  echo "PASS xcheck"; \
	elif [ -n "$$verdict" ] && [ "$$verdict" != "PASS xcheck" ]; then \
	  echo "$$verdict"; exit 1; \
	else \
	  echo "FAIL xcheck: the simulation ended with status $$status$${verdict:+ after '$$verdict'}, see $(XCHECK_DIR)/xcheck.log"; exit 1; \
	fi

# Each check on inputs with planted faults
test-rule-report:
	$(PYTHON) tests/checks/test_rule_report.py --lef $(KIT_LEFS) --scratch $(CHECKS_BUILD)/test_rule_report

test-slvt-share:
	$(PYTHON) tests/checks/test_slvt_share.py --lef $(KIT_LEFS) --scratch $(CHECKS_BUILD)/test_slvt_share

test-ir-top:
	$(PYTHON) tests/checks/test_ir_top.py --lef $(KIT_LEFS) --scratch $(CHECKS_BUILD)/test_ir_top \
	  --openroad $(IR_TOP_OPENROAD) --threads $(IR_TOP_THREADS)

test-ir-sum:
	$(PYTHON) tests/checks/test_ir_sum.py --scratch $(CHECKS_BUILD)/test_ir_sum

test-xcheck:
	$(PYTHON) tests/checks/test_xcheck.py --scratch $(CHECKS_BUILD)/test_xcheck
