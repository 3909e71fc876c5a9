# Scan shift and flat timing checks

OWN_CHECKS += scan-shift flat-timing
OWN_CHECK_TESTS += test-scan-shift test-flat-timing

CHECK_WORK ?= $(BUILD)/checks

# Each check reads a level's routed database once it exists, else its placed one
SLICE_CHECK_DATABASE ?= $(firstword $(wildcard $(BUILD)/sxu_slice/final.odb) $(BUILD)/sxu_slice/$(SLICE_PLACED).odb)
TOP_CHECK_DATABASE ?= $(firstword $(wildcard $(BUILD)/sxu_top/final.odb) $(BUILD)/sxu_top/$(TOP_PLACED).odb)
SLICE_CHECK_NETLIST ?= $(CHECK_WORK)/netlist/sxu_slice.v
TOP_CHECK_NETLIST ?= $(CHECK_WORK)/netlist/sxu_top.v

.PHONY: scan-shift scan-shift-slice scan-shift-unit test-scan-shift \
	flat-timing flat-timing-func-ss flat-timing-func-ff flat-timing-shift-ss flat-timing-shift-ff test-flat-timing

# Netlists from the databases
$(SLICE_CHECK_NETLIST): $(SLICE_CHECK_DATABASE) checks/scan/write_netlist.tcl
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PNR) checks/scan/write_netlist.tcl

$(TOP_CHECK_NETLIST): $(TOP_CHECK_DATABASE) checks/scan/write_netlist.tcl
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PNR) checks/scan/write_netlist.tcl

# Scan shift simulation
KIT_CELL_LIBRARIES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MODELS := sim/macros/fakeregfile_64x64.sv sim/macros/fakeram_256x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv

# Trace, shift and judge one level: top, work folder, netlists, ring chains
define scan_shift
$(if $(filter undefined,$(origin simulate_netlist)),$(error simulate_netlist is not bound in tools/tools.mk))
@mkdir -p $(2)
$(PYTHON) checks/scan/scan_chains.py trace --top $(1) $(addprefix --netlist ,$(3)) \
  --models $(KIT_CELL_LIBRARIES) $(SCAN_MODELS) --sources $(SCAN_MODELS) checks/scan/scan_shift_tb.sv \
  --ring-chains $(4) --work $(2)
@start=$$(date +%s%N); \
if $(call simulate_netlist,$(2)/files.f,scan_shift_tb,$(KIT_CELL_LIBRARIES)) > $(2)/simulation.log 2>&1; then \
  echo "scan shift: simulated in $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log $(2)/simulation.log"; \
else \
  tail -20 $(2)/simulation.log; \
  echo "FAIL scan_shift: the simulator stopped with an error ($(2)/simulation.log)"; \
  exit 1; \
fi
$(PYTHON) checks/scan/scan_chains.py judge --work $(2) --log $(2)/simulation.log
endef

scan-shift: scan-shift-slice scan-shift-unit

scan-shift-slice: $(SLICE_CHECK_NETLIST)
	$(call scan_shift,sxu_slice,$(CHECK_WORK)/scan/sxu_slice,$(SLICE_CHECK_NETLIST),1)

scan-shift-unit: $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)
	$(call scan_shift,sxu_top,$(CHECK_WORK)/scan/sxu_top,$(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST),2)

test-scan-shift:
	$(PYTHON) tests/checks/test_scan_shift.py BUILD=$(BUILD)

# Parasitics of each level
$(CHECK_WORK)/timing/sxu_slice.spef: $(SLICE_CHECK_DATABASE) checks/timing/extract.tcl
	EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(PNR) checks/timing/extract.tcl

$(CHECK_WORK)/timing/sxu_top.spef: $(TOP_CHECK_DATABASE) checks/timing/extract.tcl
	EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(PNR) checks/timing/extract.tcl

# Flat timing of the unit with every slice, by mode and corner
# The skew limit is the specification's core_clk skew across the hierarchy.
FLAT_SKEW_LIMIT ?= 100
FLAT_TOP_NETLIST ?= $(TOP_CHECK_NETLIST)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(SLICE_CHECK_NETLIST) $(CHECK_WORK)/timing/sxu_top.spef $(CHECK_WORK)/timing/sxu_slice.spef

flat-timing: flat-timing-func-ss flat-timing-func-ff flat-timing-shift-ss flat-timing-shift-ff

# Each level's parasitics come from its sign-off run where one exists, as sign-off extracts
# them for each corner; else from the project's own extraction of the routed database.
flat-timing-func-ss flat-timing-func-ff flat-timing-shift-ss flat-timing-shift-ff: flat-timing-%: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_WORK)/timing
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	upper=$$(echo $$corner | tr a-z A-Z); \
	for level in sxu_top sxu_slice; do \
	  signoff_spef=$(BUILD)/signoff/$$level/parasitics/$$upper.spef; \
	  if [ -s $$signoff_spef ]; then \
	    cp $$signoff_spef $(CHECK_WORK)/timing/$$level.$$upper.spef; \
	    echo extracted > $(CHECK_WORK)/timing/$$level.$$upper.spef.kind; \
	    echo "flat timing: $$level parasitics from sign-off, $$signoff_spef"; \
	  else \
	    cp $(CHECK_WORK)/timing/$$level.spef $(CHECK_WORK)/timing/$$level.$$upper.spef; \
	    cp $(CHECK_WORK)/timing/$$level.spef.kind $(CHECK_WORK)/timing/$$level.$$upper.spef.kind; \
	    echo "flat timing: $$level parasitics from the project's extraction"; \
	  fi; \
	done; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/sxu_top.$$mode.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_CHECK_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_WORK)/timing/sxu_top.$$upper.spef FLAT_SLICE_SPEF=$(CHECK_WORK)/timing/sxu_slice.$$upper.spef \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_REPORT_DIR=$(CHECK_WORK)/timing \
	  $(PNR) checks/timing/flat_timing.tcl 2>&1 | tee $(CHECK_WORK)/timing/flat_timing_$*.log

test-flat-timing:
	$(PYTHON) tests/checks/test_flat_timing.py BUILD=$(BUILD)
