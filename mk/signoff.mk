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

# the views that chip integration takes
handoff: flow
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(call results,$(TOP))/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(call results,$(ENGINE))/6_final.gds $(HANDOFF)/$(ENGINE).gds
	$(foreach level,$(ENGINE) $(TOP),cp $(call results,$(level))/6_final.v $(HANDOFF)/$(level).v$(newline))
	$(foreach level,$(ENGINE) $(TOP),cp $(call results,$(level))/6_final.spef $(HANDOFF)/$(level).spef$(newline))
	$(foreach level,$(ENGINE) $(TOP),cp $(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level)_*.lib $(HANDOFF)/$(newline))
	cp constraints/$(ENGINE).sdc constraints/$(TOP).sdc $(HANDOFF)/
	cp flow/scripts/top_pins.tcl $(HANDOFF)/$(TOP)_pin_order.tcl
	@ls $(HANDOFF)
