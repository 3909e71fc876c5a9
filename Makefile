# Hichiriki-SXU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build

# Where the layout scripts read and write
export SLICE_BUILD_DIR := $(BUILD)/sxu_slice
export TOP_BUILD_DIR := $(BUILD)/sxu_top
export SLICE_LEF ?= $(BUILD)/sxu_slice/sxu_slice.lef
PYTHON ?= python3
SIGNOFF ?= signoff
# Extra options of the whole sign-off runs, such as --record after a change that moves the figures
SIGNOFF_FLAGS ?=

# Read a list from a design description
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

SLICE_RTL := $(call json_list,designs/sxu_slice.json,["files"])
TOP_RTL := $(call json_list,design.json,["files"])
BENCH_TOP := $(call json_list,design.json,["bench"]["top"].split())
BENCH_FILES := $(call json_list,design.json,["bench"]["files"])

SLICE_SDC := constraints/sxu_slice.func.sdc
TOP_SDC := constraints/sxu_top.func.sdc

.PHONY: all help doc-pictures synth synth-slice synth-top sim place place-slice place-top place-slice-global \
	views-slice views-top handoff gds gds-slice gds-top layout-slice layout-top pictures picture-slice picture-top equiv-slice signoff-design-slice signoff-design-top \
	signoff-bench-top signoff-mutants-top \
	early-slice early-top check-floorplan check-floorplan-top test-floorplan test-floorplan-top ci FORCE
FORCE:

all: synth

help:
	@echo "synth-slice synth-top   synthesis of each level into $(BUILD)/"
	@echo "place-slice place-top   floorplan to placement"
	@echo "layout-slice layout-top floorplan to the routed and finished layout"
	@echo "gds-slice gds-top       GDS of each level, the unit with the slices merged"
	@echo "views-slice views-top   abstract and timing views of each level"
	@echo "handoff                 GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "signoff                 every level from a clean build, sign-off and the own checks"
	@echo "own-checks              the project's own checks on the built levels"
	@echo "pictures                pictures of the placed slice and unit"
	@echo "spare-maps              the spare maps of the routed levels into doc/spares/"
	@echo "equiv-slice             the placed slice against its RTL"
	@echo "model sim               reference model and testbench"
	@echo "ci                      the checks of every landing"

# Stamps hold a hash of a stage's inputs and settings, and change only with their content
define stamp_rule
$(BUILD)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp_rule,synth-slice,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_INPUTS),$(SYNTH_VT)))
$(eval $(call stamp_rule,synth-top,$(TOP_RTL) $(TOP_SDC) $(SYNTH_INPUTS),$(SYNTH_VT)))

synth: synth-slice synth-top
synth-slice: $(BUILD)/sxu_slice/synth.v
synth-top: $(BUILD)/sxu_top/synth.v

$(BUILD)/sxu_slice/synth.v: $(BUILD)/stamps/synth-slice.sum
	$(call synthesize,sxu_slice,$(@D),$(SLICE_SDC),$(SLICE_RTL),)

$(BUILD)/sxu_top/synth.v: $(BUILD)/stamps/synth-top.sum
	$(call synthesize,sxu_top,$(@D),$(TOP_SDC),$(TOP_RTL),sxu_slice)

# Reference model
include model/model.mk

# Testbench, once for each run of the design description
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", "~") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SIM_FILES := sim/macros/fakeregfile_64x64.sv sim/macros/fakeram_256x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv $(TOP_RTL) $(BENCH_FILES)
PERIOD_NS := 0.938

# The scanner probe reaches inside the slices, so it is a second top of these RTL runs and is
# left out of the design description's bench, which also runs on netlists.
BENCH_PROBE := tb/sxu_scan_probe.sv
BENCH_PROBE_TOP := sxu_scan_probe

sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(BENCH_SIM_FILES) $(BENCH_PROBE) > $(BUILD)/sim/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  words=$${run//\~/ }; \
	  name=$$(echo $$words | sed 's/^+//; s/[^A-Za-z0-9=_]/_/g'); \
	  echo "bench run $$words"; \
	  if $(call simulate,$(BUILD)/sim/files.f,$(BENCH_TOP) $(BENCH_PROBE_TOP),1,$$words +period_ns=$(PERIOD_NS)) > $(BUILD)/sim/$$name.log 2>&1 \
	    && tail -1 $(BUILD)/sim/$$name.log | grep -q '^BENCH PASS'; then \
	    echo "  pass ($(BUILD)/sim/$$name.log)"; \
	  else \
	    echo "  FAIL ($(BUILD)/sim/$$name.log)"; tail -5 $(BUILD)/sim/$$name.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Layout stages: level, stage, the file that the stage before leaves, the level's shared scripts
define layout_stage
$(BUILD)/stamps/$(1)-$(2).sum: FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(3) flow/$(1)/$(2).tcl $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/sxu_$(1)/$(2).def: $(BUILD)/stamps/$(1)-$(2).sum
	@mkdir -p $$(@D)
	$(PNR) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/sxu_$(1)/$(2).log
endef

# Numbered stage scripts, in order. The slice's views stage is not a layout stage and
# runs on its own.
stage_list = $(basename $(notdir $(shell ls flow/$(1)/[0-9]*_*.tcl 2>/dev/null | sort -t/ -k3 -n)))
SLICE_VIEWS_STAGE := $(filter %_views,$(call stage_list,slice))
SLICE_STAGES := $(filter-out $(SLICE_VIEWS_STAGE),$(call stage_list,slice))
TOP_STAGES := $(call stage_list,top)

# The slice's views, which the unit reads in every stage
VIEW_CORNERS := ss ff tt
SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/sxu_slice/sxu_slice_$(corner).lib)

SLICE_SHARED := flow/spares.tcl $(filter-out $(addprefix flow/slice/,$(addsuffix .tcl,$(SLICE_STAGES) $(SLICE_VIEWS_STAGE) picture)),$(wildcard flow/slice/*.tcl)) \
	$(wildcard constraints/sxu_slice.*.sdc tools/hooks/*) $(TOOLS_DIR)/tools.mk
TOP_SHARED := flow/spares.tcl $(filter-out $(addprefix flow/top/,$(addsuffix .tcl,$(TOP_STAGES) picture)),$(wildcard flow/top/*.tcl)) \
	$(wildcard constraints/sxu_top.*.sdc tools/hooks/*) $(TOOLS_DIR)/tools.mk $(SLICE_VIEWS)

# Chain each stage to the one before, the first to the synthesized netlist
chain_stages = $(foreach index,$(shell seq 1 $(words $(2))),$(eval $(call layout_stage,$(1),$(word $(index),$(2)),$(if $(filter 1,$(index)),$(BUILD)/sxu_$(1)/synth.v,$(BUILD)/sxu_$(1)/$(word $(shell expr $(index) - 1),$(2)).def),$(3))))
$(call chain_stages,slice,$(SLICE_STAGES),$(SLICE_SHARED))
$(call chain_stages,top,$(TOP_STAGES),$(TOP_SHARED))

# The slice's placement ends at detailed placement, its CI run at global placement, and its
# layout at the last stage
SLICE_PLACED := $(firstword $(filter %_detail_place,$(SLICE_STAGES)))
SLICE_FINAL := $(lastword $(SLICE_STAGES))
SLICE_CI_STAGE ?= $(firstword $(foreach stage,$(SLICE_STAGES),$(if $(findstring global,$(stage)),$(stage))) $(SLICE_PLACED))
TOP_PLACED := $(firstword $(filter %_detail_place,$(TOP_STAGES)))
TOP_FINAL := $(lastword $(TOP_STAGES))

place: place-slice place-top
place-slice: $(BUILD)/sxu_slice/$(SLICE_PLACED).def
place-top: $(BUILD)/sxu_top/$(TOP_PLACED).def
place-slice-global: $(BUILD)/sxu_slice/$(SLICE_CI_STAGE).def
layout-slice: $(BUILD)/sxu_slice/$(SLICE_FINAL).def
layout-top: $(BUILD)/sxu_top/$(TOP_FINAL).def

# Slice views from the routed slice, one session for the abstract and one for each corner.
# Every unit stage hashes them, so the unit is placed again only when their content changes.
SLICE_VIEWS_SOURCE ?= $(SLICE_FINAL)
$(BUILD)/stamps/slice-views.sum: FORCE | $(BUILD)/sxu_slice/$(SLICE_VIEWS_SOURCE).def
	@mkdir -p $(@D)
	@{ echo 'source $(SLICE_VIEWS_SOURCE)'; sha256sum $(BUILD)/sxu_slice/$(SLICE_VIEWS_SOURCE).def \
	  flow/slice/$(SLICE_VIEWS_STAGE).tcl $(SLICE_SDC) $(TOOLS_DIR)/tools.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-slice: $(SLICE_VIEWS)

$(SLICE_LEF): $(BUILD)/stamps/slice-views.sum
	@mkdir -p $(BUILD)/sxu_slice
	SLICE_VIEW=lef SLICE_VIEWS_SOURCE=$(SLICE_VIEWS_SOURCE) $(PNR) flow/slice/$(SLICE_VIEWS_STAGE).tcl 2>&1 \
	  | tee $(BUILD)/sxu_slice/$(SLICE_VIEWS_STAGE).lef.log

$(BUILD)/sxu_slice/sxu_slice_%.lib: $(BUILD)/stamps/slice-views.sum
	SLICE_VIEW=$* SLICE_VIEWS_SOURCE=$(SLICE_VIEWS_SOURCE) $(PNR) flow/slice/$(SLICE_VIEWS_STAGE).tcl 2>&1 \
	  | tee $(BUILD)/sxu_slice/$(SLICE_VIEWS_STAGE).$*.log

# Build the slice's views before the unit's first stage takes their hashes
$(BUILD)/stamps/top-$(firstword $(TOP_STAGES)).sum: $(SLICE_VIEWS)

# GDS of each level: the final DEF streamed with the cells' layouts. The macros have no
# layout in the kit, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# Stream a level: top, final DEF, output, more LEFs, more GDS. The DEF is streamed from a
# folder of its own, because the reader also takes every LEF beside the DEF, and the level's
# abstracts there name the same macro.
define stream_gds
mkdir -p $(dir $(3))stream
cp $(2) $(dir $(3))stream/$(notdir $(2))
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(dir $(3))klayout.lyt --lef-files $(KIT_LEFS) $(4) --reference-dir $(dir $(3))stream
GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(dir $(3))stream/$(notdir $(2)) \
  -rd in_files="$(KIT_GDS) $(5)" \
  -rd seal_file="" -rd out_file=$(3) -rd tech_file=$(dir $(3))klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3:.gds=.gds.log)
@test -s $(3)
endef

gds: gds-slice gds-top
gds-slice: $(BUILD)/sxu_slice/final.gds
gds-top: $(BUILD)/sxu_top/final.gds

# The slice's pin shapes are drawn in metal as well, because its clock pins have metal only
# under the slice's own via, and the unit's wires must land on metal.
$(BUILD)/sxu_slice/final.gds: $(BUILD)/sxu_slice/$(SLICE_FINAL).def flow/pin_metal.py
	$(call stream_gds,sxu_slice,$(BUILD)/sxu_slice/final.def,$@,,)
	$(PYTHON_EXE) flow/pin_metal.py $@ --cell sxu_slice

$(BUILD)/sxu_top/final.gds: $(BUILD)/sxu_top/$(TOP_FINAL).def $(BUILD)/sxu_slice/final.gds $(SLICE_LEF)
	$(call stream_gds,sxu_top,$(BUILD)/sxu_top/final.def,$@,$(SLICE_LEF),$(BUILD)/sxu_slice/final.gds)

# Pictures of the placed levels
pictures: picture-slice picture-top
picture-slice: $(BUILD)/sxu_slice/$(SLICE_PLACED).png
picture-top: $(BUILD)/sxu_top/$(TOP_PLACED).png

$(BUILD)/sxu_slice/$(SLICE_PLACED).png: $(BUILD)/sxu_slice/$(SLICE_PLACED).def flow/slice/picture.tcl
	SLICE_PICTURE_STAGE=$(SLICE_PLACED) $(PNR_GUI_FREE) flow/slice/picture.tcl 2>&1 | tee $(BUILD)/sxu_slice/picture.log
	@test -s $@

$(BUILD)/sxu_top/$(TOP_PLACED).png: $(BUILD)/sxu_top/$(TOP_PLACED).def $(SLICE_LEF) flow/top/picture.tcl
	TOP_PICTURE_STAGE=$(TOP_PLACED) $(PNR_GUI_FREE) flow/top/picture.tcl 2>&1 | tee $(BUILD)/sxu_top/picture.log
	@test -s $@

# Equivalence of the slice after global placement
$(eval $(call stamp_rule,equiv-slice,$(SLICE_RTL) $(EQUIV_INPUTS),))

equiv-slice: $(BUILD)/sxu_slice/equiv/passed

$(BUILD)/sxu_slice/equiv/passed: $(BUILD)/stamps/equiv-slice.sum $(BUILD)/sxu_slice/$(SLICE_CI_STAGE).def
	@rm -f $@
	$(call prove_equivalence,sxu_slice,$(BUILD)/sxu_slice/$(SLICE_CI_STAGE).def,$(@D),$(SLICE_RTL))
	@touch $@

# Sign-off of the sources and the early constraint checks
signoff-design-slice:
	$(SIGNOFF) run -j $(THREADS) signoff/sxu_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sxu_slice.design

# The unit's in two runs, so that its mutant draw can run beside the other steps
signoff-design-top: signoff-bench-top signoff-mutants-top

signoff-bench-top:
	$(SIGNOFF) run -j $(THREADS) signoff/sxu_top.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/sxu_top.design

signoff-mutants-top:
	$(SIGNOFF) run -j $(THREADS) signoff/sxu_top.toml --only mutants --out $(BUILD)/signoff/sxu_top.mutants

early-slice: $(BUILD)/sxu_slice/$(SLICE_CI_STAGE).def
	$(SIGNOFF) run -j $(THREADS) signoff/sxu_slice.toml --early $< --out $(BUILD)/signoff/sxu_slice.early

early-top: $(BUILD)/sxu_top/synth.v
	$(SIGNOFF) run -j $(THREADS) signoff/sxu_top.toml --early $< --out $(BUILD)/signoff/sxu_top.early

check-floorplan: $(BUILD)/sxu_slice/$(SLICE_PLACED).def
	$(PYTHON) flow/check_floorplan.py $<

check-floorplan-top: $(BUILD)/sxu_top/$(TOP_PLACED).def
	$(PYTHON) flow/check_floorplan_top.py --def $< --slice-lef $(SLICE_LEF) --slice-chains $(BUILD)/sxu_slice/4_global_place.log

# The floorplan checks, each on a layout with planted faults
test-floorplan:
	$(PYTHON) tests/flow/test_check_floorplan.py

test-floorplan-top:
	$(PYTHON) tests/flow/test_check_floorplan_top.py

# Sign-off of each level, slice first, each in a folder of its own
.PHONY: signoff signoff-slice signoff-top handoff
signoff-slice: $(BUILD)/sxu_slice/final.gds $(SLICE_VIEWS)
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/sxu_slice.toml --out $(BUILD)/signoff/sxu_slice

signoff-top: $(BUILD)/sxu_top/final.gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/sxu_top.toml --out $(BUILD)/signoff/sxu_top

# Unit views from the routed unit, one session each
TOP_VIEWS := $(BUILD)/sxu_top/sxu_top.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/sxu_top/sxu_top_$(corner).lib)
views-top: $(TOP_VIEWS)

$(BUILD)/sxu_top/sxu_top.lef: $(BUILD)/sxu_top/$(TOP_FINAL).def flow/top/views.tcl
	TOP_VIEW=lef $(PNR) flow/top/views.tcl 2>&1 | tee $(BUILD)/sxu_top/views.lef.log

$(BUILD)/sxu_top/sxu_top_%.lib: $(BUILD)/sxu_top/$(TOP_FINAL).def flow/top/views.tcl $(SLICE_VIEWS)
	TOP_VIEW=$* $(PNR) flow/top/views.tcl 2>&1 | tee $(BUILD)/sxu_top/views.$*.log

# Hand-off of both levels from their routed databases, which HANDOFF_SOURCE holds (this build
# by default, where make builds them first). Every view is written into HANDOFF and nothing
# into HANDOFF_SOURCE.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_SLICE := $(HANDOFF_SOURCE)/sxu_slice
HANDOFF_TOP := $(HANDOFF_SOURCE)/sxu_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_VIEW_SETTINGS = TOP_BUILD_DIR=$(HANDOFF_TOP) SLICE_BUILD_DIR=$(HANDOFF_SLICE) SLICE_LEF=$(HANDOFF_SLICE)/sxu_slice.lef \
	TOP_VIEWS_DIR=$(HANDOFF_WORK)/sxu_top

# Files of each level: layout, abstract, netlist, and timing views, parasitics and constraints
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,func shift,$(HANDOFF)/$(1)/$(1).$(mode).sdc)
HANDOFF_FILES := $(call handoff_files,sxu_slice) $(call handoff_files,sxu_top)

# Copy one file into the hand-off
define copy_file
@mkdir -p $(@D)
cp $< $@
endef

# The slice's layout and views come from its own build. The unit's GDS holds the slices' GDS
# and the fill, and its views are written from the routed unit here.
$(HANDOFF)/sxu_slice/sxu_slice.gds: $(HANDOFF_SLICE)/final.gds
	$(copy_file)
$(HANDOFF)/sxu_top/sxu_top.gds: $(HANDOFF_TOP)/final.gds
	$(copy_file)
$(HANDOFF)/sxu_slice/sxu_slice.lef: $(HANDOFF_SLICE)/sxu_slice.lef
	$(copy_file)
$(HANDOFF)/sxu_top/sxu_top.lef: $(HANDOFF_WORK)/sxu_top/sxu_top.lef
	$(copy_file)
$(HANDOFF)/sxu_slice/sxu_slice_%.lib: $(HANDOFF_SLICE)/sxu_slice_%.lib
	$(copy_file)
$(HANDOFF)/sxu_top/sxu_top_%.lib: $(HANDOFF_WORK)/sxu_top/sxu_top_%.lib
	$(copy_file)
$(HANDOFF)/sxu_slice/sxu_slice.%.sdc: constraints/sxu_slice.%.sdc
	$(copy_file)
$(HANDOFF)/sxu_top/sxu_top.%.sdc: constraints/sxu_top.%.sdc
	$(copy_file)
$(HANDOFF)/sxu_slice/sxu_slice.v: $(HANDOFF_SLICE)/$(SLICE_FINAL).def
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE)/final.v $@
$(HANDOFF)/sxu_top/sxu_top.v: $(HANDOFF_TOP)/$(TOP_FINAL).def
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.v $@

# The kit's extraction rules hold one process corner, so every corner's SPEF carries the
# parasitics that the finish stage extracted with them from the routed database.
$(HANDOFF)/sxu_slice/sxu_slice_%.spef: $(HANDOFF_SLICE)/$(SLICE_FINAL).def
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE)/final.spef $@
$(HANDOFF)/sxu_top/sxu_top_%.spef: $(HANDOFF_TOP)/$(TOP_FINAL).def
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.spef $@

# Unit views, one session each, kept after they are copied
.PRECIOUS: $(HANDOFF_WORK)/sxu_top/sxu_top_%.lib
$(HANDOFF_WORK)/sxu_top/sxu_top.lef: $(HANDOFF_TOP)/$(TOP_FINAL).def $(HANDOFF_SLICE)/sxu_slice.lef flow/top/views.tcl
	@mkdir -p $(@D)
	TOP_VIEW=lef $(HANDOFF_VIEW_SETTINGS) $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/views.lef.log

$(HANDOFF_WORK)/sxu_top/sxu_top_%.lib: $(HANDOFF_TOP)/$(TOP_FINAL).def $(HANDOFF_SLICE)/sxu_slice_%.lib flow/top/views.tcl
	@mkdir -p $(@D)
	TOP_VIEW=$* $(HANDOFF_VIEW_SETTINGS) $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/views.$*.log

# Gather the files, report the product rules on the routed layouts and the unit's abstract,
# and sum every file. The target fails on a failed report, which stays in the folder.
handoff: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_WORK); \
	status=0; \
	$(PYTHON) checks/rule_report.py --lef $(KIT_LEFS) --slice-lef $(HANDOFF)/sxu_slice/sxu_slice.lef \
	  --slice-def $(HANDOFF_SLICE)/final.def --unit-def $(HANDOFF_TOP)/final.def --unit-lef $(HANDOFF)/sxu_top/sxu_top.lef \
	  --report $(HANDOFF)/rule_report.txt > $(HANDOFF_WORK)/rule_report.log 2>&1 || status=$$?; \
	sed -n '/^rule  /,$$p' $(HANDOFF_WORK)/rule_report.log; \
	cd $(HANDOFF) && sha256sum rule_report.txt sxu_slice/* sxu_top/* > SHA256SUMS && cat SHA256SUMS; \
	exit $$status

# Every level from a clean checkout, then the command and the project's own checks
signoff:
	rm -rf $(BUILD)/sxu_slice $(BUILD)/sxu_top $(BUILD)/stamps $(BUILD)/signoff
	$(MAKE) --no-print-directory layout-slice gds-slice views-slice
	$(MAKE) --no-print-directory layout-top gds-top views-top handoff
	@failed=0; \
	for step in signoff-slice signoff-top check-floorplan check-floorplan-top $(OWN_CHECKS) test-flat-timing; do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=1; echo "=== $$step FAILED"; }; \
	done; \
	test $$failed -eq 0

# Checks of every landing. The unit's mutant draw takes longer than all the other steps
# together, so it runs beside them with threads of its own once synthesis has written the
# netlists that the command's inputs name. The other steps run one after another.
CI_BESIDE := signoff-mutants-top
CI_BESIDE_AFTER := synth-top
CI_BESIDE_THREADS ?= 8
CI_STEPS := synth-slice synth-top signoff-design-slice signoff-bench-top place-slice-global equiv-slice early-slice early-top \
	test-floorplan check-floorplan test-floorplan-top check-floorplan-top test-rule-report test-slvt-share test-ir-top test-ir-sum \
	test-xcheck test-scan-shift

ci:
	@rm -f $(BUILD)/ci.result; \
	mkdir -p $(BUILD)/ci; \
	rm -f $(BUILD)/ci/$(CI_BESIDE).status; \
	passed=0; failed=0; beside=; beside_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	  if [ $$step = $(CI_BESIDE_AFTER) ]; then \
	    echo "=== $(CI_BESIDE) started with $(CI_BESIDE_THREADS) threads, log $(BUILD)/ci/$(CI_BESIDE).log"; \
	    beside_start=$$(date +%s); \
	    ( status=0; \
	      $(MAKE) --no-print-directory $(CI_BESIDE) THREADS=$(CI_BESIDE_THREADS) > $(BUILD)/ci/$(CI_BESIDE).log 2>&1 || status=$$?; \
	      echo $$status > $(BUILD)/ci/$(CI_BESIDE).status ) & \
	    beside=$$!; \
	  fi; \
	done; \
	echo "=== waiting for $(CI_BESIDE)"; \
	if [ -n "$$beside" ]; then wait $$beside || true; fi; \
	cat $(BUILD)/ci/$(CI_BESIDE).log; \
	if [ "$$(cat $(BUILD)/ci/$(CI_BESIDE).status 2>/dev/null)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "=== $(CI_BESIDE) passed in $$(( $$(date +%s) - beside_start )) s"; \
	else \
	  failed=$$((failed + 1)); echo "=== $(CI_BESIDE) FAILED in $$(( $$(date +%s) - beside_start )) s"; \
	fi; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci.result; \
	test $$failed -eq 0

# Pictures of the routed levels, and small copies of them for the README
$(BUILD)/sxu_slice/$(SLICE_FINAL).png: $(BUILD)/sxu_slice/$(SLICE_FINAL).def flow/slice/picture.tcl
	SLICE_PICTURE_STAGE=$(SLICE_FINAL) $(PNR_GUI_FREE) flow/slice/picture.tcl 2>&1 | tee $(BUILD)/sxu_slice/picture_final.log
	@test -s $@

$(BUILD)/sxu_top/final.png: $(BUILD)/sxu_top/$(TOP_FINAL).def $(SLICE_LEF) flow/top/picture.tcl
	TOP_PICTURE_STAGE=final $(PNR_GUI_FREE) flow/top/picture.tcl 2>&1 | tee $(BUILD)/sxu_top/picture_final.log
	@test -s $@

# Pictures of the routed levels with the spare groups marked
$(BUILD)/sxu_slice/final.spares.png: $(BUILD)/sxu_slice/$(SLICE_FINAL).def flow/slice/picture.tcl flow/spares.tcl
	PICTURE_SPARES=1 SLICE_PICTURE_STAGE=final $(PNR_GUI_FREE) flow/slice/picture.tcl 2>&1 | tee $(BUILD)/sxu_slice/picture_spares.log
	@test -s $@

$(BUILD)/sxu_top/final.spares.png: $(BUILD)/sxu_top/$(TOP_FINAL).def $(SLICE_LEF) flow/top/picture.tcl flow/spares.tcl
	PICTURE_SPARES=1 TOP_PICTURE_STAGE=final $(PNR_GUI_FREE) flow/top/picture.tcl 2>&1 | tee $(BUILD)/sxu_top/picture_spares.log
	@test -s $@

doc-pictures: pictures $(BUILD)/sxu_slice/$(SLICE_FINAL).png $(BUILD)/sxu_top/final.png \
	$(BUILD)/sxu_slice/final.spares.png $(BUILD)/sxu_top/final.spares.png
	convert $(BUILD)/sxu_top/$(TOP_PLACED).png -resize 800x doc/images/unit_placed.png
	convert $(BUILD)/sxu_slice/$(SLICE_PLACED).png -resize 400x doc/images/slice_placed.png
	convert $(BUILD)/sxu_slice/$(SLICE_FINAL).png -resize 400x doc/images/slice_routed.png
	convert $(BUILD)/sxu_top/final.png -resize 800x doc/images/unit_routed.png
	convert $(BUILD)/sxu_slice/final.spares.png -resize 600x doc/images/slice_spares.png
	convert $(BUILD)/sxu_top/final.spares.png -resize 1600x doc/images/unit_spares.png

# Spare maps of the routed levels, which the finish stages write, kept in doc/spares/
.PHONY: spare-maps
spare-maps: $(BUILD)/sxu_slice/$(SLICE_FINAL).def $(BUILD)/sxu_top/$(TOP_FINAL).def
	@mkdir -p doc/spares
	@for level in sxu_slice sxu_top; do \
	  { echo "# Generated by write_spare_map (flow/spares.tcl) in the finish stage of $$level. Renew it with make spare-maps."; \
	    cat $(BUILD)/$$level/spares.csv; } > doc/spares/$$level.csv; \
	  echo "doc/spares/$$level.csv: $$(( $$(wc -l < doc/spares/$$level.csv) - 2 )) spares"; \
	done
include $(wildcard checks/*.mk)
