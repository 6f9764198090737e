# The 8K30 derivative: the top at two engines, with revision 1's function, on an engine hardened again on an outline
# of its own. Its sources are copies of rtl/ and tb/ with revision 1's patches and then the derivative's applied, so
# that rtl/ still builds the four-engine block as released.
DERIVATIVE := kimberley_hse_8k30
DERIVATIVE_ENGINE := hse_engine_8k30
DERIVATIVE_ENGINES := 2
DERIVATIVE_DIR := $(BUILD)/$(DERIVATIVE)
DERIVATIVE_COPY := $(DERIVATIVE_DIR)/source
DERIVATIVE_PATCHES := eco/revision1_rtl.patch eco/revision1_bench.patch eco/derivative_8k30_rtl.patch
DERIVATIVE_BENCH_DEFINES := BENCH_ENGINES=$(DERIVATIVE_ENGINES)

.PHONY: derivative-source
derivative-source: $(DERIVATIVE_DIR)/source.done

# patched copies, and design files of both levels that name them
$(DERIVATIVE_DIR)/source.done: $(DERIVATIVE_PATCHES) design.json designs/$(ENGINE).json scripts/design_copy.py \
  $(top_RTL) $(wildcard tb/*.sv)
	rm -rf $(DERIVATIVE_COPY) && mkdir -p $(DERIVATIVE_COPY)
	cp -r rtl tb $(DERIVATIVE_COPY)/
	$(foreach patch,$(DERIVATIVE_PATCHES),patch -p1 --quiet --no-backup-if-mismatch -d $(DERIVATIVE_COPY) < $(patch)$(newline))
	python3 scripts/design_copy.py --design design.json --copy $(DERIVATIVE_COPY) \
	  $(addprefix --bench-define ,$(DERIVATIVE_BENCH_DEFINES)) --flow-config flow/$(DERIVATIVE)/config.mk \
	  --hardened $(ENGINE)=$(BUILD)/$(DERIVATIVE_ENGINE)/design.json --out $(DERIVATIVE_DIR)/design.json
	@mkdir -p $(BUILD)/$(DERIVATIVE_ENGINE)
	python3 scripts/design_copy.py --design designs/$(ENGINE).json --copy $(DERIVATIVE_COPY) \
	  $(addprefix --bench-define ,$(DERIVATIVE_BENCH_DEFINES)) --flow-config flow/$(DERIVATIVE_ENGINE)/config.mk \
	  --out $(BUILD)/$(DERIVATIVE_ENGINE)/design.json
	touch $@
$(DERIVATIVE_DIR)/design.json $(BUILD)/$(DERIVATIVE_ENGINE)/design.json: $(DERIVATIVE_DIR)/source.done

# cells and flops of each unit of the top at four and at two engines, from a synthesis that keeps the units apart
.PHONY: synth-units
synth-units: $(BUILD)/units/$(TOP)/units.txt $(BUILD)/units/$(DERIVATIVE)/units.txt
	python3 scripts/unit_counts.py --level '4 engines=$(BUILD)/units/$(TOP)/units.txt' \
	  --level '2 engines=$(BUILD)/units/$(DERIVATIVE)/units.txt'

$(BUILD)/units/$(TOP)/units.txt: $(top_RTL) tools/synth_units.tcl constraints/$(TOP).sdc
	$(call synthesize_units,$(TOP),$(@D),constraints/$(TOP).sdc,$(ENGINE),,$(top_RTL))

$(BUILD)/units/$(DERIVATIVE)/units.txt: $(top8k30_RTL) tools/synth_units.tcl constraints/$(TOP).sdc
	$(call synthesize_units,$(TOP),$(@D),constraints/$(TOP).sdc,$(ENGINE),,$(top8k30_RTL))

# the project's own checks on the derivative's final layouts
.PHONY: own-checks-8k30
own-checks-8k30:
	@$(MAKE) --no-print-directory own-checks OWN_TOP_LEVEL=$(DERIVATIVE) OWN_ENGINE_LEVEL=$(DERIVATIVE_ENGINE) \
	  OWN_DIR=$(BUILD)/own_8k30 OWN_DESIGN=$(DERIVATIVE_DIR)/design.json OWN_CASES=tests/cases/engines2 \
	  OWN_STEPS="scan-engine scan-top flat clocks ir-engine ir-top"
