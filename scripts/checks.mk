# Checks of our own for the targets that sign-off does not measure

.PHONY: check-bins7 check-xstate check-xstate-rtl check-xstate-netlist check-vt check-util check-clock check-scan hold-buffers \
  hold-report

# Limits
SLVT_LIMIT_PCT = 32
UTIL_MIN_PCT ?= 48
UTIL_MAX_PCT ?= 59.5
CLOCK_MAX_INSERTION_PS = 350
CLOCK_MAX_SKEW_PS = 80
CLOCK_MACRO_PINS = 19

# Views
XSTATE_RTL_FILES ?= $(RTL_FILES)
XSTATE_NETLIST ?= $(SYNTH_DIR)/demod.v
VT_DESIGN ?= $(RESULTS)/6_final.def
UTIL_DEF ?= $(CHECK_DIR)/placed.def
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

# The flow writes these beside the targets that the Makefile names
$(RESULTS)/scan_chains.txt: $(RESULTS)/3_place.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/5_route.odb
$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds

KIT_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram7_128x64.lef
CELL_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS = $(sort $(wildcard rtl/models/*.sv))

# The kit has Verilog models for its RVT cells only. LVT and SLVT cells have the same
# function, so the netlists are simulated as copies with RVT cell names.
define rvt_copy
	@test $(words $(CELL_MODELS)) -eq 5 || { echo "expected 5 cell model files, found: $(CELL_MODELS)"; false; }
	mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1); } > $@
endef

# Sync timing at seven bins
# Sign-off's bench runs the design at its default of four bins, so this run elaborates a copy
# of the top with the default set to seven.
BINS7_DIR = $(BUILD)/bins7

check-bins7:
	rm -rf $(BINS7_DIR)
	mkdir -p $(BINS7_DIR)
	sed 's/parameter int NUM_BINS = 4$$/parameter int NUM_BINS = 7/' rtl/demod.sv > $(BINS7_DIR)/demod.sv
	grep -q 'parameter int NUM_BINS = 7$$' $(BINS7_DIR)/demod.sv || { echo "no NUM_BINS default found in rtl/demod.sv"; false; }
	$(call simulate,$(BINS7_DIR)/bench.log,demod_tb,$(filter-out rtl/demod.sv,$(RTL_FILES)) $(BINS7_DIR)/demod.sv \
	  $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv tb/demod_tb_ahb_master.sv tb/demod_tb.sv \
	  +test=sync_timing_bins7) || { tail -20 $(BINS7_DIR)/bench.log; false; }
	tail -4 $(BINS7_DIR)/bench.log
	grep -q '^BENCH PASS' $(BINS7_DIR)/bench.log

# Four-state reset
# Each run starts from all X, once with out_ready low and once with it high.
XSTATE_DIR = $(BUILD)/xstate
XSTATE_TB = tests/xstate/demod_xstate_tb.sv

check-xstate: check-xstate-rtl check-xstate-netlist

check-xstate-rtl:
	mkdir -p $(XSTATE_DIR)
	for ready in 0 1; do \
	  log=$(XSTATE_DIR)/rtl_ready$$ready.log; \
	  $(call simulate,$$log,demod_xstate_tb,$(XSTATE_RTL_FILES) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv \
	    $(XSTATE_TB) +out_ready=$$ready) || { tail -20 $$log; exit 1; }; \
	  grep -q "^xstate out_ready=$$ready: [1-9][0-9]* checks, 0 failures" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^xstate" $$log; \
	done

$(XSTATE_DIR)/netlist_rvt.v: $(XSTATE_NETLIST)
	$(call rvt_copy,$<)

check-xstate-netlist: $(XSTATE_DIR)/netlist_rvt.v
	for ready in 0 1; do \
	  log=$(XSTATE_DIR)/netlist_ready$$ready.log; \
	  $(call simulate_netlist,$$log,demod_xstate_tb,$< $(CELL_MODELS) $(MACRO_MODELS) $(XSTATE_TB) \
	    +out_ready=$$ready) || { tail -20 $$log; exit 1; }; \
	  grep -q "^xstate out_ready=$$ready: [1-9][0-9]* checks, 0 failures" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^xstate" $$log; \
	done

# Vt mix and utilization
check-vt: $(VT_DESIGN)
	scripts/check_vt --limit $(SLVT_LIMIT_PCT) $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(VT_DESIGN)

# Hold buffers by the endpoint class that each serves, a report
HOLD_DEF ?= $(RESULTS)/6_final.def

hold-buffers: $(HOLD_DEF)
	scripts/hold_buffers --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(HOLD_DEF)

# Hold slack by endpoint class, a report: before repair, and the flow's estimates after global
# routing and its own extraction against sign-off's at FF in both modes. It reads the timing facts
# of the last sign-off run of the base, and the setup slack through each hold buffer at SS.
HOLD_DIR = $(BUILD)/hold
HOLD_SIGNOFF = build/signoff/demod
HOLD_FACTS = $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv $(HOLD_SIGNOFF)/timing/shift/FF/sta.tsv

hold-report: $(RESULTS)/6_final.gds
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	for parasitics in global_routing extracted; do \
	  db=$$([ $$parasitics = extracted ] && echo 6_final.odb || echo 5_1_grt.odb); \
	  HOLD_DB=$(abspath $(RESULTS))/$$db HOLD_SDC=$(abspath $(RESULTS))/5_1_grt.sdc \
	    HOLD_PARASITICS=$$parasitics \
	    HOLD_SPEF=$(abspath $(RESULTS))/6_final.spef HOLD_OUT=$(abspath $(HOLD_DIR))/$$parasitics.tsv \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_slack.tcl RUN_LOG_NAME_STEM=hold_$$parasitics \
	    > $(HOLD_DIR)/$$parasitics.log 2>&1 || { tail -5 $(HOLD_DIR)/$$parasitics.log; exit 1; }; \
	done
	HOLD_DB=$(abspath $(RESULTS))/6_final.odb HOLD_SDC=$(abspath $(RESULTS))/6_final.sdc \
	  HOLD_SPEF=$(abspath $(HOLD_SIGNOFF))/parasitics/SS.spef HOLD_OUT=$(abspath $(HOLD_DIR))/hold_setup.tsv \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_setup.tcl RUN_LOG_NAME_STEM=hold_setup \
	  > $(HOLD_DIR)/hold_setup.log 2>&1 || { tail -5 $(HOLD_DIR)/hold_setup.log; exit 1; }
	scripts/hold_gap --flow $(REPORTS)/hold_before_repair.tsv --netlist $(RESULTS)/6_final.v
	for parasitics in global_routing extracted; do \
	  echo "== $$parasitics"; \
	  scripts/hold_gap --flow $(HOLD_DIR)/$$parasitics.tsv $(foreach facts,$(HOLD_FACTS),--signoff $(facts)) || exit 1; \
	done
	head -11 $(HOLD_DIR)/hold_setup.tsv

check-util: $(UTIL_DEF)
	scripts/check_util --min $(UTIL_MIN_PCT) --max $(UTIL_MAX_PCT) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(UTIL_DEF)

# Clock trees
CLOCK_DIR = $(BUILD)/clock

check-clock: $(CLOCK_DB)
	mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	CLOCK_NAMES="clk_core hclk" CLOCK_MACROS=$(CLOCK_MACRO_PINS) \
	CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
	CLOCK_REPORT=$(abspath $(CLOCK_DIR))/clock_report.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_report

# Scan shift through every chain of the final netlist
SCAN_DIR = $(BUILD)/scan

$(SCAN_DIR)/netlist_rvt.v: $(SCAN_NETLIST)
	$(call rvt_copy,$<)

check-scan: $(SCAN_DIR)/netlist_rvt.v $(SCAN_CHAINS)
	tclsh tests/scan/chain_lengths.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/lengths.txt
	$(call simulate_netlist,$(SCAN_DIR)/scan.log,demod_scan_tb,$< $(CELL_MODELS) $(MACRO_MODELS) \
	  tests/scan/demod_scan_tb.sv $$(cat $(SCAN_DIR)/lengths.txt)) || { tail -20 $(SCAN_DIR)/scan.log; false; }
	grep "^chain " $(SCAN_DIR)/scan.log
	grep -q "^scan shift: 8 chains, [1-9][0-9]* bits checked, 0 failures" $(SCAN_DIR)/scan.log
