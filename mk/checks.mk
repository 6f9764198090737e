OWN_DIR ?= $(BUILD)/own
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 600
OWN_SIGNOFF_DIR ?= $(BUILD)/signoff
OWN_PENDING ?= signoff/pending
# the levels whose final layouts are checked: the block of record by default, the derivative's through own-checks-8k30
OWN_TOP_LEVEL ?= $(TOP)
OWN_ENGINE_LEVEL ?= $(ENGINE)
OWN_DESIGN ?= design.json
OWN_CASES ?= tests/cases

own_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
own_results = $(BUILD)/$(1)/results/asap7/$(1)/base
own_chains = $(BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt

OWN_MEMORIES := fakeram_256x64
OWN_ENGINE_VIEWS = $(BUILD)/$(OWN_ENGINE_LEVEL)/views
OWN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(OWN_MEMORIES),$(MACRO_LEF.$(memory)))
OWN_MEMORY_LIBS = $(foreach memory,$(OWN_MEMORIES),$(MACRO_LIB.$(memory)))

# Requirements, item 3: 2 mW for each CDF bank and 1 mW for every other memory, matched in this order
OWN_MEMORY_POWER := *u_cdf.g_bank* 0.002 * 0.001
# the width of the M9 straps that the chip's bumps land on
OWN_SOURCE_UM := 1.6
# supplies of the typical corner, at which the sign-off command also takes the drop
OWN_SUPPLIES := VDD 0.7 VSS 0

# the layout tool on at most OWN_THREADS threads, stopped after OWN_TIMEOUT seconds
own_layout = timeout $(OWN_TIMEOUT) $(call layout_script,$(1),$(2))

OWN_TARGETS := own-checks own-scan own-scan-engine own-scan-top own-flat own-clocks own-ir own-ir-activity \
  own-ir-engine own-ir-engine-session own-ir-top own-cases own-two-sessions
.PHONY: $(OWN_TARGETS)
$(OWN_TARGETS): \
  override NUM_CORES = $(OWN_THREADS)

OWN_STEPS ?= scan-engine scan-top flat clocks ir-engine ir-top cases

# Every check runs, whatever failed before it.
own-checks:
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for step in $(OWN_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory own-$$step > $(OWN_DIR)/$$step.log 2>&1 < /dev/null; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$step, $$(( $$(date +%s) - start )) s"; \
	  if grep -q "^\(PASS\|FAIL\|OPEN\) [a-z_]*:" $(OWN_DIR)/$$step.log; then \
	    grep -h "^\(PASS\|FAIL\|OPEN\) [a-z_]*:" $(OWN_DIR)/$$step.log | cut -c1-300 | sed 's/^/    /'; \
	  elif [ $$result = FAIL ]; then \
	    tail -n 5 $(OWN_DIR)/$$step.log | sed 's/^/    | /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# scan shift through every chain of the final netlists
own-scan: own-scan-engine own-scan-top

own-scan-engine:
	python3 scripts/own/scan_shift.py --name engine --top $(ENGINE) \
	  --netlist $(call own_results,$(OWN_ENGINE_LEVEL))/6_final.v --chains $(call own_chains,$(OWN_ENGINE_LEVEL)) \
	  $(addprefix --liberty ,$(call own_libs,SS)) $(addprefix --model ,sim/fakeram_256x64.sv) \
	  --work $(OWN_DIR)/scan/engine --jobs $(OWN_THREADS) --timeout $(OWN_TIMEOUT) --pending $(OWN_PENDING)

own-scan-top:
	python3 scripts/own/scan_shift.py --name top --top $(TOP) \
	  --netlist $(call own_results,$(OWN_TOP_LEVEL))/6_final.v --netlist $(call own_results,$(OWN_ENGINE_LEVEL))/6_final.v \
	  --chains $(call own_chains,$(OWN_TOP_LEVEL)) --block $(ENGINE) --block-chains $(call own_chains,$(OWN_ENGINE_LEVEL)) \
	  $(addprefix --liberty ,$(call own_libs,SS)) $(addprefix --model ,sim/fakeram_256x64.sv) \
	  --work $(OWN_DIR)/scan/top --jobs $(OWN_THREADS) --timeout $(OWN_TIMEOUT) --pending $(OWN_PENDING)

# both levels' final netlists and parasitics in one session for each mode and corner
own_flat_session = OWN_LIBS="$(call own_libs,$(3)) $(OWN_MEMORY_LIBS)" \
  OWN_NETLISTS="$(call own_results,$(OWN_ENGINE_LEVEL))/6_final.v $(call own_results,$(OWN_TOP_LEVEL))/6_final.v" \
  OWN_TOP=$(TOP) OWN_BLOCK=$(ENGINE) OWN_BLOCK_CLOCKS=clk OWN_MEMORIES="$(OWN_MEMORIES)" \
  OWN_TOP_SPEF=$(call own_results,$(OWN_TOP_LEVEL))/6_final.spef OWN_BLOCK_SPEF=$(call own_results,$(OWN_ENGINE_LEVEL))/6_final.spef \
  OWN_SDC=constraints/$(TOP).sdc OWN_MODE=$(2) OWN_OUT=$(OWN_DIR)/$(1)/$(2)_$(3) \
  $(call own_layout,scripts/own/$(1).tcl,$(OWN_DIR)/$(1)/$(2)_$(3).log)

own-flat:
	@rm -rf $(OWN_DIR)/flat_timing && mkdir -p $(OWN_DIR)/flat_timing
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call own_flat_session,flat_timing,$(mode),$(corner))$(newline)))
	python3 scripts/own/results.py --pending $(OWN_PENDING) --report $(OWN_DIR)/flat_timing/report.txt flat \
	  $(foreach mode,func shift,$(foreach corner,SS FF,--session $(mode)_$(corner)=$(OWN_DIR)/flat_timing/$(mode)_$(corner)))

own-clocks:
	@rm -rf $(OWN_DIR)/clock_tree && mkdir -p $(OWN_DIR)/clock_tree
	$(foreach corner,SS FF,$(call own_flat_session,clock_tree,func,$(corner))$(newline))
	python3 scripts/own/results.py --pending $(OWN_PENDING) --report $(OWN_DIR)/clock_tree/report.txt clocks \
	  --top $(TOP) --block $(ENGINE) $(foreach corner,SS FF,--session $(corner)=$(OWN_DIR)/clock_tree/func_$(corner))

# engine 0's worst flat path, timed in func at SS with the engine alone and in the top, under two instance names each
OWN_TWO_COPY := engine_slot[0].u_engine
own_two_session = OWN_LIBS="$(call own_libs,SS) $(OWN_MEMORY_LIBS)" OWN_MEMORIES="$(OWN_MEMORIES)" \
  OWN_BLOCK=$(ENGINE) OWN_BLOCK_NETLIST=$(call own_results,$(OWN_ENGINE_LEVEL))/6_final.v \
  OWN_BLOCK_SPEF=$(call own_results,$(OWN_ENGINE_LEVEL))/6_final.spef OWN_BLOCK_SDC=constraints/$(ENGINE).sdc \
  OWN_TOP=$(TOP) OWN_TOP_NETLIST=$(call own_results,$(OWN_TOP_LEVEL))/6_final.v OWN_TOP_SPEF=$(call own_results,$(OWN_TOP_LEVEL))/6_final.spef \
  OWN_TOP_SDC=constraints/$(TOP).sdc OWN_MODE=func OWN_FORM=$(1) OWN_COPY='$(OWN_TWO_COPY)' OWN_INSTANCE='$(2)' \
  OWN_FROM='u_cdf.g_bank[2].u_bank.u_macro' OWN_TO='u_cdf.cod_fl3[9]$$_DFF_P_/D' OWN_CELLS="_19145_ _19147_" \
  OWN_OUT=$(OWN_DIR)/two_sessions/$(1)_$(3) \
  $(call own_layout,scripts/own/two_sessions.tcl,$(OWN_DIR)/two_sessions/$(1)_$(3).log)

own-two-sessions:
	@rm -rf $(OWN_DIR)/two_sessions && mkdir -p $(OWN_DIR)/two_sessions
	$(call own_two_session,block,u_engine,plain)
	$(call own_two_session,block,$(OWN_TWO_COPY),copy)
	$(call own_two_session,flat,$(OWN_TWO_COPY),copy)
	$(call own_two_session,flat,engine_slot_0.u_engine,plain)
	@grep -h "^two_sessions" $(OWN_DIR)/two_sessions/*.log

# activity of the final netlists over the rate window of the bench's sustained workload
OWN_ACTIVITY_DIR = $(OWN_DIR)/ir/activity
OWN_ACTIVITY_INPUTS = $(call own_results,$(OWN_TOP_LEVEL))/6_final.v $(call own_results,$(OWN_ENGINE_LEVEL))/6_final.v $(OWN_DESIGN) \
  $(wildcard tb/*.sv sim/*.sv $(OWN_CASES)/workload/*) scripts/own/record_activity.py tools/sim_netlist.sh
$(OWN_ACTIVITY_DIR)/activity.txt: $(OWN_ACTIVITY_INPUTS)
	python3 scripts/own/record_activity.py --design $(OWN_DESIGN) --run workload --clock clk --dut dut \
	  --block $(ENGINE) --snapshot st_snap \
	  --netlist $(call own_results,$(OWN_TOP_LEVEL))/6_final.v --netlist $(call own_results,$(OWN_ENGINE_LEVEL))/6_final.v \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --simulator tools/sim_netlist.sh \
	  --threads $(OWN_THREADS) --timeout $(OWN_TIMEOUT) --work $(OWN_ACTIVITY_DIR)
own_activity = $$(awk '$$1 == "$(1)" { $$1 = ""; print substr($$0, 2) }' $(OWN_ACTIVITY_DIR)/activity.txt)

own-ir-activity: $(OWN_ACTIVITY_DIR)/activity.txt

# static IR drop of each level at the typical corner, the memories at their specified power
own_ir_session = PLATFORM_DIR=$(PLATFORM_DIR) OWN_LEFS="$(OWN_LEFS) $(2)" \
  OWN_DEF=$(call own_results,$(1))/6_final.def OWN_SPEF=$(call own_results,$(1))/6_final.spef \
  OWN_LIBS="$(call own_libs,TT) $(OWN_MEMORY_LIBS) $(3)" OWN_RC=flow/scripts/wire_rc.tcl \
  OWN_SDC=constraints/$(7).sdc OWN_MODE=func OWN_MEMORIES="$(OWN_MEMORIES)" OWN_MEMORY_POWER="$(OWN_MEMORY_POWER)" \
  OWN_BLOCK_POWER="$(4)" OWN_CELL_POWER=$(OWN_SIGNOFF_DIR)/$(1)/power/instances.tsv \
  OWN_VCD="$(call own_activity,vcd)" OWN_VCD_SCOPE="$(call own_activity,$(6)_scope)" \
  OWN_VCD_WINDOW="$(call own_activity,window_ps)" \
  OWN_SUPPLIES="$(OWN_SUPPLIES)" OWN_SOURCES="$(5)" OWN_OUT=$(OWN_DIR)/ir/$(1) \
  $(call own_layout,scripts/own/ir_drop.tcl,$(OWN_DIR)/ir/$(1).log)
own_ir_judge = python3 scripts/own/results.py --pending $(OWN_PENDING) --report $(OWN_DIR)/ir/$(1).report.txt ir \
  --name $(2) --folder $(OWN_DIR)/ir/$(1) --limits signoff/$(1).limits.toml \
  --command-report $(OWN_SIGNOFF_DIR)/$(1)/report.json --def-file $(call own_results,$(1))/6_final.def \
  --layout-key $(call own_results,$(1))/6_final.def \
  --activity $(OWN_ACTIVITY_DIR)/activity.txt --netlist $(call own_results,$(1))/6_final.v

own-ir: own-ir-engine own-ir-top

# The engine is fed at its own supply pins, and takes the activity of the copy that the recording dumped.
own-ir-engine-session: $(OWN_ACTIVITY_DIR)/activity.txt
	@rm -rf $(OWN_DIR)/ir/$(OWN_ENGINE_LEVEL) && mkdir -p $(OWN_DIR)/ir/$(OWN_ENGINE_LEVEL)
	$(call own_ir_session,$(OWN_ENGINE_LEVEL),,,,,block,$(ENGINE))

own-ir-engine: own-ir-engine-session
	$(call own_ir_judge,$(OWN_ENGINE_LEVEL),engine)

# The top is fed at the bump sites of its sign-off configuration, and each engine draws the power of the engine's
# own session.
own-ir-top: own-ir-engine-session
	@rm -rf $(OWN_DIR)/ir/$(OWN_TOP_LEVEL) && mkdir -p $(OWN_DIR)/ir/$(OWN_TOP_LEVEL)
	python3 scripts/own/sources.py --config signoff/$(OWN_TOP_LEVEL).toml --size $(OWN_SOURCE_UM) --supplies "$(OWN_SUPPLIES)" \
	  --out $(OWN_DIR)/ir/$(OWN_TOP_LEVEL)
	$(call own_ir_session,$(OWN_TOP_LEVEL),$(OWN_ENGINE_VIEWS)/$(OWN_ENGINE_LEVEL).lef,$(OWN_ENGINE_VIEWS)/$(OWN_ENGINE_LEVEL)_tt.lib,\
	  $(ENGINE) $$(awk '$$1 == "total_power_w" { print $$2 }' $(OWN_DIR)/ir/$(OWN_ENGINE_LEVEL)/figures.txt),\
	  VDD $(OWN_DIR)/ir/$(OWN_TOP_LEVEL)/VDD.vsrc VSS $(OWN_DIR)/ir/$(OWN_TOP_LEVEL)/VSS.vsrc,top,$(TOP))
	$(call own_ir_judge,$(OWN_TOP_LEVEL),top)

# each check against inputs that it must fail on
own-cases:
	OWN_LAYOUT="$(LAYOUT_EXE) -no_init -no_splash -threads $(OWN_THREADS) -exit" PLATFORM_DIR=$(PLATFORM_DIR) \
	  tests/run_own_checks.sh
