REPORT_DIR ?= $(BUILD)/reports
HOLD_THREADS ?= 2

# clock arrivals at the fast corner by default, SS being the other hold corner
HOLD_CORNER ?= FF
hold_view_corner.FF := ff
hold_view_corner.SS := ss
hold_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(HOLD_CORNER)_nldm_*.lib*)))))
hold_file = $(REPORT_DIR)/hold_$(1)_$(2)
# a level's constraints: the 8K30 derivative's levels take those of the block's levels
level_sdc = constraints/$(patsubst %_8k30,%,$(1)).sdc

# $(call hold_session,level,stage,database,earlier stages,more settings)
# each session writes the names that it found, and a stage counts as its own only those no earlier stage named
hold_session = HOLD_DB=$(3) HOLD_STAGE=$(2) \
  HOLD_EARLIER="$(foreach stage,$(4),$(stage) $(call hold_file,$(1),$(stage)).names)" \
  HOLD_NAMES=$(call hold_file,$(1),$(2)).names HOLD_REPORT=$(call hold_file,$(1),$(2)).rpt $(5) \
  $(call layout_script,scripts/hold_buffers.tcl,$(call hold_file,$(1),$(2)).log)

# scan chains, and the clock arrivals at their flops
hold_chains = HOLD_CHAINS=$(BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt HOLD_CORNER=$(HOLD_CORNER) \
  HOLD_LIBS="$(hold_libs) $(subst CORNER,$(hold_view_corner.$(HOLD_CORNER)),$(VIEW_LIBS.$(1)))" \
  HOLD_SDC=$(call level_sdc,$(1)) HOLD_SPEF=$(2)

# $(eval $(call hold_report,design,short name))
define hold_report
.PHONY: hold-report-$(2)
hold-report-$(2):
	@mkdir -p $(REPORT_DIR)
	$$(call hold_session,$(1),clock_tree,$(call results,$(1))/4_cts.odb)
	$$(call hold_session,$(1),global_route,$(call results,$(1))/5_1_grt.odb,clock_tree)
	$$(call hold_session,$(1),detail_route,$(call results,$(1))/6_final.odb,clock_tree global_route,\
	  $$(call hold_chains,$(1),$(call results,$(1))/6_final.spef))
	@cat $(call hold_file,$(1),detail_route).rpt
# the ECO's database is taken only where it was made from this final one
	@if [ $(call eco_results,$(1))/6_final.odb -nt $(call results,$(1))/6_final.odb ]; then \
	  $$(call hold_session,$(1),eco,$(call eco_results,$(1))/6_final.odb,clock_tree global_route detail_route,\
	    $$(call hold_chains,$(1),$(call eco_results,$(1))/6_final.spef)) && \
	  cat $(call hold_file,$(1),eco).rpt; \
	else \
	  echo "no ECO database newer than $(call results,$(1))/6_final.odb"; \
	fi
endef

$(eval $(call hold_report,$(ENGINE),engine))
$(eval $(call hold_report,$(TOP),top))
$(eval $(call hold_report,hse_engine_8k30,engine8k30))

.PHONY: hold-report
hold-report: hold-report-engine hold-report-top

hold-report hold-report-engine hold-report-top hold-report-engine8k30: \
  override NUM_CORES = $(HOLD_THREADS)

# hold at an engine's input ports, port by port, on its routed database at the hold corner (HOLD_CORNER)
# $(eval $(call port_hold_report,design,short name))
define port_hold_report
.PHONY: port-hold-$(2)
port-hold-$(2): override NUM_CORES = $(HOLD_THREADS)
port-hold-$(2):
	@mkdir -p $(REPORT_DIR)
	PORT_HOLD_DB=$(call results,$(1))/6_final.odb PORT_HOLD_SDC=$(call level_sdc,$(1)) \
	  PORT_HOLD_SPEF=$(call results,$(1))/6_final.spef \
	  PORT_HOLD_LIBS="$(hold_libs) $(subst CORNER,$(hold_view_corner.$(HOLD_CORNER)),$(VIEW_LIBS.$(1)))" \
	  PORT_HOLD_OUT=$(REPORT_DIR)/port_hold_$(1)_$(HOLD_CORNER).txt \
	  $$(call layout_script,scripts/port_hold.tcl,$(REPORT_DIR)/port_hold_$(1)_$(HOLD_CORNER).log)
	@cat $(REPORT_DIR)/port_hold_$(1)_$(HOLD_CORNER).txt
endef

$(eval $(call port_hold_report,$(ENGINE),engine))
$(eval $(call port_hold_report,hse_engine_8k30,engine8k30))
