SIGNOFF_JOBS ?= 8
HANDOFF := $(BUILD)/handoff

.PHONY: signoff handoff

# every level from its sources to GDS, the ECO round, the sign-off command on
# each level, then the project's own checks; each step runs whatever failed before
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory flow eco || failed=1; \
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_JOBS) || failed=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

# the views that chip integration takes, from the final routed database of each level
HANDOFF_LEVELS := $(TOP) $(ENGINE)
HANDOFF_MEMORY := fakeram_256x64
HANDOFF_PYTHON ?= $(PYTHON_EXE)
handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
HANDOFF_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF.$(HANDOFF_MEMORY))
HANDOFF_MACRO_LIBS.$(ENGINE) = $(MACRO_LIB.$(HANDOFF_MEMORY))
HANDOFF_MACRO_LIBS.$(TOP) = $(HANDOFF)/$(ENGINE)_ss.lib
HANDOFF_MACRO_LEFS.$(ENGINE) :=
HANDOFF_MACRO_LEFS.$(TOP) = $(HANDOFF)/$(ENGINE).lef
HANDOFF_SUPPLY_LAYER.$(ENGINE) := M7
HANDOFF_SUPPLY_LAYER.$(TOP) := M9

# $(call handoff_check,name,command): a read-back check that writes logs/read_NAME.log, and fails the hand-off
# after the other checks have run
handoff_check = $(2) || { failed=1; grep -q "^FAIL" $(HANDOFF)/logs/read_$(1).log 2> /dev/null \
  || echo "FAIL $(1): stopped, see logs/read_$(1).log" >> $(HANDOFF)/logs/read_$(1).log; };

handoff: flow
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs

# layouts, abstracts, timing models and parasitics as the flow wrote them
	$(foreach level,$(HANDOFF_LEVELS),cp $(call results,$(level))/6_final.gds $(HANDOFF)/$(level).gds$(newline))
	$(foreach level,$(HANDOFF_LEVELS),cp $(call results,$(level))/6_final.spef $(HANDOFF)/$(level).spef$(newline))
	$(foreach level,$(HANDOFF_LEVELS),cp $(BUILD)/$(level)/views/$(level).lef \
	  $(foreach corner,ss tt ff,$(BUILD)/$(level)/views/$(level)_$(corner).lib) $(HANDOFF)/$(newline))

# netlists with and without the physical-only cells
	$(foreach level,$(HANDOFF_LEVELS),HANDOFF_DESIGN=$(level) HANDOFF_DB=$(call results,$(level))/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF) HANDOFF_PHYSICAL_LIST=$(HANDOFF)/logs/$(level)_physical_only.tsv \
	  $(call layout_script,scripts/handoff/netlists.tcl,$(HANDOFF)/logs/netlists_$(level).log)$(newline))

# constraints of each mode, as the timer reads the project's on the final layout
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,HANDOFF_DESIGN=$(level) HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=constraints/$(level).sdc HANDOFF_LIBS="$(call handoff_libs,SS) $(HANDOFF_MACRO_LIBS.$(level))" \
	  HANDOFF_DB=$(call results,$(level))/6_final.odb HANDOFF_SPEF=$(call results,$(level))/6_final.spef \
	  HANDOFF_OUT=$(HANDOFF)/$(level)_$(mode).sdc \
	  $(call layout_script,scripts/handoff/mode_sdc.tcl,$(HANDOFF)/logs/sdc_$(level)_$(mode).log)$(newline)))

# port constraints for chip-level runs, with the clock arrival at the reference register of each corner and mode
	$(foreach mode,func shift,$(foreach corner,SS FF,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(HANDOFF)/$(ENGINE)_$(VIEW_NAME.$(corner)).lib" \
	  HANDOFF_DB=$(call results,$(TOP))/6_final.odb HANDOFF_SPEF=$(call results,$(TOP))/6_final.spef \
	  HANDOFF_SDC=constraints/$(TOP).sdc HANDOFF_OUT=$(HANDOFF)/logs/ports_$(mode)_$(corner) \
	  $(call layout_script,scripts/handoff/block_ports.tcl,$(HANDOFF)/logs/ports_$(mode)_$(corner).log)$(newline)))
	$(foreach mode,func shift,python3 scripts/handoff/port_sdc.py --block-sdc $(HANDOFF)/$(TOP)_$(mode).sdc \
	  --slow $(HANDOFF)/logs/ports_$(mode)_SS.latency --fast $(HANDOFF)/logs/ports_$(mode)_FF.latency \
	  --design $(TOP) --mode $(mode) --out $(HANDOFF)/$(TOP)_$(mode)_ports.sdc$(newline))

# read-back of every view, the pin order and the memory map against the documents
	@failed=0; \
	$(call handoff_check,gds,$(HANDOFF_PYTHON) scripts/handoff/read_gds.py \
	  --layout $(TOP) $(HANDOFF)/$(TOP).gds $(call results,$(TOP))/6_final.def $(call results,$(ENGINE))/6_final.def \
	  --layout $(ENGINE) $(HANDOFF)/$(ENGINE).gds $(call results,$(ENGINE))/6_final.def \
	  --no-layout $(HANDOFF_MEMORY) --same $(ENGINE) > $(HANDOFF)/logs/read_gds.log 2>&1) \
	$(call handoff_check,abstracts,python3 scripts/handoff/check_views.py --folder $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--block $(level) $(call results,$(level))/6_final.def $(HANDOFF_SUPPLY_LAYER.$(level))) \
	  > $(HANDOFF)/logs/read_abstracts.log 2>&1) \
	$(foreach corner,ss tt ff,$(call handoff_check,views_$(corner),HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(corner) \
	  HANDOFF_BLOCKS="$(ENGINE) $(TOP)" HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
	  $(call layout_script,scripts/handoff/read_views.tcl,$(HANDOFF)/logs/read_views_$(corner).log))) \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,physical_$(level),HANDOFF_DESIGN=$(level) \
	  HANDOFF_NETLIST=$(HANDOFF)/$(level)_physical.v HANDOFF_DEF=$(call results,$(level))/6_final.def \
	  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(HANDOFF_MACRO_LEFS.$(level))" \
	  $(call layout_script,scripts/handoff/read_physical.tcl,$(HANDOFF)/logs/read_physical_$(level).log))) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(call handoff_check,timing_$(level)_$(mode),\
	  HANDOFF_DESIGN=$(level) HANDOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF)/$(level)_$(mode).sdc \
	  HANDOFF_LIBS="$(call handoff_libs,SS) $(HANDOFF_MACRO_LIBS.$(level))" HANDOFF_NETLIST=$(HANDOFF)/$(level).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(level).spef HANDOFF_MEMORY=$(if $(filter $(ENGINE),$(level)),$(HANDOFF_MEMORY)) \
	  $(call layout_script,scripts/handoff/read_timing.tcl,$(HANDOFF)/logs/read_timing_$(level)_$(mode).log)))) \
	$(call handoff_check,model_timing,$(MAKE) --no-print-directory handoff-model-timing \
	  > $(HANDOFF)/logs/read_model_timing.log 2>&1) \
	$(call handoff_check,pin_order,python3 scripts/handoff/pin_order.py --def-file $(call results,$(TOP))/6_final.def \
	  --csv $(HANDOFF)/$(TOP)_pin_order.csv --doc doc/integration.rst > $(HANDOFF)/logs/read_pin_order.log 2>&1) \
	$(call handoff_check,memories,python3 scripts/handoff/memories.py --engine-netlist $(HANDOFF)/$(ENGINE).v \
	  --top-netlist $(HANDOFF)/$(TOP).v --top $(TOP) --csv $(HANDOFF)/$(TOP)_memories.csv --doc doc/memory_map.rst \
	  > $(HANDOFF)/logs/read_memories.log 2>&1) \
	grep -h "^\(PASS\|FAIL\|note:\)" $(HANDOFF)/logs/read_*.log > $(HANDOFF)/read_back.txt; \
	python3 scripts/handoff/listing.py --folder $(HANDOFF) --levels $(TOP) $(ENGINE) --memory $(HANDOFF_MEMORY) \
	  --physical $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/logs/$(level)_physical_only.tsv) \
	  --source "$(BUILD)/LEVEL/results/asap7/LEVEL/base" || failed=1; \
	cat $(HANDOFF)/read_back.txt; \
	echo "$$(grep -c "^PASS" $(HANDOFF)/read_back.txt) passed, $$(grep -c "^FAIL" $(HANDOFF)/read_back.txt) failed"; \
	exit $$failed

# The top's timing models in a chip of their own, on the port constraints, against the routed top at the same ports.
# The chip derates the models' delay arcs as any cell's. A model may read up to 5 ps looser, the spread of its
# tables' interpolation, and up to 30 ps tighter, since the layout credits the common clock path of a launching
# register and the reference register, which no model carries.
MODEL_DERATE := 0.95 1.05
MODEL_LOOSER_PS := 5
MODEL_TIGHTER_PS := 30
MODEL_CHECKS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))
model_run = HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(2)) $(HANDOFF)/$(TOP)_$(VIEW_NAME.$(2)).lib" \
  HANDOFF_NETLIST=$(HANDOFF)/logs/$(TOP)_chip.v HANDOFF_CHIP=$(TOP)_chip HANDOFF_SDC=$(1) \
  HANDOFF_DERATE="$(MODEL_DERATE)" HANDOFF_OUT=$(3) $(call layout_script,scripts/handoff/model_ports.tcl,$(3).log) \
  && grep "^PASS" $(3).log
model_check_run = $(call model_run,$(HANDOFF)/$(TOP)_$(word 1,$(subst _, ,$(1)))_ports.sdc,$(word 2,$(subst _, ,$(1))),$(strip \
  $(HANDOFF)/logs/model_$(1)))
model_compare = python3 scripts/handoff/compare_ports.py --optimistic $(MODEL_LOOSER_PS) --pessimistic $(MODEL_TIGHTER_PS)

.PHONY: handoff-model-timing
handoff-model-timing:
	python3 scripts/handoff/wrap_model.py --netlist $(HANDOFF)/$(TOP).v --design $(TOP) --chip $(TOP)_chip \
	  --out $(HANDOFF)/logs/$(TOP)_chip.v
	$(foreach check,$(MODEL_CHECKS),$(call model_check_run,$(check))$(newline))
	$(model_compare) --check model_timing --table $(HANDOFF)/logs/model_timing.tsv \
	  $(foreach check,$(MODEL_CHECKS),--pair $(check) $(HANDOFF)/logs/ports_$(check).slack $(HANDOFF)/logs/model_$(check).slack)

# the same comparison must fail on a copy of the functional constraints with the mode-info budget 50 ps longer
	awk '/^set_input_delay .* -max .*mi_data\[0\]/ { $$2 = sprintf("%.1f", $$2 + 50); changed++ } { print } \
	  END { exit changed != 1 }' $(HANDOFF)/$(TOP)_func_ports.sdc > $(HANDOFF)/logs/$(TOP)_func_ports_control.sdc
	$(call model_run,$(HANDOFF)/logs/$(TOP)_func_ports_control.sdc,SS,$(HANDOFF)/logs/model_control_SS)
	$(model_compare) --check model_timing_control --expect-fail --table $(HANDOFF)/logs/model_control.tsv \
	  --pair control_SS $(HANDOFF)/logs/ports_func_SS.slack $(HANDOFF)/logs/model_control_SS.slack
