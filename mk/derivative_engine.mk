# the derivative's engine: the base engine's netlist, hardened again on its own outline
engine8k30_NETLIST := $(BUILD)/$(ENGINE)/synth/netlist.v
MACROS.$(DERIVATIVE_ENGINE) := fakeram_256x64
LEFS.$(DERIVATIVE_ENGINE) = $(foreach m,$(MACROS.$(DERIVATIVE_ENGINE)),$(MACRO_LEF.$(m)))
VIEW_LIBS.$(DERIVATIVE_ENGINE) = $(foreach m,$(MACROS.$(DERIVATIVE_ENGINE)),$(MACRO_LIB.$(m)))
VIEW_DERATE.$(DERIVATIVE_ENGINE) := keep
FLOORPLAN_INPUTS.$(DERIVATIVE_ENGINE) := flow/scripts/wire_rc.tcl flow/scripts/engine_macros_8k30.tcl \
  flow/scripts/engine_grid_8k30.tcl flow/scripts/engine_pins.tcl flow/scripts/scan_swap.tcl
PLACE_INPUTS.$(DERIVATIVE_ENGINE) := $(PLACE_INPUTS.$(ENGINE))
CTS_INPUTS.$(DERIVATIVE_ENGINE) := $(CTS_INPUTS.$(ENGINE))
ROUTE_INPUTS.$(DERIVATIVE_ENGINE) := $(ROUTE_INPUTS.$(ENGINE))
FINAL_INPUTS.$(DERIVATIVE_ENGINE) := $(FINAL_INPUTS.$(ENGINE))
BRANCH_SETTINGS.$(DERIVATIVE_ENGINE) = ENGINE_CLOCK_FILE=$(BUILD)/$(DERIVATIVE_ENGINE)/views/$(DERIVATIVE_ENGINE)_ss.clock \
  ENGINE_EDGE_DEPTH=$(shell sed -n 's/^export ENGINE_EDGE_DEPTH = //p' flow/$(DERIVATIVE)/config.mk)
$(eval $(call level,$(DERIVATIVE_ENGINE),engine8k30,constraints/$(ENGINE).sdc,,$(BUILD)/$(DERIVATIVE_ENGINE)/design.json))

# the floorplan and scan targets that the engine's placed layout can show alone, held to its own configuration
.PHONY: floorplan-check-engine8k30
floorplan-check-engine8k30: $(BUILD)/$(DERIVATIVE_ENGINE)/place.done
	python3 scripts/check_floorplan.py --engine-def $(BUILD)/$(DERIVATIVE_ENGINE)/3_place.def \
	  --engine-config flow/$(DERIVATIVE_ENGINE)/config.mk \
	  $(addprefix --only ,halos pins/engine orientation/memories chains/engine) \
	  --lef $(CI_LEF_DIR)/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(CI_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(CI_LEF_DIR)/fakeram_256x64.lef
