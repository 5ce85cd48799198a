# ECO revision of demod: link on the south edge and the B0 port budgets, on the routed base

.PHONY: eco eco-equivalence eco-check-scan eco-check-vt eco-check-util eco-check-clock eco-checks eco-signoff

ECO_RESULTS := $(FLOW_WORK)/results/asap7/demod/eco
ECO_BUILD := $(BUILD)/eco
ECO_SDC := constraints/eco/flow.sdc
ECO_INPUTS := eco/eco.tcl eco/link_pins.txt $(wildcard constraints/eco/*.sdc) constraints/func.sdc
# Instances added or moved, in percent of the base's without fill and tap cells
ECO_LIMIT_PCT = 2

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=eco \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(ECO_INPUTS)
	rm -rf $(ECO_RESULTS)
	ECO_BASE=$(abspath $(RESULTS)) ECO_SDC=$(abspath $(ECO_SDC)) ECO_PINS=$(abspath eco/link_pins.txt) \
	ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb \
  $(ECO_RESULTS)/6_eco_equivalence.v $(ECO_RESULTS)/scan_chains.txt: $(ECO_RESULTS)/6_final.gds

# Equivalence of the ECO netlist with the RTL
ECO_EQUIV_DIR := $(shell mkdir -p build && realpath build)/demod/eco/equivalence

eco-equivalence: $(ECO_RESULTS)/6_eco_equivalence.v $(SYNTH_DIR)/demod.v
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(call equivalence_reference,$(ECO_EQUIV_DIR)/in/ref.v,$(RTL_FILES))
	cp $(ECO_RESULTS)/6_eco_equivalence.v $(ECO_EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(ECO_EQUIV_DIR)/job.yaml
	$(call prove_equivalence,$(ECO_EQUIV_DIR)) || { tail -5 $(ECO_EQUIV_DIR)/run.log; false; }
	tail -1 $(ECO_EQUIV_DIR)/run.log

# Own checks on the ECO layout
eco-check-scan: $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt
	$(MAKE) check-scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
	  SCAN_DIR=$(ECO_BUILD)/scan

eco-check-vt: $(ECO_RESULTS)/6_final.def
	$(MAKE) check-vt VT_DESIGN=$(ECO_RESULTS)/6_final.def

eco-check-util: $(ECO_RESULTS)/6_final.def
	$(MAKE) check-util UTIL_DEF=$(ECO_RESULTS)/6_final.def UTIL_MIN_PCT=48 UTIL_MAX_PCT=59.5

ECO_SIGNOFF_PARASITICS = build/signoff/demod_eco/parasitics

# The clock report reads the slow corner's parasitics of the ECO's sign-off run, so that run comes first.
eco-check-clock: $(ECO_RESULTS)/6_final.odb
	spef=$$(ls $(ECO_SIGNOFF_PARASITICS)/SS*.spef | head -1); \
	test -n "$$spef" || { echo "no slow corner parasitics in $(ECO_SIGNOFF_PARASITICS)"; false; }; \
	$(MAKE) check-clock CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_DIR=$(ECO_BUILD)/clock CLOCK_SPEF=$$spef

# Sign-off of the ECO revision, then its own checks
eco-checks:
	status=0; \
	for check in eco-equivalence eco-check-scan eco-check-vt eco-check-util eco-check-clock; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

eco-signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/demod_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
