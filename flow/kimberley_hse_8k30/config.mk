# design and libraries
export DESIGN_NAME = kimberley_hse
export DESIGN_NICKNAME = kimberley_hse_8k30
export PLATFORM = asap7

FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
ENGINE_VIEWS = $(PROJECT_ROOT)/build/hse_engine_8k30/views
ENGINE_RESULTS = $(PROJECT_ROOT)/build/hse_engine_8k30/results/asap7/hse_engine_8k30/base
ENGINES = 2

export MACRO_NAMES = hse_engine
export SDC_FILE = $(PROJECT_ROOT)/constraints/kimberley_hse.sdc
export HSE_SDC = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/hse_engine_8k30.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/hse_engine_8k30_ss.lib
export ADDITIONAL_GDS = $(ENGINE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/hse_engine_8k30_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/hse_engine_8k30_ff.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# Flops without a scan twin, and SLVT until repair after the clock tree. The
# platform sets its own list after this file is read, so this one overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *_SL
export SLVT_CELLS = *_SL

# floorplan
# two engines of 104.112 x 97.2 um abut on the core's south edge, with a band of 34.83 um (129 rows) above them
export DIE_AREA = 0 0 210.816 134.19
export CORE_AREA = 1.296 1.08 209.52 133.11
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 0 0.54
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/top_grid.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export BAND_HEIGHT = 35.91

# placement
# the band's cells fill 42% of its rows, so the target density stands above the four-engine top's 0.40
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export ENGINE_STRIP_HEIGHT = 14
export ENGINE_EDGE_DEPTH = 3
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/strip_join.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/spare_gates.tcl
export SPARE_PITCH = 25
export SCAN_CHAINS = $(foreach bit,0 1 2 3 4,clk $(shell expr 4 \* $(ENGINES) + $(bit))) ring_clk $(shell expr 4 \* $(ENGINES) + 5)

# clock tree
# the engines' clock is built ahead of the tree builder, from a root beside the clock pin
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
# the widest gate of the four-engine top spans 59 um and meets the clock slew limit
export CLOCK_GATE_SPAN = 60
export CLOCK_ROOT_LOCATION = 71.0 130.14
export ENGINE_BRANCH_Y = 113.4
export ENGINE_BRANCH_BUFFER = BUFx12_ASAP7_75t_R
export ENGINE_BRANCH_GATE = ICGx8DC_ASAP7_75t_L
export ENGINE_BRANCH_RULE = CTS_NDR_0
export TOP_CLOCK_GATES_UNUSED = ICGx4* ICGx5* ICGx6* ICGx8* ICG*DC*
export CLOCK_DELAY_CELLS = $(foreach size,2 3 4 6f 8 12,$(foreach vt,R L,BUFx$(size)_ASAP7_75t_$(vt)))
export ENGINE_CLOCK_FILE = $(ENGINE_VIEWS)/hse_engine_8k30_ss.clock
# The flat check holds every register pair across an engine's pins within 22 ps, and the facing registers spread
# up to 9 ps about their target, so an engine's mean gap may be 8 ps at either corner.
export ENGINE_CLOCK_TOLERANCE = 8
export BAND_CLOCK_TOLERANCE = 8
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 4

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl
export BAND_LAYER_ADJUSTMENT = 0.15
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/repair_routed.tcl
# sign-off read the worst hold of t23 (ring_in_data[7] at FF) 1.4 ps under the flow's session at FF
export ROUTED_HOLD_MARGIN = 5
# sign-off's extraction read a long net 0.5% over its 320 ps slew limit where the flow's read it under
export ROUTED_SLEW_MARGIN = 5
export ECO_HOLD_MARGIN = 4.5
