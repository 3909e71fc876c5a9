# Tool bindings

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk
SYNTH_VT ?= RVT LVT
export SYNTH_VT

# Place and route: $(PNR) script.tcl
PNR_EXE ?= laypnr
PNR ?= $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# Simulation
SIM ?= poppy

# Equivalence
EQUIV ?= eqcheck
EQUIV_SCRIPT := $(TOOLS_DIR)/equiv.sh
EQUIV_INPUTS := $(EQUIV_SCRIPT) $(TOOLS_DIR)/equiv_netlist.tcl $(TOOLS_DIR)/tools.mk

# Pictures and other steps that the router cannot draw
PNR_GUI_FREE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# Synthesize one level: top, output folder, SDC, sources, black boxes
define synthesize
mkdir -p $(2)
printf '%s\n' $(4) > $(2)/files.f
THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(2)/files.f "$(5)" 2>&1 | tee $(2)/synth.log
endef

# Simulate the testbench once: file list, tops, seed, plus arguments
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
define simulate
$(SIM) sim -f $(1) -v $(KIT_CELL_MODELS) $(addprefix --top ,$(2)) --seed $(3) $(4)
endef

# Prove a placed level equal to its RTL: top, placed DEF, work folder, sources
define prove_equivalence
THREADS=$(THREADS) PNR="$(PNR)" SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" bash $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4)
endef

# See that every tool is installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR_EXE) $(SIM) $(EQUIV) openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $$($(SYNTH) --version 2>&1 | head -1); $$($(PNR_EXE) -version 2>&1 | tail -1); $$($(EQUIV) --version 2>&1 | head -1)"

# Simulate a gate netlist with the kit's cell models: file list, top, cell libraries
define simulate_netlist
$(SIM) sim -f $(1) $(addprefix -v ,$(3)) -nospecify --threads $(THREADS) --top $(2) --seed 1
endef
