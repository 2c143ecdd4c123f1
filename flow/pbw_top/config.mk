# pbw_top flow settings

PBW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PBW_ROOT)/flow/pbw_top
export PBW_SCRIPTS = $(PBW_ROOT)/flow/scripts

# Design
export DESIGN_NAME     = pbw_top
export DESIGN_NICKNAME = pbw_top
export PLATFORM        = asap7

# Slice views
# The slice's flow writes them. Point SLICE_VIEWS elsewhere only for a trial.
SLICE_VIEWS ?= $(PBW_ROOT)/build/pbw_slice/views
export SLICE_LEF     = $(SLICE_VIEWS)/pbw_slice.lef
export SLICE_LIB_SS  = $(SLICE_VIEWS)/pbw_slice_ss.lib
export SLICE_LIB_FF  = $(SLICE_VIEWS)/pbw_slice_ff.lib

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PBW_ROOT)/rtl/lib/*.v)) \
                        $(sort $(wildcard $(PBW_ROOT)/rtl/spine/*.v))
export SDC_FILE       = $(PBW_ROOT)/constraints/pbw_top.sdc
export PBW_SDC_FILE   = $(SDC_FILE)
export CORNER         = WC
# RVT is named first, so flops and clock buffers are RVT. Repair may take LVT
# and SLVT cells on critical paths; the spine is a tenth of the cells, so the
# share of SLVT stays far under the 28% cap.
export ASAP7_USE_VT   = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0

# Map sums by the parallel-prefix carry of the generic map. The platform's adder
# map gives a ripple of half adders, which was 450 ps too slow on the AXI address.
export ADDER_MAP_FILE =

# Take the slice from its views, or from its RTL as a black box while they are missing.
# Without views only the netlist can be built, which serves the early sign-off run.
ifneq ($(wildcard $(SLICE_LEF)),)
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SS)
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/pbw_slice.gds
# The register files inside the slice have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
else
export VERILOG_FILES += $(sort $(wildcard $(PBW_ROOT)/rtl/slice/*.v)) \
                        $(sort $(wildcard $(PBW_ROOT)/models/*.v))
export SYNTH_BLACKBOXES = pbw_slice
endif

# Corners for repair
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FF)

# Floorplan
# The outline follows from the slice size: four slices and three channels across,
# two slices and the spine up. The derivation is in the floorplan chapter of the
# specification. Slice positions are multiples of 0.432 um, the common step of the
# 0.054 um sites and the 0.048 um M5 tracks of the slice pins, and of the 0.27 um rows.
export SLICE_CHANNEL_UM = 6.048
export SPINE_END_UM     = 4.752
export SPINE_HEIGHT_UM  = 27.0
SLICE_SIZE_UM := $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
DIE_WIDTH_UM  := $(shell echo $(SLICE_SIZE_UM) | awk '{printf "%.3f", 2*$(SPINE_END_UM) + 4*$$1 + 3*$(SLICE_CHANNEL_UM)}')
DIE_HEIGHT_UM := $(shell echo $(SLICE_SIZE_UM) | awk '{printf "%.3f", 2*$$2 + $(SPINE_HEIGHT_UM)}')
export DIE_AREA  = 0 0 $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM)
export CORE_AREA = 0 0 $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM)
export FOOTPRINT_TCL   = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PBW_SCRIPTS)/check_macros.tcl
export TAPCELL_TCL     = $(TOP_FLOW)/tapcell.tcl
# The spine takes the slice's tap cell. The sign-off's well check counts as a tap
# only a master that the top itself places, and with RVT taps here it saw none of
# the slices' 19,360 LVT taps.
export TAP_CELL_NAME   = TAPCELL_ASAP7_75t_L
export POST_TAPCELL_TCL = $(TOP_FLOW)/clamp_place.tcl
export PDN_TCL         = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL    = $(TOP_FLOW)/power_join.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan
# Chains 0 to 7 are inside the slices. Chain 8 takes the spine's clk registers and
# chain 9 its ring_clk registers.
export SCAN_ENABLE     = scan_en
export SCAN_FLOP_MAP   = DFFHQN SDFH DFFLQN SDFL
export SCAN_CHAINS     = {spine clk scan_in[8] scan_out[8]} {ring ring_clk scan_in[9] scan_out[9]}
export SCAN_SYNC_FIRST = *stage_1*
# Drives scan_out where the flow left the tied output without a port buffer
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(PBW_SCRIPTS)/scan_swap.tcl

# Placement
# The placer's congestion estimate spans the whole die, where the slices leave only
# M7, and its cell inflation drove the thin spine to diverge (GPL-0305). Congestion
# is judged at global route instead.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0

# Repair slew to 70% of the limit before the tree. Long spine nets routed on M2
# and M4 are slower than the placement estimate, and at global route the first
# placement showed 342 pins over the 320 ps limit that placement had left clean.
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW)/repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
# Setup is repaired 40 ps past zero at every stage. The first routed top lost
# 52 ps between the tree's repair and extraction, on the arbiter's grant path.
export TOP_SETUP_MARGIN      = 40

# Clock tree
# Port budgets follow the tree, so the SDC is read again after it and the repair runs there.
# Until the tree is built, the slices are clocked early by their own insertion delay,
# which the slice's views session measured at its registers.
export SLICE_CLOCK_INSERTION_PS := $(shell cat $(SLICE_VIEWS)/pbw_slice_ss.latency 2>/dev/null)
export SLICE_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export SLICE_CLOCK_PIN_CELL = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The spine is 27 um tall and 442 um wide, and the stock clustering gave leaves
# of up to 36 sinks over 102 um of M2 and M4, whose slew at the typical corner
# reached 62.7 ps against 60. A leaf now takes at most 20 sinks within 30 um.
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 30
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl
# Register gates whose registers clock more than 5 ps ahead of their clock's
# ungated registers get delay cells in front of their clock input, and those
# more than 5 ps behind are hung higher on their branch. The AXI master's AW
# slot registers drive the east port, whose skew at port registers is held to
# 58.8 ps.
export PBW_GATE_DELAY_CELL    = BUFx2_ASAP7_75t_L
export PBW_GATE_CLOCKS        = clk ring_clk
export PBW_GATE_BALANCE_TOLERANCE = 5
export PBW_GATE_RAISE         = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 40

# Route
# Detailed routing keeps a copy of its database and reports with the global
# route's parasitics.
export POST_DETAIL_ROUTE_TCL = $(PBW_SCRIPTS)/route_eco.tcl

# Post-route repair
# flow/scripts/eco.tcl runs on the final database with its extracted
# parasitics, as the flow variant eco. The flow clears HOLD_SLACK_MARGIN
# before routing, so the round takes its own copy. Setup below 35 ps is
# repaired, and hold repair keeps that much setup: the release keeps release
# 1.2's setup at SS (+23.8 ps on the views, +18.3 ps flat), and flat timing
# read the top's setup 5.5 ps under the views in clean_release13_second,
# whose round, at 20 ps, left +22.0 ps unrepaired.
export PBW_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export PBW_ECO_SETUP_MARGIN = 35
# The corner whose mean clock arrival the port budgets count from in that
# round, as sign-off counts them at that corner alone: hold binds at the fast one.
export PBW_ECO_BUDGET_CORNER = fast
# flow/pbw_top/port_skew.tcl follows that round. Sign-off allows each port
# register 5% of the period (58.8 ps) from the mean clock arrival at SS; the
# round moves a register earlier than 52 ps behind delay cells, about 17 ps
# each, and leaves the later end of the tree (about +43 ps in clean_release14)
# alone. At 45 ps most registers took two cells, which took about 20 ps at FF
# from hold slacks of 25 ps into them.
export PBW_PORT_SKEW_LIMIT = 58.8
export PBW_PORT_SKEW_AIM = 52

# Reports
export SKIP_REPORT_METRICS = 0
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
