# Hand-off views of the base and ECO revisions

.PHONY: views views-base views-eco

VIEWS_DIR = build/views
VIEWS_CORNERS = SS TT FF

# Routed results and mode constraints of each revision
VIEWS_RESULTS_base ?= $(RESULTS)
VIEWS_RESULTS_eco ?= $(FLOW_WORK)/results/asap7/demod/eco
VIEWS_SDC_base_func ?= constraints/func.sdc
VIEWS_SDC_base_shift ?= constraints/shift.sdc
VIEWS_SDC_eco_func ?= constraints/eco/func.sdc
VIEWS_SDC_eco_shift ?= constraints/shift.sdc

# Liberty of each corner
# The SRAMs have a typical view only, which serves every corner. The RVT buffers are read only for
# the port driver that the mode files name.
VIEWS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
view_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
  $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*) \
  $(VIEWS_NLDM)/fakeram7_64x256.lib $(VIEWS_NLDM)/fakeram7_128x64.lib

# One router session of the flow
# $(1) revision, $(2) script, $(3) log name, $(4) settings for the script. The flow tees the
# session into the log, so only a failure is shown here.
view_session = echo "views $(1): $(3)"; $(4) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(2) \
  RUN_LOG_NAME_STEM=$(3) LOG_DIR=$(abspath $(VIEWS_DIR)/$(1)/logs) > /dev/null \
  || { tail -20 $(VIEWS_DIR)/$(1)/logs/$(3).log; false; }

view_kit_check = test $(words $(call view_libs,SS)) -eq 13 -a $(words $(call view_libs,TT)) -eq 13 \
  -a $(words $(call view_libs,FF)) -eq 13 || { echo "views: the kit lacks some of the Liberty files"; false; }

views: views-base views-eco

# Rules of one revision
# $(1) revision. Each corner is written in a session of its own, since with several corners loaded
# the fast model takes the slow clock-to-output and hides hold misses at the top.
define view_rules
VIEWS_FILES_$(1) = $$(addprefix $(VIEWS_DIR)/$(1)/,demod.odb demod.gds demod.def demod.lef demod.v \
  func.sdc shift.sdc $$(foreach corner,$(VIEWS_CORNERS),demod_$$(corner).lib demod_$$(corner).spef \
  ports_$$(corner).txt))

views-$(1): $(VIEWS_DIR)/$(1)/check.txt

$(VIEWS_DIR)/$(1)/demod.odb: $(VIEWS_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(VIEWS_RESULTS_$(1))/6_final.odb $$@

$(VIEWS_DIR)/$(1)/demod.gds: $(VIEWS_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/demod_%.lib $(VIEWS_DIR)/$(1)/demod_%.spef $(VIEWS_DIR)/$(1)/ports_%.txt: \
  $(VIEWS_DIR)/$(1)/demod.odb $(VIEWS_SDC_$(1)_func) scripts/views_corner.tcl scripts/timing_model.sdc
	@$$(view_kit_check)
	@$$(call view_session,$(1),views_corner.tcl,corner_$$*,VIEW_DB=$(abspath $(VIEWS_DIR)/$(1)/demod.odb) \
	  VIEW_DIR=$(abspath $(VIEWS_DIR)/$(1)) VIEW_CORNER=$$* VIEW_LIBS="$$(call view_libs,$$*)" \
	  VIEW_SDC=$(abspath $(VIEWS_SDC_$(1)_func)))

$(VIEWS_DIR)/$(1)/func.sdc: $(VIEWS_DIR)/$(1)/demod_SS.spef $(VIEWS_SDC_$(1)_func) scripts/views_mode.tcl
	@$$(view_kit_check)
	@$$(call view_session,$(1),views_mode.tcl,mode_func,VIEW_DB=$(abspath $(VIEWS_DIR)/$(1)/demod.odb) \
	  VIEW_SPEF=$$(abspath $$<) VIEW_OUTPUT=$$(abspath $$@) VIEW_LIBS="$$(call view_libs,SS)" \
	  VIEW_SDC=$(abspath $(VIEWS_SDC_$(1)_func)))

$(VIEWS_DIR)/$(1)/shift.sdc: $(VIEWS_DIR)/$(1)/demod_SS.spef $(VIEWS_SDC_$(1)_shift) scripts/views_mode.tcl
	@$$(view_kit_check)
	@$$(call view_session,$(1),views_mode.tcl,mode_shift,VIEW_DB=$(abspath $(VIEWS_DIR)/$(1)/demod.odb) \
	  VIEW_SPEF=$$(abspath $$<) VIEW_OUTPUT=$$(abspath $$@) VIEW_LIBS="$$(call view_libs,SS)" \
	  VIEW_SDC=$(abspath $(VIEWS_SDC_$(1)_shift)))

$(VIEWS_DIR)/$(1)/demod.lef $(VIEWS_DIR)/$(1)/demod.def $(VIEWS_DIR)/$(1)/demod.v &: \
  $(VIEWS_DIR)/$(1)/demod.odb scripts/views_layout.tcl
	@$$(view_kit_check)
	@$$(call view_session,$(1),views_layout.tcl,layout,VIEW_DB=$(abspath $(VIEWS_DIR)/$(1)/demod.odb) \
	  VIEW_DIR=$(abspath $(VIEWS_DIR)/$(1)) VIEW_LIBS="$$(call view_libs,SS)")

$(VIEWS_DIR)/$(1)/check.txt: $$(VIEWS_FILES_$(1)) scripts/check_views.tcl
	tclsh scripts/check_views.tcl $(VIEWS_DIR)/$(1) | tee $$@.new
	mv $$@.new $$@
endef

$(eval $(call view_rules,base))
$(eval $(call view_rules,eco))
