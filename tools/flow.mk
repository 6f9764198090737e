SYNTHESIS_EXE ?= $(shell command -v gatesyn)
LAYOUT_EXE ?= $(shell command -v laypnr)

# $(call synthesize,top,folder,constraints,black boxes,macro libraries,RTL files)
define synthesize
	@mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_MACRO_LIBS="$(5)" \
	  SYNTH_FILES="$(6)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTHESIS_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# $(call synthesize_units,top,folder,constraints,black boxes,macro libraries,RTL files): counts by unit, hierarchy kept
define synthesize_units
	@mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_MACRO_LIBS="$(5)" \
	  SYNTH_FILES="$(6)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTHESIS_EXE) tools/synth_units.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# $(call layout_flow,design,targets): the ORFS make flow, run by the layout tool
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) PROJECT_ROOT=$(CURDIR) \
  OPENROAD_EXE=$(LAYOUT_EXE) PRE_FLOORPLAN_TCL=$(CURDIR)/tools/layout_settings.tcl \
  REPAIR_OPTIONS_TCL=$(CURDIR)/tools/repair_options.tcl NUM_CORES=$(NUM_CORES) $(2)

# $(call layout_script,script,log): a script of our own in the layout tool
layout_script = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 \
  || (tail -20 $(2); exit 1)
