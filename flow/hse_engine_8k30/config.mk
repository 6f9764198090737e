# design and libraries
export DESIGN_NAME = hse_engine
export DESIGN_NICKNAME = hse_engine_8k30
export PLATFORM = asap7

FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

include $(PROJECT_ROOT)/build/macros.mk
DESIGN_MACROS = fakeram_256x64
$(foreach macro,$(DESIGN_MACROS),$(if $(filter $(macro),$(KIT_MACROS)),,$(error $(macro) is not in the macro list)))
export MACRO_NAMES = $(DESIGN_MACROS)

export SDC_FILE = $(PROJECT_ROOT)/constraints/hse_engine.sdc
export HSE_SDC = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(DESIGN_MACROS),$(MACRO_LEF.$(macro)))
export ADDITIONAL_LIBS = $(foreach macro,$(DESIGN_MACROS),$(MACRO_LIB.$(macro)))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# Flops without a scan twin, and SLVT until repair after the clock tree. The
# platform sets its own list after this file is read, so this one overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *_SL
export SLVT_CELLS = *_SL

# floorplan
# Two memories a column leave a north strip of about 8 um above the halos. The width is a multiple of 0.432 um, so
# that the engine's north pins land on the top's M5 tracks wherever it is placed.
export DIE_AREA = 0 0 104.112 97.2
export CORE_AREA = 0.54 0.54 103.572 96.66
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros_8k30.tcl
export CDF_CHANNEL_WIDTH = 19.44
# memory columns west to east as orientation:roles north to south, and the side of each pin by name, for the
# project's floorplan check
export MEMORY_COLUMNS = MY:bank0,bank1 R0:bank2,bank3 R0:line,out
export PIN_SIDES = *:north
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/engine_grid_8k30.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/engine_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export GLOBAL_PLACEMENT_ARGS = -routability_inflation_ratio_coef 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/spare_gates.tcl
export SPARE_PITCH = 25
export SCAN_CHAINS = clk 0 clk 1 clk 2 clk 3

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_detach_memories.tcl
export CLOCK_DETACHED_MACROS = $(DESIGN_MACROS)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MEMORY_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -sink_clustering_max_diameter 80
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/repair_routed.tcl
# with both corners loaded the repair read the worst hold 2.4 ps looser than sign-off, so 3 ps there needs 6 here
export ROUTED_HOLD_MARGIN = 6
# The timer picks the gates that take its term for inputs that switch together by instance name and case analysis,
# so flat timing of engine 0 reads some paths up to 16.0 ps slower than any session of the engine alone (runs, Two
# timing sessions). The routed layout's setup aims 18 ps past zero by threshold-voltage swaps in place.
export ROUTED_SETUP_MARGIN = 18
export ECO_HOLD_MARGIN = 6
