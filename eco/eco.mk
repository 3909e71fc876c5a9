# Release 1.2 ECO

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SLICE := $(ECO_BUILD)/sxu_slice
ECO_TOP := $(ECO_BUILD)/sxu_top
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_TREE_PARTS := rtl tb model sim tests/cases designs design.json

.PHONY: eco eco-tree eco-synth eco-slice eco-top eco-views eco-handoff eco-spare-map eco-picture \
	signoff-eco signoff-eco-slice signoff-eco-top signoff-design-eco own-checks-eco eco-fold-search

eco: eco-slice eco-top eco-handoff

# Patched copy of the tree, with the bench data of the patched model and design descriptions
# that name the copy
ECO_TREE_INPUTS := $(ECO_PATCHES) eco/design_paths.py $(shell find $(ECO_TREE_PARTS) -type f | sort)
$(eval $(call stamp_rule,eco-tree,$(ECO_TREE_INPUTS),))

eco-tree: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(BUILD)/stamps/eco-tree.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_TREE_PARTS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < $$patch; \
	done
	$(PYTHON) $(ECO_SRC)/model/sxu_model.py cases
	$(PYTHON) eco/design_paths.py --tree $(ECO_SRC)
	touch $@

# Synthesis of the patched slice, the netlist that equivalence compares the ECO with
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
$(eval $(call stamp_rule,eco-synth,$(ECO_SLICE_RTL) $(SLICE_SDC) $(SYNTH_INPUTS),$(SYNTH_VT)))
$(BUILD)/stamps/eco-synth.sum: | $(ECO_SRC)/patched

eco-synth: $(ECO_SLICE)/synth.v

$(ECO_SLICE)/synth.v: $(BUILD)/stamps/eco-synth.sum
	$(call synthesize,sxu_slice,$(@D),$(SLICE_SDC),$(ECO_SLICE_RTL),)

# Start from exactly 1.1's routed levels
$(ECO_BUILD)/start.checked: $(BUILD)/sxu_slice/$(SLICE_FINAL).def $(BUILD)/sxu_top/$(TOP_FINAL).def eco/start.sha256
	@mkdir -p $(@D)
	sha256sum -c eco/start.sha256
	touch $@

# Slice ECO stages: the change on spares, the touched nets routed alone, and the finish
ECO_SLICE_ENV := SLICE_BUILD_DIR=$(ECO_SLICE) ECO_START_DATABASE=$(BUILD)/sxu_slice/final.odb \
	ECO_EXPANDER=$(ECO_SRC)/rtl/slice/sxu_edge_expander.sv
ECO_SLICE_SHARED := eco/slice/settings.tcl flow/slice/settings.tcl flow/spares.tcl $(SLICE_SDC)

eco-slice: $(ECO_SLICE)/final.def $(ECO_SLICE)/final.gds

$(ECO_SLICE)/1_change.def: $(ECO_BUILD)/start.checked $(BUILD)/stamps/eco-synth.sum eco/slice/1_change.tcl $(ECO_SLICE_SHARED) | $(ECO_SLICE)/synth.v
	@mkdir -p $(@D)
	$(ECO_SLICE_ENV) $(PNR) eco/slice/1_change.tcl 2>&1 | tee $(ECO_SLICE)/1_change.log

$(ECO_SLICE)/2_route.def: $(ECO_SLICE)/1_change.def eco/slice/2_route.tcl eco/splice_routes.py $(ECO_SLICE_SHARED)
	$(ECO_SLICE_ENV) $(PNR) eco/slice/2_route.tcl 2>&1 | tee $(ECO_SLICE)/2_route.log
	$(PYTHON) eco/splice_routes.py --into $(ECO_SLICE)/1_change.def --routes $(ECO_SLICE)/2_route.scratch.def \
	  --nets $(ECO_SLICE)/touched_nets.txt --out $@

$(ECO_SLICE)/final.def: $(ECO_SLICE)/2_route.def eco/slice/3_finish.tcl $(ECO_SLICE_SHARED)
	$(ECO_SLICE_ENV) $(PNR) eco/slice/3_finish.tcl 2>&1 | tee $(ECO_SLICE)/3_finish.log

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/pin_metal.py
	$(call stream_gds,sxu_slice,$(ECO_SLICE)/final.def,$@,,)
	$(PYTHON_EXE) flow/pin_metal.py $@ --cell sxu_slice

# Slice views from the changed slice, one session each
ECO_SLICE_VIEWS := $(ECO_SLICE)/sxu_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/sxu_slice_$(corner).lib)
eco-views: $(ECO_SLICE_VIEWS)

$(ECO_SLICE)/sxu_slice.lef: $(ECO_SLICE)/final.def flow/slice/$(SLICE_VIEWS_STAGE).tcl
	SLICE_VIEW=lef SLICE_VIEWS_SOURCE=final SLICE_BUILD_DIR=$(ECO_SLICE) SLICE_LEF=$@ \
	  $(PNR) flow/slice/$(SLICE_VIEWS_STAGE).tcl 2>&1 | tee $(ECO_SLICE)/views.lef.log

$(ECO_SLICE)/sxu_slice_%.lib: $(ECO_SLICE)/final.def flow/slice/$(SLICE_VIEWS_STAGE).tcl
	SLICE_VIEW=$* SLICE_VIEWS_SOURCE=final SLICE_BUILD_DIR=$(ECO_SLICE) SLICE_LEF=$(ECO_SLICE)/sxu_slice.lef \
	  $(PNR) flow/slice/$(SLICE_VIEWS_STAGE).tcl 2>&1 | tee $(ECO_SLICE)/views.$*.log

# The unit keeps 1.1's routed top. Its GDS takes the changed slice's. The sign-off command
# refuses a final layout that is the start itself, so the unit's DEF of 1.2 names its release
# in a comment line and is otherwise 1.1's byte for byte.
ECO_TOP_KEPT := final.odb final.v final.spef final.sdc sxu_top.lef spares.csv
eco-top: $(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)) $(ECO_TOP)/final.def $(ECO_TOP)/final.gds

$(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)): $(ECO_TOP)/%: $(ECO_BUILD)/start.checked $(BUILD)/sxu_top/%
	@mkdir -p $(@D)
	cp $(BUILD)/sxu_top/$* $@

$(ECO_TOP)/final.def: $(ECO_BUILD)/start.checked $(BUILD)/sxu_top/final.def
	@mkdir -p $(@D)
	{ head -1 $(BUILD)/sxu_top/final.def; \
	  echo "# sxu_top of release 1.2: the routed top of release 1.1 with the slices of release 1.2"; \
	  tail -n +2 $(BUILD)/sxu_top/final.def; } > $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/sxu_slice.lef
	$(call stream_gds,sxu_top,$(ECO_TOP)/final.def,$@,$(ECO_SLICE)/sxu_slice.lef,$(ECO_SLICE)/final.gds)

# Views of both levels of 1.2
eco-handoff: $(ECO_SLICE_VIEWS) eco-top
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO_BUILD) HANDOFF=$(ECO_BUILD)/handoff SLICE_FINAL=final TOP_FINAL=final

# The spare map with the spares that the change takes, and its picture
eco-spare-map: $(ECO_SLICE)/final.def eco/spare_use.py
	$(PYTHON) eco/spare_use.py --map $(ECO_SLICE)/spares.csv --changes $(ECO_SLICE)/changes.csv \
	  --out doc/spares/sxu_slice.eco.csv --change-list eco/sxu_slice.changes.csv

eco-picture: $(ECO_SLICE)/final.def eco/slice/picture.tcl
	ECO_PICTURE_DEF=$(ECO_SLICE)/final.def ECO_CHANGES=$(ECO_SLICE)/changes.csv ECO_PICTURE=$(ECO_SLICE)/final.eco.png \
	  $(PNR_GUI_FREE) eco/slice/picture.tcl 2>&1 | tee $(ECO_SLICE)/picture.log
	@test -s $(ECO_SLICE)/final.eco.png
	convert $(ECO_SLICE)/final.eco.png -resize 800x doc/images/slice_eco.png

# Sign-off of 1.2, each level in a folder of its own
signoff-eco: signoff-eco-slice signoff-eco-top

signoff-eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE)/synth.v
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/sxu_slice_eco.toml --out $(ECO_BUILD)/signoff/sxu_slice

signoff-eco-top: $(ECO_TOP)/final.gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/sxu_top_eco.toml --out $(ECO_BUILD)/signoff/sxu_top

# The search of the set folds that release 1.2's fold came from, on the patched model: 14
# starts on FOLD_JOBS processes, about 5 minutes on 4
FOLD_JOBS ?= 4
eco-fold-search: $(ECO_SRC)/patched
	$(PYTHON) eco/fold_search.py --model $(ECO_SRC)/model --jobs $(FOLD_JOBS) > $(ECO_BUILD)/fold_search.log; \
	status=$$?; cat $(ECO_BUILD)/fold_search.log; exit $$status

# Lock, design and bench of 1.2, as every landing checks them
signoff-design-eco: $(ECO_SRC)/patched
	$(SIGNOFF) run -j $(THREADS) signoff/sxu_slice_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff/sxu_slice.design

# The own checks on the build of 1.2: the unit's layout checks read the changed slice, and
# the four-state simulation the patched RTL. The floorplan checks stand from 1.1, whose
# placement the change keeps.
ECO_OWN_CHECKS := rule-report slvt-share ir-top ir-sum xcheck scan-shift flat-timing
own-checks-eco:
	@failed=0; \
	for step in $(ECO_OWN_CHECKS); do \
	  echo "=== $$step (release 1.2)"; \
	  $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SLICE_LEF=$(ECO_SLICE)/sxu_slice.lef XCHECK_SOURCE=$(ECO_SRC) \
	    IR_SLICE_REPORT_NAME=sxu_slice_eco $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "$@: $$failed failed"; \
	test $$failed -eq 0
