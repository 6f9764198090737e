SIGNOFF_JOBS ?= 8
# arguments for each sign-off run; a release is made with SIGNOFF_ARGS=--release, which applies the release bars
SIGNOFF_ARGS ?=
HANDOFF := $(BUILD)/handoff

.PHONY: signoff handoff

# every level from its sources to GDS, the timing ECO round, revision 1 of the top and the 8K30 derivative's two
# levels, the sign-off command on each level and revision, then the project's own checks on both blocks; each step
# runs whatever failed before
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory flow eco revision1 revision1-timing || failed=1; \
	$(MAKE) --no-print-directory derivative || failed=1; \
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/$(REVISION1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/$(DERIVATIVE_ENGINE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/$(DERIVATIVE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory own-checks-8k30 || failed=1; \
	exit $$failed

# The views that chip integration takes: the engine's final routed database, and revision 1 of the top, the
# ECO on the top's base.
HANDOFF_LEVELS := $(TOP) $(ENGINE)
handoff_results = $(if $(filter $(TOP),$(1)),$(REVISION1_RESULTS),$(call results,$(1)))
handoff_views = $(if $(filter $(TOP),$(1)),$(REVISION1_VIEWS),$(BUILD)/$(1)/views)
HANDOFF_MEMORY := fakeram_256x64
HANDOFF_PYTHON ?= $(PYTHON_EXE)
handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
HANDOFF_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF.$(HANDOFF_MEMORY))
HANDOFF_MACRO_LIBS.$(ENGINE) = $(MACRO_LIB.$(HANDOFF_MEMORY))
HANDOFF_MACRO_LIBS.$(TOP) = $(HANDOFF)/$(ENGINE)_CORNER.lib
handoff_macro_libs = $(subst CORNER,$(VIEW_NAME.$(2)),$(HANDOFF_MACRO_LIBS.$(1)))
HANDOFF_MACRO_LEFS.$(ENGINE) :=
HANDOFF_MACRO_LEFS.$(TOP) = $(HANDOFF)/$(ENGINE).lef
HANDOFF_SUPPLY_LAYER.$(ENGINE) := M7
HANDOFF_SUPPLY_LAYER.$(TOP) := M9

# $(call handoff_check,name,command): a read-back check that writes logs/read_NAME.log, and fails the hand-off
# after the other checks have run
handoff_check = $(2) || { failed=1; grep -q "^FAIL" $(HANDOFF)/logs/read_$(1).log 2> /dev/null \
  || echo "FAIL $(1): stopped, see logs/read_$(1).log" >> $(HANDOFF)/logs/read_$(1).log; };

handoff: flow revision1-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs

# layouts, abstracts, timing models and parasitics as the flow wrote them
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_results,$(level))/6_final.gds $(HANDOFF)/$(level).gds$(newline))
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_results,$(level))/6_final.spef $(HANDOFF)/$(level).spef$(newline))
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_views,$(level))/$(level).lef \
	  $(foreach corner,ss tt ff,$(call handoff_views,$(level))/$(level)_$(corner).lib) $(HANDOFF)/$(newline))

# netlists with and without the physical-only cells
	$(foreach level,$(HANDOFF_LEVELS),HANDOFF_DESIGN=$(level) HANDOFF_DB=$(call handoff_results,$(level))/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF) HANDOFF_PHYSICAL_LIST=$(HANDOFF)/logs/$(level)_physical_only.tsv \
	  $(call layout_script,scripts/handoff/netlists.tcl,$(HANDOFF)/logs/netlists_$(level).log)$(newline))

# constraints of each mode, as the timer reads the project's on the final layout
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,HANDOFF_DESIGN=$(level) HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=constraints/$(level).sdc HANDOFF_LIBS="$(call handoff_libs,SS) $(call handoff_macro_libs,$(level),SS)" \
	  HANDOFF_DB=$(call handoff_results,$(level))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(level))/6_final.spef \
	  HANDOFF_OUT=$(HANDOFF)/$(level)_$(mode).sdc \
	  $(call layout_script,scripts/handoff/mode_sdc.tcl,$(HANDOFF)/logs/sdc_$(level)_$(mode).log)$(newline)))

# port constraints for runs on the models, with the clock arrival at the reference register of each level, corner and mode
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,HANDOFF_MODE=$(mode) \
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(call handoff_macro_libs,$(level),$(corner))" \
	  HANDOFF_DB=$(call handoff_results,$(level))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(level))/6_final.spef \
	  HANDOFF_SDC=constraints/$(level).sdc HANDOFF_OUT=$(HANDOFF)/logs/ports_$(level)_$(mode)_$(corner) \
	  $(call layout_script,scripts/handoff/block_ports.tcl,$(HANDOFF)/logs/ports_$(level)_$(mode)_$(corner).log)$(newline))))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,python3 scripts/handoff/port_sdc.py \
	  --block-sdc $(HANDOFF)/$(level)_$(mode).sdc --slow $(HANDOFF)/logs/ports_$(level)_$(mode)_SS.latency \
	  --fast $(HANDOFF)/logs/ports_$(level)_$(mode)_FF.latency --design $(level) --mode $(mode) \
	  --out $(HANDOFF)/$(level)_$(mode)_ports.sdc$(newline)))

# read-back of every view, the pin order and the memory map against the documents
	@failed=0; \
	$(call handoff_check,gds,$(HANDOFF_PYTHON) scripts/handoff/read_gds.py \
	  --layout $(TOP) $(HANDOFF)/$(TOP).gds $(call handoff_results,$(TOP))/6_final.def $(call results,$(ENGINE))/6_final.def \
  --layout $(TOP)@base $(call results,$(TOP))/6_final.gds $(call results,$(TOP))/6_final.def $(call results,$(ENGINE))/6_final.def \
	  --layout $(ENGINE) $(HANDOFF)/$(ENGINE).gds $(call results,$(ENGINE))/6_final.def \
	  --no-layout $(HANDOFF_MEMORY) --same $(ENGINE) > $(HANDOFF)/logs/read_gds.log 2>&1) \
	$(call handoff_check,abstracts,python3 scripts/handoff/check_views.py --folder $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--block $(level) $(call handoff_results,$(level))/6_final.def $(HANDOFF_SUPPLY_LAYER.$(level))) \
	  > $(HANDOFF)/logs/read_abstracts.log 2>&1) \
	$(foreach corner,ss tt ff,$(call handoff_check,views_$(corner),HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(corner) \
	  HANDOFF_BLOCKS="$(ENGINE) $(TOP)" HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
	  $(call layout_script,scripts/handoff/read_views.tcl,$(HANDOFF)/logs/read_views_$(corner).log))) \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,physical_$(level),HANDOFF_DESIGN=$(level) \
	  HANDOFF_NETLIST=$(HANDOFF)/$(level)_physical.v HANDOFF_DEF=$(call handoff_results,$(level))/6_final.def \
	  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(HANDOFF_MACRO_LEFS.$(level))" \
	  $(call layout_script,scripts/handoff/read_physical.tcl,$(HANDOFF)/logs/read_physical_$(level).log))) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(call handoff_check,timing_$(level)_$(mode),\
	  HANDOFF_DESIGN=$(level) HANDOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF)/$(level)_$(mode).sdc \
	  HANDOFF_LIBS="$(call handoff_libs,SS) $(call handoff_macro_libs,$(level),SS)" HANDOFF_NETLIST=$(HANDOFF)/$(level).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(level).spef HANDOFF_MEMORY=$(if $(filter $(ENGINE),$(level)),$(HANDOFF_MEMORY)) \
	  $(call layout_script,scripts/handoff/read_timing.tcl,$(HANDOFF)/logs/read_timing_$(level)_$(mode).log)))) \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,model_timing_$(level),$(MAKE) --no-print-directory \
	  handoff-model-timing-$(level) > $(HANDOFF)/logs/read_model_timing_$(level).log 2>&1)) \
	$(call handoff_check,pin_order,python3 scripts/handoff/pin_order.py --def-file $(call handoff_results,$(TOP))/6_final.def \
	  --csv $(HANDOFF)/$(TOP)_pin_order.csv --doc doc/integration.rst > $(HANDOFF)/logs/read_pin_order.log 2>&1) \
	$(call handoff_check,memories,python3 scripts/handoff/memories.py --engine-netlist $(HANDOFF)/$(ENGINE).v \
	  --top-netlist $(HANDOFF)/$(TOP).v --top $(TOP) --csv $(HANDOFF)/$(TOP)_memories.csv --doc doc/memory_map.rst \
	  > $(HANDOFF)/logs/read_memories.log 2>&1) \
	grep -h "^\(PASS\|FAIL\|note:\)" $(HANDOFF)/logs/read_*.log > $(HANDOFF)/read_back.txt; \
	python3 scripts/handoff/listing.py --folder $(HANDOFF) --levels $(TOP) $(ENGINE) --memory $(HANDOFF_MEMORY) \
	  --physical $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/logs/$(level)_physical_only.tsv) \
	  --source "$(BUILD)/LEVEL/results/asap7/LEVEL/base (the engine) and revision1 (the top)" || failed=1; \
	cat $(HANDOFF)/read_back.txt; \
	echo "$$(grep -c "^PASS" $(HANDOFF)/read_back.txt) passed, $$(grep -c "^FAIL" $(HANDOFF)/read_back.txt) failed"; \
	exit $$failed

# Each level's timing models in a chip of their own, on the port constraints, against the routed level at the
# same ports, with the level's reconvergence credit off. The chip derates the models' delay arcs as any cell's.
# Each limit is the largest difference on its side at either level, rounded up to a whole picosecond (Integration,
# Port budgets).
MODEL_DERATE := 0.95 1.05
MODEL_LOOSER_PS := 5
MODEL_TIGHTER_PS := 11
MODEL_CHECKS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))

# the comparison must fail on a copy of the functional constraints with one input budget 50 ps longer
MODEL_CONTROL_PORTS.$(TOP) := mi_*
MODEL_CONTROL_PORTS.$(ENGINE) := rec_*
MODEL_CONTROL_PS := 50

# $(call model_run,level,constraints,corner,output stem)
model_run = HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_libs,$(3)) $(HANDOFF)/$(1)_$(VIEW_NAME.$(3)).lib" \
  HANDOFF_NETLIST=$(HANDOFF)/logs/$(1)_chip.v HANDOFF_CHIP=$(1)_chip HANDOFF_SDC=$(2) \
  HANDOFF_DERATE="$(MODEL_DERATE)" HANDOFF_OUT=$(4) $(call layout_script,scripts/handoff/model_ports.tcl,$(4).log) \
  && grep "^PASS" $(4).log
model_check_run = $(call model_run,$(1),$(HANDOFF)/$(1)_$(word 1,$(subst _, ,$(2)))_ports.sdc,$(word 2,$(subst _, ,$(2))),$(strip \
  $(HANDOFF)/logs/model_$(1)_$(2)))
model_compare = python3 scripts/handoff/compare_ports.py --optimistic $(MODEL_LOOSER_PS) --pessimistic $(MODEL_TIGHTER_PS)

HANDOFF_MODEL_TIMING := $(addprefix handoff-model-timing-,$(HANDOFF_LEVELS))
.PHONY: handoff-model-timing $(HANDOFF_MODEL_TIMING)
handoff-model-timing: $(HANDOFF_MODEL_TIMING)
$(HANDOFF_MODEL_TIMING): handoff-model-timing-%:
	python3 scripts/handoff/wrap_model.py --netlist $(HANDOFF)/$*.v --design $* --chip $*_chip \
	  --out $(HANDOFF)/logs/$*_chip.v
	$(foreach check,$(MODEL_CHECKS),$(call model_check_run,$*,$(check))$(newline))
	$(model_compare) --check model_timing_$* --table $(HANDOFF)/logs/model_timing_$*.tsv \
	  $(foreach check,$(MODEL_CHECKS),--pair $(check) $(HANDOFF)/logs/ports_$*_$(check).no_crpr.slack \
	  $(HANDOFF)/logs/model_$*_$(check).slack)

	python3 scripts/handoff/move_budget.py --sdc $(HANDOFF)/$*_func_ports.sdc --direction input --bound max \
	  --ports '$(MODEL_CONTROL_PORTS.$*)' --by $(MODEL_CONTROL_PS) --out $(HANDOFF)/logs/$*_func_ports_control.sdc
	$(call model_run,$*,$(HANDOFF)/logs/$*_func_ports_control.sdc,SS,$(HANDOFF)/logs/model_$*_control_SS)
	$(model_compare) --check model_timing_control_$* --expect-fail --table $(HANDOFF)/logs/model_control_$*.tsv \
	  --pair control_SS $(HANDOFF)/logs/ports_$*_func_SS.no_crpr.slack $(HANDOFF)/logs/model_$*_control_SS.slack
