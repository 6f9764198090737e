# the derivative's top, synthesized from the patched copies at two engines, with the derivative's engine as a macro
top8k30_RTL := $(patsubst rtl/%,$(DERIVATIVE_COPY)/rtl/%,$(top_RTL))
top8k30_MODULE := $(TOP)
$(top8k30_RTL): $(DERIVATIVE_DIR)/source.done

DERIVATIVE_ENGINE_VIEWS := $(BUILD)/$(DERIVATIVE_ENGINE)/views
MACROS.$(DERIVATIVE) :=
LEFS.$(DERIVATIVE) := $(DERIVATIVE_ENGINE_VIEWS)/$(DERIVATIVE_ENGINE).lef
VIEW_LIBS.$(DERIVATIVE) := $(DERIVATIVE_ENGINE_VIEWS)/$(DERIVATIVE_ENGINE)_CORNER.lib
VIEW_DERATE.$(DERIVATIVE) := keep
FLOORPLAN_DEPS.$(DERIVATIVE) := $(BUILD)/$(DERIVATIVE_ENGINE)/views.done
FLOORPLAN_INPUTS.$(DERIVATIVE) := $(filter-out $(BUILD)/%,$(FLOORPLAN_INPUTS.$(TOP))) \
  $(addprefix $(DERIVATIVE_ENGINE_VIEWS)/$(DERIVATIVE_ENGINE),.lef _ss.lib _ff.lib)
PLACE_INPUTS.$(DERIVATIVE) := $(PLACE_INPUTS.$(TOP))
CTS_INPUTS.$(DERIVATIVE) := $(filter-out $(BUILD)/%,$(CTS_INPUTS.$(TOP))) flow/scripts/top_pre_cts.tcl \
  flow/scripts/clock_gate_split.tcl $(addprefix $(DERIVATIVE_ENGINE_VIEWS)/$(DERIVATIVE_ENGINE),_ss.clock _ff.clock)
ROUTE_INPUTS.$(DERIVATIVE) := $(filter-out $(BUILD)/%,$(ROUTE_INPUTS.$(TOP))) \
  $(addprefix $(DERIVATIVE_ENGINE_VIEWS)/$(DERIVATIVE_ENGINE),_ss.clock _ff.clock)
FINAL_INPUTS.$(DERIVATIVE) := flow/scripts/final_timing.tcl flow/scripts/engine_clocks.tcl \
  $(call results,$(DERIVATIVE_ENGINE))/6_final.gds
BRANCH_SETTINGS.$(DERIVATIVE) = $(BRANCH_SETTINGS.$(DERIVATIVE_ENGINE))
$(eval $(call level,$(DERIVATIVE),top8k30,constraints/$(TOP).sdc,$(ENGINE),$(DERIVATIVE_DIR)/design.json))

.PHONY: derivative
derivative: views-engine8k30 views-top8k30
