# Carrier-loop change as a functional ECO on both routed revisions
# The build no longer includes this file: the RTL carries the pull-in rule since the carrier loop
# and four repairs were laid out together. It runs as it stands at commit 04ebb8f.

.PHONY: carrier-sources carrier-synth carrier-cone carrier-netlist carrier eco-carrier \
  carrier-rtl-equivalence carrier-netlist-equivalence carrier-equivalence eco-carrier-equivalence carrier-checks eco-carrier-checks carrier-signoff \
  eco-carrier-signoff

CARRIER_DIR := eco/carrier
CARRIER_PATCHES := $(CARRIER_DIR)/rtl.patch $(wildcard $(CARRIER_DIR)/tb.patch)
CARRIER_COPY := build/carrier/src
CARRIER_DESIGN := build/carrier/design.json
CARRIER_BUILD := $(BUILD)/carrier
CARRIER_STAMPS := $(CARRIER_BUILD)/stamps
CARRIER_SYNTH_DIR := $(CARRIER_BUILD)/synth
CARRIER_CONE := $(CARRIER_BUILD)/cone/cone.tcl
CARRIER_RESULTS := $(FLOW_WORK)/results/asap7/demod/carrier
ECO_CARRIER_RESULTS := $(FLOW_WORK)/results/asap7/demod/eco_carrier
CARRIER_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv model/*.py) \
  $(shell find tests -type f 2>/dev/null)) design.json
# New cells and nets of the cone carry this prefix.
CARRIER_PREFIX := carrier_eco_

# Patched copy of the sources
# The 8-PSK cases are written again by the model under the pull-in rule, the bin-edge case among
# them; the other cases are the released ones, which the rule does not change.
CARRIER_CASES := d8psk d8psk_edge
# A hunk that needs fuzz fails, so a patch never lands on lines that have moved under it.
$(CARRIER_STAMPS)/sources: FORCE
	$(call hash_stamp,$(CARRIER_SOURCES) $(CARRIER_PATCHES) $(CARRIER_DIR)/patched_design.py,$(CARRIER_PATCHES))

carrier-sources: $(CARRIER_DESIGN)

$(CARRIER_DESIGN): $(CARRIER_STAMPS)/sources
	rm -rf $(CARRIER_COPY) $@
	mkdir -p $(CARRIER_COPY)
	cp -r rtl tb tests model design.json $(CARRIER_COPY)/
	for patch in $(CARRIER_PATCHES); do \
	  patch -d $(CARRIER_COPY) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; rm -rf $(CARRIER_COPY); false; }; \
	done
	python3 $(CARRIER_COPY)/model/gen_cases.py --loop-rule pull_in $(CARRIER_CASES) \
	  --out $(CARRIER_COPY)/tests/cases > $(CARRIER_COPY)/gen_cases.log
	python3 $(CARRIER_DIR)/patched_design.py --design design.json --copy $(CARRIER_COPY) --output $@

# Synthesis of the patched RTL, with the base's recipe
# The stamp reads the patched copies, so a change of the testbench alone keeps the netlist.
$(CARRIER_STAMPS)/synth: $(CARRIER_DESIGN) FORCE
	$(call hash_stamp,$$(ls $(CARRIER_COPY)/rtl/*.sv | sort) $(SDC_FILES) tools/synth.tcl tools/tools.mk,bins=$(NUM_BINS) vt=$(SYNTH_VT))

carrier-synth: $(CARRIER_SYNTH_DIR)/demod.v

$(CARRIER_SYNTH_DIR)/demod.v: $(CARRIER_STAMPS)/synth
	rm -rf $(CARRIER_SYNTH_DIR)
	mkdir -p $(CARRIER_SYNTH_DIR)
	$(call synthesize,$(CARRIER_SYNTH_DIR),constraints/flow.sdc,$$(ls $(CARRIER_COPY)/rtl/*.sv | sort)) || \
	  { tail -20 $(CARRIER_SYNTH_DIR)/synth.log; false; }
	cat $(CARRIER_SYNTH_DIR)/estimate_note.txt $(CARRIER_SYNTH_DIR)/summary.txt

# Synthesis of the patched RTL built like the released netlist
# The proof of the changed revisions steps through this netlist. Its operators, the DC fit's
# products among them, take the form that they have in the released netlist, where the plain
# synthesis above builds some in another form that the proof between the two netlists can't
# follow. The scan outputs are taken off a copy for the proof.
CARRIER_LIKE_DIR := $(CARRIER_BUILD)/like

$(CARRIER_LIKE_DIR)/demod.v: $(CARRIER_STAMPS)/synth $(SYNTH_DIR)/demod.v
	rm -rf $(CARRIER_LIKE_DIR)
	mkdir -p $(CARRIER_LIKE_DIR)
	$(call synthesize_like,$(CARRIER_LIKE_DIR),constraints/flow.sdc,$$(ls $(CARRIER_COPY)/rtl/*.sv | sort),$(SYNTH_DIR)) \
	  || { tail -20 $(CARRIER_LIKE_DIR)/synth.log; false; }
	python3 $(CARRIER_DIR)/drop_port.py --port scan_out $@ $(CARRIER_LIKE_DIR)/demod_equivalence.v

# Changed cones, as edits of the routed layout
# The base's synthesized netlist is the old side for both revisions, since the ECO revision
# changed no logic.
carrier-cone: $(CARRIER_CONE)

$(CARRIER_CONE): $(CARRIER_SYNTH_DIR)/demod.v $(RESULTS)/1_2_yosys.v $(CARRIER_DIR)/cone_patch.py
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 $(CARRIER_DIR)/cone_patch.py --old $(RESULTS)/1_2_yosys.v --new $(CARRIER_SYNTH_DIR)/demod.v \
	  $(foreach lib,$(EQUIV_LIBS),--liberty $(lib)) --prefix $(CARRIER_PREFIX) \
	  --report $(@D)/cone_report.txt --output $@.new
	mv $@.new $@

# The flow writes the synthesized netlist and its database in the floorplan step.
$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb: $(RESULTS)/2_floorplan.odb ;

CARRIER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# Synthesized netlist of the changed revisions
# The same edits on the released synthesized netlist: every register and gate outside the changed
# cone stays as synthesis made it, which is what the routed revisions carry. Sign-off compares the
# routed netlists with this one, and this one with the patched RTL.
CARRIER_NETLIST := $(CARRIER_BUILD)/netlist/demod.v

carrier-netlist: $(CARRIER_NETLIST)

$(CARRIER_NETLIST): $(CARRIER_CONE) $(RESULTS)/1_synth.odb $(CARRIER_DIR)/netlist_edit.tcl $(CARRIER_DIR)/sweep.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	NETLIST_START=$(abspath $(RESULTS))/1_synth.odb ECO_CONE=$(abspath $(CARRIER_CONE)) NETLIST_OUT=$(abspath $@).new \
	NETLIST_EQUIV_OUT=$(abspath $(@D))/demod_equivalence.v \
	  $(CARRIER_ORFS) FLOW_VARIANT=carrier_netlist run RUN_SCRIPT=$(CURDIR)/$(CARRIER_DIR)/netlist_edit.tcl \
	  RUN_LOG_NAME_STEM=1_carrier_netlist > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; false; }
	grep "^Netlist edit:" $(@D)/edit.log
	mv $@.new $@

# Layout ECO on the routed base and on the routed ECO revision
CARRIER_INPUTS := $(CARRIER_DIR)/eco.tcl $(CARRIER_DIR)/sweep.tcl $(CARRIER_CONE)

carrier: $(CARRIER_RESULTS)/6_final.gds
eco-carrier: $(ECO_CARRIER_RESULTS)/6_final.gds

$(CARRIER_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(CARRIER_INPUTS) $(SDC_FILES)
	rm -rf $(CARRIER_RESULTS) $(FLOW_WORK)/reports/asap7/demod/carrier
	ECO_START=$(abspath $(RESULTS)) ECO_SDC=$(abspath constraints/flow.sdc) ECO_CONE=$(abspath $(CARRIER_CONE)) \
	ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) \
	  $(CARRIER_ORFS) FLOW_VARIANT=carrier run RUN_SCRIPT=$(CURDIR)/$(CARRIER_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_carrier

$(ECO_CARRIER_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(CARRIER_INPUTS) $(wildcard constraints/eco/*.sdc)
	rm -rf $(ECO_CARRIER_RESULTS) $(FLOW_WORK)/reports/asap7/demod/eco_carrier
	ECO_START=$(abspath $(ECO_RESULTS)) ECO_SDC=$(abspath $(ECO_SDC)) ECO_CONE=$(abspath $(CARRIER_CONE)) \
	ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) \
	  $(CARRIER_ORFS) FLOW_VARIANT=eco_carrier run RUN_SCRIPT=$(CURDIR)/$(CARRIER_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_carrier

$(CARRIER_RESULTS)/6_final.gds: $(CARRIER_RESULTS)/6_1_fill.odb
	$(CARRIER_ORFS) FLOW_VARIANT=carrier do-6_report do-gds

$(ECO_CARRIER_RESULTS)/6_final.gds: $(ECO_CARRIER_RESULTS)/6_1_fill.odb
	$(CARRIER_ORFS) FLOW_VARIANT=eco_carrier do-6_report do-gds

$(CARRIER_RESULTS)/6_final.def $(CARRIER_RESULTS)/6_final.v $(CARRIER_RESULTS)/6_final.odb \
  $(CARRIER_RESULTS)/6_carrier_equivalence.v $(CARRIER_RESULTS)/scan_chains.txt: $(CARRIER_RESULTS)/6_final.gds

$(ECO_CARRIER_RESULTS)/6_final.def $(ECO_CARRIER_RESULTS)/6_final.v $(ECO_CARRIER_RESULTS)/6_final.odb \
  $(ECO_CARRIER_RESULTS)/6_carrier_equivalence.v $(ECO_CARRIER_RESULTS)/scan_chains.txt: $(ECO_CARRIER_RESULTS)/6_final.gds

# Equivalence with the patched RTL
# The proof takes three steps: the patched RTL against the netlist built like the released one,
# with the stages of that synthesis, then that netlist against the edited synthesized netlist, and
# the edited netlist against each routed netlist.
CARRIER_EQUIV_ROOT := $(shell mkdir -p build && realpath build)/demod/carrier

# $(1) golden netlist, $(2) netlist, $(3) job folder
define netlist_proof
	rm -rf $(3)
	mkdir -p $(3)/in
	$(call netlist_reference,$(3)/in/ref.v,$(1))
	cp $(2) $(3)/in/net.v
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(3)/job.yaml
	$(call prove_equivalence,$(3)) || { tail -5 $(3)/run.log; false; }
	tail -1 $(3)/run.log
endef

carrier-rtl-equivalence: $(CARRIER_LIKE_DIR)/demod.v
	rm -rf $(CARRIER_EQUIV_ROOT)/rtl_equivalence
	mkdir -p $(CARRIER_EQUIV_ROOT)/rtl_equivalence/in
	$(call equivalence_reference,$(CARRIER_EQUIV_ROOT)/rtl_equivalence/in/ref.v,$$(ls $(CARRIER_COPY)/rtl/*.sv | sort))
	cp $(CARRIER_LIKE_DIR)/demod_equivalence.v $(CARRIER_EQUIV_ROOT)/rtl_equivalence/in/net.v
	cp -r $(CARRIER_LIKE_DIR)/stages $(CARRIER_EQUIV_ROOT)/rtl_equivalence/in/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(CARRIER_EQUIV_ROOT)/rtl_equivalence/job.yaml
	$(call prove_equivalence,$(CARRIER_EQUIV_ROOT)/rtl_equivalence) || \
	  { tail -5 $(CARRIER_EQUIV_ROOT)/rtl_equivalence/run.log; false; }
	tail -1 $(CARRIER_EQUIV_ROOT)/rtl_equivalence/run.log

carrier-netlist-equivalence carrier-equivalence eco-carrier-equivalence: EQUIV_HINTS =

carrier-netlist-equivalence: $(CARRIER_LIKE_DIR)/demod.v $(CARRIER_NETLIST)
	$(call netlist_proof,$<,$(CARRIER_BUILD)/netlist/demod_equivalence.v,$(CARRIER_EQUIV_ROOT)/netlist_equivalence)

carrier-equivalence: $(CARRIER_NETLIST) $(CARRIER_RESULTS)/6_carrier_equivalence.v
	$(call netlist_proof,$<,$(CARRIER_RESULTS)/6_carrier_equivalence.v,$(CARRIER_EQUIV_ROOT)/equivalence)

eco-carrier-equivalence: $(CARRIER_NETLIST) $(ECO_CARRIER_RESULTS)/6_carrier_equivalence.v
	$(call netlist_proof,$<,$(ECO_CARRIER_RESULTS)/6_carrier_equivalence.v,$(CARRIER_EQUIV_ROOT)/eco_equivalence)

# Own checks of each changed revision
# The four-state reset check and the first two steps of the proof run once, with the carrier
# revision, since both revisions share the patched RTL and its synthesized netlist.
# The clock report reads the slow corner's parasitics of the revision's sign-off run, so that run
# comes first.
CARRIER_RTL_FILES = $(sort $(wildcard $(CARRIER_COPY)/rtl/*.sv))

define carrier_checks
	status=0; \
	for proof in $(3); do $(MAKE) $$proof || status=1; done; \
	if [ "$(1)" = carrier ]; then \
	  $(MAKE) check-xstate XSTATE_RTL_FILES="$(CARRIER_RTL_FILES)" XSTATE_NETLIST=$(CARRIER_NETLIST) \
	    XSTATE_DIR=$(CARRIER_BUILD)/xstate || status=1; \
	fi; \
	$(MAKE) check-scan SCAN_NETLIST=$(2)/6_final.v SCAN_CHAINS=$(2)/scan_chains.txt \
	  SCAN_DIR=$(CARRIER_BUILD)/$(1)/scan || status=1; \
	$(MAKE) check-vt VT_DESIGN=$(2)/6_final.def || status=1; \
	$(MAKE) check-util UTIL_DEF=$(2)/6_final.def UTIL_MIN_PCT=48 UTIL_MAX_PCT=59.5 || status=1; \
	spef=$$(ls build/signoff/demod_$(1)/parasitics/SS*.spef 2>/dev/null | head -1); \
	if [ -z "$$spef" ]; then echo "no slow corner parasitics in build/signoff/demod_$(1)/parasitics"; status=1; \
	else $(MAKE) check-clock CLOCK_DB=$(2)/6_final.odb CLOCK_DIR=$(CARRIER_BUILD)/$(1)/clock \
	  CLOCK_SPEF=$$spef || status=1; fi; \
	exit $$status
endef

carrier-checks: $(CARRIER_RESULTS)/6_final.gds $(CARRIER_NETLIST)
	$(call carrier_checks,carrier,$(CARRIER_RESULTS),carrier-rtl-equivalence carrier-netlist-equivalence \
	  carrier-equivalence)

eco-carrier-checks: $(ECO_CARRIER_RESULTS)/6_final.gds $(CARRIER_NETLIST)
	$(call carrier_checks,eco_carrier,$(ECO_CARRIER_RESULTS),eco-carrier-equivalence)

# Sign-off of one changed revision, then its own checks
carrier-signoff: $(CARRIER_RESULTS)/6_final.gds $(CARRIER_NETLIST) $(CARRIER_DESIGN)
	status=0; \
	signoff run signoff/demod_carrier.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) carrier-checks || status=1; \
	exit $$status

eco-carrier-signoff: $(ECO_CARRIER_RESULTS)/6_final.gds $(CARRIER_NETLIST) $(CARRIER_DESIGN)
	status=0; \
	signoff run signoff/demod_eco_carrier.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-carrier-checks || status=1; \
	exit $$status
