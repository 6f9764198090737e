EQCHECK_EXE ?= $(shell command -v eqcheck)
EQCHECK_REF_EXE ?= $(shell command -v gatesyn)
EQ_PLATFORM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(EQ_PLATFORM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) $(EQ_PLATFORM)/fakeram_256x64.lib

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call equivalence_run,folder,design,netlist,RTL files,synthesis hints,clocks,black boxes)
# The checker refuses inputs reached through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below.
define equivalence_run
	@test -f $(3) || { echo "$(1): no netlist $(3)"; exit 1; }
	@rm -rf $(BUILD)/equivalence/$(1) && mkdir -p $(BUILD)/equivalence/$(1)/in
	@cp -r $(5) $(BUILD)/equivalence/$(1)/in/hints
	@echo "$(1): reference of the RTL"
	@$(EQCHECK_REF_EXE) ref --top $(2) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(7)) \
	  --remove-port scan_out -o $(BUILD)/equivalence/$(1)/in/ref.v $(4) \
	  > $(BUILD)/equivalence/$(1)/ref.log 2>&1 || { tail -20 $(BUILD)/equivalence/$(1)/ref.log; exit 1; }
	@python3 tools/equivalence_job.py --folder $(BUILD)/equivalence/$(1) --top $(2) \
	  --netlist $(3) --remove-port scan_out \
	  $(addprefix --clock ,$(6)) $(addprefix --lib ,$(EQ_LIBS))
	@echo "$(1): final netlist against the reference"
	@cd $$(realpath $(BUILD)/equivalence/$(1)) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict\|Found difference\|diagnosis" run.log | cut -c1-400 | tail -8; exit $$status
endef

# $(call equivalence,design,design json,clocks,black boxes): the flow's last netlist of a level
equivalence = $(call equivalence_run,$(1),$(1),$(BUILD)/$(1)/results/asap7/$(1)/base/6_final.v,$(call json_files,$(2)),\
  $(BUILD)/$(1)/synth/hints,$(3),$(4))

.PHONY: equivalence equivalence-engine equivalence-top equivalence-revision1 equivalence-engine8k30 equivalence-top8k30
equivalence: equivalence-engine equivalence-top equivalence-revision1 equivalence-engine8k30 equivalence-top8k30

equivalence-engine:
	$(call equivalence,hse_engine,designs/hse_engine.json,clk,)

equivalence-top:
	$(call equivalence,kimberley_hse,design.json,clk ring_clk,hse_engine)

# revision 1: the ECO's final netlist against the patched RTL
equivalence-revision1:
	@$(MAKE) --no-print-directory revision1-synth
	$(call equivalence_run,kimberley_hse_revision1,kimberley_hse,$(REVISION1_RESULTS)/6_final.v,$(REVISION1_RTL),\
	  $(REVISION1_DIR)/synth/hints,clk ring_clk,hse_engine)

# the 8K30 derivative: its engine's final netlist against the engine's RTL, and its top's against the patched copies
# at two engines
equivalence-engine8k30:
	$(call equivalence_run,hse_engine_8k30,hse_engine,$(call results,hse_engine_8k30)/6_final.v,\
	  $(call json_files,designs/hse_engine.json),$(BUILD)/hse_engine/synth/hints,clk,)

equivalence-top8k30:
	@$(MAKE) --no-print-directory derivative-source
	$(call equivalence_run,kimberley_hse_8k30,kimberley_hse,$(call results,kimberley_hse_8k30)/6_final.v,\
	  $(top8k30_RTL),$(BUILD)/kimberley_hse_8k30/synth/hints,clk ring_clk,hse_engine)
