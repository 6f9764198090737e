BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 4
CI_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CI_ENGINE_DEF := $(BUILD)/hse_engine/3_place.def
CI_TOP_DEF := $(BUILD)/kimberley_hse/3_place.def
CI_ENGINE_LEF := $(BUILD)/hse_engine/views/hse_engine.lef

# the latest layout of a level, for figures that repair after placement moves
last_def = $(firstword $(wildcard $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.def $(BUILD)/$(1)/5_route.def) $(BUILD)/$(1)/3_place.def)

include tools/equivalence.mk

CI_DERIVATIVE_ENGINE_DEF := $(BUILD)/hse_engine_8k30/3_place.def
CI_DERIVATIVE_TOP_DEF := $(BUILD)/kimberley_hse_8k30/3_place.def

# Steps joined by + run side by side, each on its own threads, so that the derivative's bench and flow add little
# to the run's length.
CI_STEPS := model sram $(if $(wildcard tests/run_datapath.sh),datapath) floorplan-cases synth \
  bench-engine+bench-top+bench-8k30 flow+flow-8k30 flow-results revision1 layout-engine layout-top layout-8k30 \
  early-engine early-top early-8k30 equivalence floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs, whatever failed before it, so that one landing shows all that is broken.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for group in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  for step in $$(echo $$group | tr + ' '); do \
	    ( $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1 < /dev/null; \
	      echo $$? > $(CI_DIR)/$$step.status; echo $$(date +%s) > $(CI_DIR)/$$step.end ) & \
	  done; \
	  wait; \
	  for step in $$(echo $$group | tr + ' '); do \
	    if [ "$$(cat $(CI_DIR)/$$step.status 2> /dev/null)" = 0 ]; then \
	      result=PASS; passed=$$((passed + 1)); \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "$$result $$step, $$(( $$(cat $(CI_DIR)/$$step.end) - start )) s"; \
	    if [ $$result = FAIL ]; then tail -n 20 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# model and unit tests
ci-model:
	python3 model/test_model.py

ci-sram:
	tests/run_sram.sh

ci-datapath:
	tests/run_datapath.sh

ci-floorplan-cases:
	tests/run_floorplan.sh

# every synthesis and the derivative's sources, ahead of the steps that run side by side and share them
ci-synth:
	$(MAKE) --no-print-directory synth-engine synth-top derivative-source synth-engine8k30 synth-top8k30

# bench, mutants and coverage on the RTL, at each level
ci-bench-engine:
	signoff run signoff/hse_engine.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-engine

ci-bench-top:
	signoff run signoff/kimberley_hse.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-top

ci-bench-8k30:
	$(MAKE) --no-print-directory derivative-source
	signoff run signoff/kimberley_hse_8k30.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(CI_DIR)/signoff-8k30

# flow at full size, as far as it goes
ci-flow:
	$(MAKE) --no-print-directory flow

ci-flow-8k30:
	$(MAKE) --no-print-directory derivative

ci-flow-results:
	python3 scripts/check_flow.py --pending signoff/pending --level hse_engine=$(BUILD)/hse_engine \
	  --level kimberley_hse=$(BUILD)/kimberley_hse --level hse_engine_8k30=$(BUILD)/hse_engine_8k30 \
	  --level kimberley_hse_8k30=$(BUILD)/kimberley_hse_8k30

# revision 1 of the top on the base database, and its timing against the base
ci-revision1:
	$(MAKE) --no-print-directory revision1 revision1-timing

# legal placement, macros and supply connections of each final layout
ci-layout-engine:
	signoff run signoff/hse_engine.toml -j $(CI_JOBS) --only placement,grid,macros --out $(CI_DIR)/layout-engine

ci-layout-top:
	signoff run signoff/kimberley_hse.toml -j $(CI_JOBS) --only placement,grid,macros --out $(CI_DIR)/layout-top

ci-layout-8k30:
	signoff run signoff/hse_engine_8k30.toml -j $(CI_JOBS) --only placement,grid,macros --out $(CI_DIR)/layout-engine-8k30
	signoff run signoff/kimberley_hse_8k30.toml -j $(CI_JOBS) --only placement,grid,macros --out $(CI_DIR)/layout-top-8k30

# constraints and taps on each placed level
ci-early-engine:
	signoff run signoff/hse_engine.toml -j $(CI_JOBS) --early $(CI_ENGINE_DEF) --out $(CI_DIR)/early-engine

ci-early-top:
	signoff run signoff/kimberley_hse.toml -j $(CI_JOBS) --early $(CI_TOP_DEF) --out $(CI_DIR)/early-top

ci-early-8k30:
	signoff run signoff/hse_engine_8k30.toml -j $(CI_JOBS) --early $(CI_DERIVATIVE_ENGINE_DEF) --out $(CI_DIR)/early-engine-8k30
	signoff run signoff/kimberley_hse_8k30.toml -j $(CI_JOBS) --early $(CI_DERIVATIVE_TOP_DEF) --out $(CI_DIR)/early-top-8k30

# the last netlist of the flow against the RTL
ci-equivalence:
	$(MAKE) --no-print-directory -k equivalence

# floorplan and scan targets
# $(call ci_floorplan,engine level,top level): floorplan and scan targets of one block, each level held to its own
# configuration
ci_floorplan = python3 scripts/check_floorplan.py --pending signoff/pending \
  --engine-def $(BUILD)/$(1)/3_place.def --top-def $(BUILD)/$(2)/3_place.def \
  --engine-last-def $(call last_def,$(1)) --top-last-def $(call last_def,$(2)) \
  --engine-config flow/$(1)/config.mk --top-config flow/$(2)/config.mk \
  --lef $(CI_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(CI_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(CI_LEF_DIR)/fakeram_256x64.lef --lef $(BUILD)/$(1)/views/$(1).lef

ci-floorplan:
	$(call ci_floorplan,hse_engine,kimberley_hse)
	$(call ci_floorplan,hse_engine_8k30,kimberley_hse_8k30)
