# Team tools, their options and the recipes that call them

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis
# $(1) output folder, $(2) constraints, $(3) sources. The note FLOW-040 gives the slack that
# synthesis expects after layout.
# Synthesis maps to LVT alone; the layout's repair may still use SLVT, so equivalence reads both.
SYNTH_VT ?= LVT
LAYOUT_VT = LVT,SLVT
synthesize = $(SYNTH_EXE) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl \
  out=$(1) bins=$(NUM_BINS) threads=$(NUM_CORES) vt=$(SYNTH_VT) sdc=$(2) $(3) > $(1)/synth.log 2>&1 \
  && grep -h '\[FLOW-040\]' $(1)/synth.log > $(1)/estimate_note.txt
# The same, built like an earlier run whose folder is $(4), for a netlist that is to be proved against
# that run's netlist
synthesize_like = $(call synthesize,$(1),$(2),like=$(4)/choices.txt $(3))

# Equivalence reference from the RTL
# $(1) output file, $(2) sources. The scan outputs are tied low in the RTL and driven by the chains in
# the layout, so they are taken off both sides.
EQUIV_LIBS = $(foreach vt,$(subst $(comma), ,$(LAYOUT_VT)),$(foreach group,SEQ AO INVBUF OA SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
comma := ,
equivalence_reference = $(SYNTH_EXE) ref --top demod $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  -G NUM_BINS=$(NUM_BINS) --remove-port scan_out --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1

# Reference from a synthesized netlist, for a proof between two netlists
netlist_reference = $(SYNTH_EXE) ref --top demod $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1

# Equivalence job
# The job must run in its real folder, and the inputs lie in its folder in/ (ref.v, ref.v.boxes,
# net.v, stages/). Both clocks are listed, so the control rule is off and crossings are left to
# sign-off. scan_en = 0 puts the scan flops and clock gates in functional mode. The resets are named,
# because without them the netlist may start in a state that the RTL cannot reach.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'demod'
verilog_design2_top: 'demod'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, hresetn: 0}
reset_cycles: 4
$(EQUIV_HINTS)
threads: $(NUM_CORES)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
space := $(empty) $(empty)
EQUIV_WALL_S ?= 900
# A proof between two netlists takes no stages.
EQUIV_HINTS = hints: ['in/stages']
prove_equivalence = cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1

# Simulator
# $(1) log, $(2) top module, $(3) sources and plusargs. Netlists run without their specify blocks.
SIM_SEED ?= 1
simulate = $(SIM_EXE) sim --top $(2) --seed $(SIM_SEED) $(3) > $(1) 2>&1
simulate_netlist = $(SIM_EXE) sim --top $(2) --seed $(SIM_SEED) -nospecify $(3) > $(1) 2>&1
