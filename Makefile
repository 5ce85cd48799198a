# Build and check targets of demod

NUM_BINS ?= 4
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= flow/config.mk

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

BUILD := build/demod
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
CHECK_DIR := $(BUILD)/checks
EQUIV_DIR := $(shell mkdir -p build && realpath build)/demod/equivalence
FLOW_WORK ?= build/flow
RESULTS := $(FLOW_WORK)/results/asap7/demod/base
REPORTS := $(FLOW_WORK)/reports/asap7/demod/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=base \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place route gds equivalence early check-layout pictures pictures-routed signoff test FORCE
all: gds eco

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a checkout that leaves the
# sources as they were does not redo a stage, and one that changes them does, whatever the dates.
define hash_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call hash_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,bins=$(NUM_BINS) vt=$(SYNTH_VT))

# The scripts of the clock tree and routing stages are inputs of routing alone, so a change there
# keeps the placement.
CTS_SCRIPTS = flow/cts.tcl flow/scan_leaves.tcl flow/hold_launch.tcl scripts/repair_after_cts.tcl \
  scripts/hold_table.tcl

$(STAMPS)/layout: FORCE
	$(call hash_stamp,$(filter-out $(CTS_SCRIPTS),$(wildcard flow/*.mk flow/*.tcl)) $(FLOW_CONFIG) $(SDC_FILES) tools/tools.mk tools/layout.mk tools/layout_hook.tcl,cores=$(NUM_CORES))

$(STAMPS)/route: FORCE
	$(call hash_stamp,$(CTS_SCRIPTS),)

$(STAMPS)/checks: FORCE
	$(call hash_stamp,scripts/check_placed.tcl $(SDC_FILES),)

# Synthesis
synth: $(SYNTH_DIR)/demod.v

$(SYNTH_DIR)/demod.v: $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/flow.sdc,$(RTL_FILES)) || { tail -20 $(SYNTH_DIR)/synth.log; false; }
	cat $(SYNTH_DIR)/estimate_note.txt $(SYNTH_DIR)/summary.txt

# Layout
floorplan: $(RESULTS)/2_floorplan.odb
place: $(CHECK_DIR)/placed.def
route: $(RESULTS)/5_route.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/demod.v $(STAMPS)/layout
	$(ORFS) do-yosys do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# Placement checks, and the placed DEF and netlist for sign-off and equivalence
$(CHECK_DIR)/placed.def: $(RESULTS)/3_place.odb $(STAMPS)/checks
	rm -rf $(CHECK_DIR)
	CHECK_DIR=$(abspath $(CHECK_DIR)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_checks

$(RESULTS)/5_route.odb: $(RESULTS)/3_place.odb $(STAMPS)/route
	$(ORFS) do-cts do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Equivalence of the placed netlist with the RTL
equivalence: $(CHECK_DIR)/placed.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR)/in/ref.v,$(RTL_FILES))
	cp $(CHECK_DIR)/placed_equivalence.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIV_DIR)/job.yaml
	$(call prove_equivalence,$(EQUIV_DIR)) || { tail -5 $(EQUIV_DIR)/run.log; false; }
	tail -1 $(EQUIV_DIR)/run.log

export EQUIVALENCE_JOB = $(equivalence_job)

# Early sign-off of the constraints and taps on the placed design
early: $(CHECK_DIR)/placed.def
	signoff run signoff/demod.toml --early $(CHECK_DIR)/placed.def

# Floorplan and scan targets of the placed design
check-layout: $(CHECK_DIR)/placed.def
	scripts/check_layout --config $(FLOW_CONFIG) --floorplan $(RESULTS)/2_1_floorplan.def \
	  --netlist $(RESULTS)/1_2_yosys.v --limits signoff/demod.limits.toml $(CHECK_DIR)/placed.def

# Pictures of the placed layout for the documents
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

pictures: $(CHECK_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CHECK_DIR)/placed.def LAYOUT_LEFS="$(PICTURE_LEFS)" IMAGE_DIR=doc/images \
	  openroad -no_init -no_splash -exit scripts/layout_pictures.tcl

pictures-routed: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_LEFS="$(PICTURE_LEFS)" IMAGE_DIR=doc/images \
	  IMAGE_STAGE=routed openroad -no_init -no_splash -exit scripts/layout_pictures.tcl
	scripts/congestion_map --def $(RESULTS)/6_final.def --report $(REPORTS)/congestion.rpt \
	  doc/images/demod_congestion.png

include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk

# Sign-off of both revisions, then the project's own checks of each. The layouts are
# built first, the sign-off runs go SIGNOFF_PARALLEL at a time, and every step runs, so that any
# failure fails the target. Utilization at the end is held to at most the 24% growth that the plan
# allows for repair, the tree and scan (48% to 59.5%). The floorplan reports the starting figure.
SIGNOFF_CORES ?= 8
SIGNOFF_PARALLEL ?= 2
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = demod demod_eco
SIGNOFF_PARASITICS = build/signoff/demod/parasitics
SIGNOFF_LOGS = build/signoff-logs

.PHONY: layouts base-checks $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

layouts: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$*.log 2>&1 \
	  || status=1; tail -4 $(SIGNOFF_LOGS)/$*.log; exit $$status

base-checks:
	status=0; \
	for check in check-bins7 check-xstate check-vt check-scan; do $(MAKE) $$check || status=1; done; \
	$(MAKE) check-util UTIL_DEF=$(RESULTS)/6_final.def UTIL_MIN_PCT=48 UTIL_MAX_PCT=59.5 || status=1; \
	$(MAKE) check-clock CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$$(ls $(SIGNOFF_PARASITICS)/SS*.spef | head -1) || status=1; \
	exit $$status

signoff: layouts
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) || status=1; \
	for checks in base-checks eco-checks; do $(MAKE) $$checks || status=1; done; \
	exit $$status

# Continuous integration
test:
	python3 -m pytest -q model
	signoff run signoff/demod.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES)
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-layout
	$(MAKE) check-bins7
