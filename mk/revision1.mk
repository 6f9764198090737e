# Revision 1 of the top, a metal-only ECO on the base layout. The RTL and bench of revision 1 are copies of rtl/ and
# tb/ with the patches in eco/ applied, so that rtl/ and the flow still rebuild the base.
REVISION1 := kimberley_hse_eco1
REVISION1_DIR := $(BUILD)/$(REVISION1)
REVISION1_COPY := $(REVISION1_DIR)/source
REVISION1_PATCHES := eco/revision1_rtl.patch eco/revision1_bench.patch
REVISION1_RTL = $(patsubst rtl/%,$(REVISION1_COPY)/rtl/%,$(top_RTL))

.PHONY: revision1-source revision1-synth
revision1-source: $(REVISION1_DIR)/source.done
revision1-synth: $(REVISION1_DIR)/synth/netlist.v

# patched copies, and a design file that names them
$(REVISION1_DIR)/source.done: $(REVISION1_PATCHES) design.json $(top_RTL) $(wildcard tb/*.sv)
	rm -rf $(REVISION1_COPY) && mkdir -p $(REVISION1_COPY)
	cp -r rtl tb $(REVISION1_COPY)/
	$(foreach patch,$(REVISION1_PATCHES),patch -p1 --quiet --no-backup-if-mismatch -d $(REVISION1_COPY) < $(patch)$(newline))
	sed -e 's#"rtl/#"$(REVISION1_COPY)/rtl/#g' -e 's#"tb/#"$(REVISION1_COPY)/tb/#g' design.json > $(REVISION1_DIR)/design.json
	touch $@

# synthesis of the patched RTL, as the base's; sign-off and the equivalence check compare the ECO layout with it
$(REVISION1_DIR)/synth/netlist.v: $(REVISION1_DIR)/source.done tools/synth.tcl constraints/$(TOP).sdc $(BUILD)/macros.mk
	$(call synthesize,$(TOP),$(REVISION1_DIR)/synth,constraints/$(TOP).sdc,$(ENGINE),,$(REVISION1_RTL))

# The ECO is a variant of the top's routed base database that only reconnects ties and spare gates. The flow then
# finishes and streams it as it does the base, with the same engine GDS.
REVISION1_SOURCE ?= $(top_RESULTS)
REVISION1_RESULTS := $(BUILD)/$(TOP)/results/asap7/$(TOP)/revision1
REVISION1_REPORTS := $(BUILD)/$(TOP)/reports/asap7/$(TOP)/revision1
REVISION1_INPUTS := flow/scripts/eco_revision1.tcl flow/scripts/eco_frozen.tcl tools/eco_options.tcl \
  $(FINAL_INPUTS.$(TOP))

$(BUILD)/$(TOP)/revision1.sum: FORCE
	$(call section_sum,flow/$(TOP)/config.mk,routing|finishing,$(REVISION1_INPUTS),$(abspath $(REVISION1_SOURCE)))

$(BUILD)/$(TOP)/revision1.done: $(BUILD)/$(TOP)/final.done $(BUILD)/$(TOP)/revision1.sum
	@rm -rf $(REVISION1_RESULTS) $(REVISION1_REPORTS) && mkdir -p $(REVISION1_RESULTS)
	cp $(REVISION1_SOURCE)/6_final.sdc $(REVISION1_RESULTS)/6_1_fill.sdc
	$(call layout_flow,$(TOP),run FLOW_VARIANT=revision1 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revision1.tcl \
	  RUN_LOG_NAME_STEM=revision1_eco ECO_SOURCE=$(abspath $(REVISION1_SOURCE)) \
	  ECO_OPTIONS_TCL=$(CURDIR)/tools/eco_options.tcl)
	$(call layout_flow,$(TOP),FLOW_VARIANT=revision1 do-6_report do-gds)
	cp $(REVISION1_RESULTS)/6_1_fill.sdc $(REVISION1_RESULTS)/6_final.sdc
	FROZEN_DB=$(REVISION1_RESULTS)/6_final.odb FROZEN_CELLS=$(REVISION1_REPORTS)/revision1_base_cells.txt \
	  FROZEN_WIRES=$(REVISION1_REPORTS)/revision1_base_wires.txt \
	  FROZEN_REPORT=$(REVISION1_REPORTS)/revision1_frozen.rpt \
	  $(call layout_script,flow/scripts/eco_frozen.tcl,$(REVISION1_REPORTS)/revision1_frozen.log)
	touch $@

# Timing of revision 1 against its base, one corner a session: the final timing at SS and FF, and in each mode
# the changed nets, the revision's register and the engines' port registers. A hold miss fails it.
REVISION1_TIMING := $(BUILD)/$(TOP)/reports/revision1_timing
REVISION1_EDGE_DEPTH = $(shell sed -n 's/^export ENGINE_EDGE_DEPTH = //p' flow/$(TOP)/config.mk)

# $(call revision1_timing,base or eco,results,corner,mode)
define revision1_timing
	TIMING_CORNER=$(3) SIGNOFF_MODE=$(4) TIMING_DB=$(2)/6_final.odb TIMING_SPEF=$(2)/6_final.spef \
	  TIMING_SDC=constraints/$(TOP).sdc TIMING_MACRO_LIBS="$(subst CORNER,$(VIEW_NAME.$(3)),$(VIEW_LIBS.$(TOP)))" \
	  TIMING_NETS=$(REVISION1_REPORTS)/revision1_nets.txt TIMING_OUT=$(REVISION1_TIMING)/$(1)_$(3)_$(4).txt \
	  ENGINE_CLOCK_FILE=$(BUILD)/$(ENGINE)/views/$(ENGINE)_ss.clock ENGINE_EDGE_DEPTH=$(REVISION1_EDGE_DEPTH) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/scripts/eco_timing.tcl,$(REVISION1_TIMING)/$(1)_$(3)_$(4).log)
endef

$(REVISION1_TIMING)/comparison.rpt: $(BUILD)/$(TOP)/revision1.done flow/scripts/eco_timing.tcl \
  flow/scripts/final_timing.tcl scripts/eco_timing_compare.py
	@rm -rf $(REVISION1_TIMING) && mkdir -p $(REVISION1_TIMING)
	$(foreach corner,SS FF,TIMING_CORNER=$(corner) TIMING_DB=$(REVISION1_RESULTS)/6_final.odb \
	  TIMING_SPEF=$(REVISION1_RESULTS)/6_final.spef TIMING_SDC=constraints/$(TOP).sdc \
	  TIMING_MACRO_LIBS="$(subst CORNER,$(VIEW_NAME.$(corner)),$(VIEW_LIBS.$(TOP)))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  TIMING_REPORT=$(REVISION1_TIMING)/final_timing_$(corner).rpt $(BRANCH_SETTINGS) \
	  $(call layout_script,flow/scripts/final_timing.tcl,$(REVISION1_TIMING)/final_timing_$(corner).log)$(newline))
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	  $(call revision1_timing,base,$(top_RESULTS),$(corner),$(mode))$(newline)\
	  $(call revision1_timing,eco,$(REVISION1_RESULTS),$(corner),$(mode))$(newline)))
	python3 scripts/eco_timing_compare.py --folder $(REVISION1_TIMING) \
	  --base-final $(BUILD)/$(TOP)/reports/final_timing_SS.rpt $(BUILD)/$(TOP)/reports/final_timing_FF.rpt \
	  --eco-final $(REVISION1_TIMING)/final_timing_SS.rpt $(REVISION1_TIMING)/final_timing_FF.rpt \
	  --report $@.tmp
	mv $@.tmp $@

# hand-off views of revision 1, written from its database as the base's are from the base's
REVISION1_VIEWS := $(BUILD)/$(TOP)/views_revision1
$(BUILD)/$(TOP)/views_revision1.done: $(BUILD)/$(TOP)/revision1.done $(BUILD)/$(TOP)/views.sum
	@mkdir -p $(REVISION1_VIEWS)
	$(foreach corner,SS TT FF,$(call views,$(TOP),$(corner),constraints/$(TOP).sdc,$(REVISION1_RESULTS),$(REVISION1_VIEWS))$(newline))
	touch $@

.PHONY: revision1 revision1-timing revision1-views
# the layout, and the patched copies and their synthesis that sign-off of revision 1 reads
revision1: $(BUILD)/$(TOP)/revision1.done $(REVISION1_DIR)/synth/netlist.v
revision1-timing: $(REVISION1_TIMING)/comparison.rpt
revision1-views: $(BUILD)/$(TOP)/views_revision1.done
