NUM_CORES ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NUM_CORES FLOW_HOME

# RTL files of a level, as its design file lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ENGINE := hse_engine
TOP := kimberley_hse

.PHONY: all flow eco clean FORCE
all: flow

include tools/flow.mk

# memory list of the kit
$(BUILD)/macros.mk: flow/scripts/macros.tcl
	@mkdir -p $(@D)
	tclsh $< $(PLATFORM_DIR) > $@.tmp && mv $@.tmp $@

include $(BUILD)/macros.mk

# A stage's inputs are summed by content: the section of its design's
# config.mk that the stage reads, its scripts, and any setting that the
# Makefile passes it. A sum is rewritten only when it changes, so a stage
# reruns only when its own inputs change.
STAGE_SECTIONS := design and libraries|floorplan|placement|clock tree|routing|finishing|views
define section_sum
	@mkdir -p $(@D)
	@{ awk -v wanted='$(2)' '/^# / { name = substr($$0, 3); if (name ~ "^($(STAGE_SECTIONS))$$") keep = (name ~ "^(" wanted ")$$") } keep' $(1); \
	  cat $(3) /dev/null; printf '%s' '$(4)'; } | md5sum > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
endef

results = $(BUILD)/$(1)/results/asap7/$(1)/base
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/eco

# pictures of a stage, drawn from its DEF
define pictures
	STAGE_DB=$(call results,$(1))/$(2).odb STAGE_DEF=$(BUILD)/$(1)/$(2).def \
	  $(call layout_script,flow/scripts/write_def.tcl,$(BUILD)/$(1)/logs/$(2)_def.log)
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_DIR=$(BUILD)/$(1)/pictures \
	  PICTURE_STAGE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(LEFS.$(1))" openroad -no_init -no_splash -exit flow/scripts/pictures.tcl \
	  > $(BUILD)/$(1)/logs/$(2)_pictures.log 2>&1
endef

# $(eval $(call level,design,short name,constraints,black boxes,design file)). A level whose module has another
# name sets SHORT_MODULE, one built from copies of the sources sets SHORT_RTL, and one that takes another level's
# netlist as it is sets SHORT_NETLIST.
define level
$(2)_RESULTS := $(call results,$(1))

$(2)_RTL ?= $$(call design_files,$(5))
$(2)_MODULE ?= $(1)
ifdef $(2)_NETLIST
$(BUILD)/$(1)/synth/netlist.v: $$($(2)_NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@
else
$(BUILD)/$(1)/synth/netlist.v: $$($(2)_RTL) $(5) tools/synth.tcl $(3) $(BUILD)/macros.mk
	$$(call synthesize,$$($(2)_MODULE),$(BUILD)/$(1)/synth,$(3),$(4),$$(foreach m,$$(MACROS.$(1)),$$(MACRO_LIB.$$(m))),$$($(2)_RTL))
endif

$(BUILD)/$(1)/floorplan.sum: FORCE | $$(FLOORPLAN_DEPS.$(1))
	$$(call section_sum,flow/$(1)/config.mk,design and libraries|floorplan,$$(FLOORPLAN_INPUTS.$(1)))
$(BUILD)/$(1)/place.sum: FORCE
	$$(call section_sum,flow/$(1)/config.mk,placement,$$(PLACE_INPUTS.$(1)))
$(BUILD)/$(1)/cts.sum: FORCE
	$$(call section_sum,flow/$(1)/config.mk,clock tree,$$(CTS_INPUTS.$(1)))
$(BUILD)/$(1)/route.sum: FORCE
	$$(call section_sum,flow/$(1)/config.mk,routing,$$(ROUTE_INPUTS.$(1)))
$(BUILD)/$(1)/final.sum: FORCE
	$$(call section_sum,flow/$(1)/config.mk,finishing,$$(FINAL_INPUTS.$(1)))
$(BUILD)/$(1)/views.sum: FORCE
	$$(call section_sum,flow/$(1)/config.mk,views,flow/scripts/views.tcl flow/scripts/edge_registers.tcl $(3),derate $$(VIEW_DERATE.$(1)))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/floorplan.sum
	@mkdir -p $$($(2)_RESULTS)
	cp $(BUILD)/$(1)/synth/netlist.v $$($(2)_RESULTS)/1_2_yosys.v
	cp $(3) $$($(2)_RESULTS)/1_2_yosys.sdc
	$$(call layout_flow,$(1),do-1_synth do-floorplan)
	touch $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/place.sum
	$$(call layout_flow,$(1),do-place)
	$$(call pictures,$(1),3_place)
	touch $$@

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/cts.sum
	$$(call layout_flow,$(1),do-cts)
	touch $$@

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/cts.done $(BUILD)/$(1)/route.sum
	$$(call layout_flow,$(1),do-route)
	$$(call pictures,$(1),5_route)
	touch $$@

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/route.done $(BUILD)/$(1)/final.sum
	$$(call layout_flow,$(1),do-finish do-gds)
	$$(foreach corner,SS FF,$$(call final_timing,$(1),$$(corner),$(3))$$(newline))
	touch $$@

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/final.done $(BUILD)/$(1)/views.sum
	$$(foreach corner,SS TT FF,$$(call views,$(1),$$(corner),$(3))$$(newline))
	touch $$@

# Timing ECO round on the final database, on its own extraction, in a variant of its own (eco in place of base). A
# round with nothing to repair takes the base's final files byte for byte; one that changed the layout stops make,
# since sign-off reads the base. Sign-off's parasitics are not read, because in a rebuild they come from the layout
# before.
$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/final.done flow/scripts/eco.tcl $$(ROUTE_INPUTS.$(1))
	@rm -rf $(call eco_results,$(1)) && mkdir -p $(call eco_results,$(1))
	cp $$($(2)_RESULTS)/6_final.sdc $(call eco_results,$(1))/6_1_fill.sdc
	$$(call layout_flow,$(1),run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(CURDIR)/$$($(2)_RESULTS))
	@if [ -f $(call eco_results,$(1))/unchanged ]; then \
	  for file in odb def v spef gds sdc; do cp $$($(2)_RESULTS)/6_final.$$$$file $(call eco_results,$(1))/; done; \
	else \
	  $$(call layout_flow,$(1),FLOW_VARIANT=eco do-6_report do-gds); \
	fi
	@for file in odb def gds; do cmp -s $$($(2)_RESULTS)/6_final.$$$$file $(call eco_results,$(1))/6_final.$$$$file \
	  && echo "$(1): ECO round's 6_final.$$$$file equals the base's" \
	  || { echo "$(1): ECO round's 6_final.$$$$file differs from the base's, which sign-off reads"; exit 1; }; done
	touch $$@

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) final-$(2) views-$(2) eco-$(2)
synth-$(2): $(BUILD)/$(1)/synth/netlist.v
floorplan-$(2): $(BUILD)/$(1)/floorplan.done
place-$(2): $(BUILD)/$(1)/place.done
cts-$(2): $(BUILD)/$(1)/cts.done
route-$(2): $(BUILD)/$(1)/route.done
final-$(2): $(BUILD)/$(1)/final.done
views-$(2): $(BUILD)/$(1)/views.done
eco-$(2): $(BUILD)/$(1)/eco.done
endef

define newline


endef

# the flow's final setup and hold, one corner a session, with the engine branch where the level has one
BRANCH_SETTINGS = ENGINE_CLOCK_FILE=$(BUILD)/$(ENGINE)/views/$(ENGINE)_ss.clock \
  ENGINE_EDGE_DEPTH=$(shell sed -n 's/^export ENGINE_EDGE_DEPTH = //p' flow/$(TOP)/config.mk)
define final_timing
	TIMING_CORNER=$(2) TIMING_DB=$(call results,$(1))/6_final.odb TIMING_SPEF=$(call results,$(1))/6_final.spef \
	  TIMING_SDC=$(3) TIMING_MACRO_LIBS="$(subst CORNER,$(VIEW_NAME.$(2)),$(VIEW_LIBS.$(1)))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  TIMING_REPORT=$(BUILD)/$(1)/reports/final_timing_$(2).rpt $(or $(BRANCH_SETTINGS.$(1)),$(BRANCH_SETTINGS)) \
	  $(call layout_script,flow/scripts/final_timing.tcl,$(BUILD)/$(1)/logs/final_timing_$(2).log)
endef

# one session for each corner, so that no view takes another corner's timing
VIEW_NAME.SS := ss
VIEW_NAME.TT := tt
VIEW_NAME.FF := ff
# $(call views,design,corner,constraints[,results folder,views folder])
define views
	VIEW_CORNER=$(2) VIEW_DESIGN=$(1) VIEW_DB=$(or $(4),$(call results,$(1)))/6_final.odb \
	  VIEW_SPEF=$(or $(4),$(call results,$(1)))/6_final.spef VIEW_SDC=$(3) \
	  VIEW_MACRO_LIBS="$(subst CORNER,$(VIEW_NAME.$(2)),$(VIEW_LIBS.$(1)))" VIEW_DIR=$(or $(5),$(BUILD)/$(1)/views) \
	  VIEW_DERATE=$(VIEW_DERATE.$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/scripts/views.tcl,$(or $(5),$(BUILD)/$(1)/logs)/views_$(2).log)
endef

# engine
MACROS.$(ENGINE) := fakeram_256x64
LEFS.$(ENGINE) = $(foreach m,$(MACROS.$(ENGINE)),$(MACRO_LEF.$(m)))
VIEW_LIBS.$(ENGINE) = $(foreach m,$(MACROS.$(ENGINE)),$(MACRO_LIB.$(m)))
VIEW_DERATE.$(ENGINE) := keep
FLOORPLAN_INPUTS.$(ENGINE) := flow/scripts/wire_rc.tcl flow/scripts/engine_macros.tcl \
  flow/scripts/engine_grid.tcl flow/scripts/engine_pins.tcl flow/scripts/scan_swap.tcl
PLACE_INPUTS.$(ENGINE) := flow/scripts/scan_stitch.tcl flow/scripts/spare_flops.tcl flow/scripts/spare_gates.tcl
CTS_INPUTS.$(ENGINE) := flow/scripts/cts_detach_memories.tcl flow/scripts/cts_repair.tcl flow/scripts/strip_join.tcl \
  flow/scripts/memory_clocks.tcl flow/scripts/scan_order.tcl tools/repair_options.tcl
ROUTE_INPUTS.$(ENGINE) := flow/scripts/global_route_repair.tcl flow/scripts/repair_routed.tcl flow/scripts/layout_state.tcl flow/scripts/setup_swaps.tcl tools/repair_options.tcl
FINAL_INPUTS.$(ENGINE) := flow/scripts/final_timing.tcl flow/scripts/engine_clocks.tcl
$(eval $(call level,$(ENGINE),engine,constraints/$(ENGINE).sdc,,designs/$(ENGINE).json))

# top, with the engine as a hard macro
MACROS.$(TOP) :=
LEFS.$(TOP) := $(BUILD)/$(ENGINE)/views/$(ENGINE).lef
VIEW_LIBS.$(TOP) := $(BUILD)/$(ENGINE)/views/$(ENGINE)_CORNER.lib
VIEW_DERATE.$(TOP) := keep
FLOORPLAN_DEPS.$(TOP) := $(BUILD)/$(ENGINE)/views.done
FLOORPLAN_INPUTS.$(TOP) := flow/scripts/wire_rc.tcl flow/scripts/top_macros.tcl \
  flow/scripts/top_grid.tcl flow/scripts/top_pins.tcl flow/scripts/scan_swap.tcl \
  $(addprefix $(BUILD)/$(ENGINE)/views/$(ENGINE),.lef _ss.lib _ff.lib)
PLACE_INPUTS.$(TOP) := flow/scripts/top_regions.tcl flow/scripts/strip_join.tcl flow/scripts/edge_registers.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/spare_flops.tcl flow/scripts/spare_gates.tcl
CTS_INPUTS.$(TOP) := flow/scripts/engine_branch.tcl flow/scripts/engine_clocks.tcl flow/scripts/edge_registers.tcl \
  $(addprefix $(BUILD)/$(ENGINE)/views/$(ENGINE),_ss.clock _ff.clock) flow/scripts/cts_repair.tcl flow/scripts/strip_join.tcl flow/scripts/scan_order.tcl \
  tools/repair_options.tcl
ROUTE_INPUTS.$(TOP) := flow/scripts/top_route_layers.tcl flow/scripts/global_route_repair.tcl flow/scripts/repair_routed.tcl flow/scripts/layout_state.tcl flow/scripts/setup_swaps.tcl \
  flow/scripts/engine_clocks.tcl tools/repair_options.tcl \
  flow/scripts/edge_registers.tcl $(addprefix $(BUILD)/$(ENGINE)/views/$(ENGINE),_ss.clock _ff.clock)
FINAL_INPUTS.$(TOP) := flow/scripts/final_timing.tcl flow/scripts/engine_clocks.tcl $(call results,$(ENGINE))/6_final.gds
$(eval $(call level,$(TOP),top,constraints/$(TOP).sdc,$(ENGINE),design.json))

flow: views-engine views-top
eco: eco-engine eco-top

clean:
	rm -rf $(BUILD)/$(ENGINE) $(BUILD)/$(TOP) $(BUILD)/macros.mk

# tests, CI and sign-off add their targets here
-include mk/*.mk
