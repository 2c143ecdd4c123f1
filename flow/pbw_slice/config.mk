# pbw_slice flow settings

PBW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PBW_SLICE_FLOW := $(PBW_ROOT)/flow/pbw_slice
PBW_SCRIPTS := $(PBW_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = pbw_slice
export DESIGN_NICKNAME = pbw_slice

# Design
export VERILOG_FILES ?= $(sort $(wildcard $(PBW_ROOT)/rtl/lib/*.v)) $(sort $(wildcard $(PBW_ROOT)/rtl/slice/*.v))
export SDC_FILE = $(PBW_ROOT)/constraints/pbw_slice.sdc
export PBW_SDC_FILE = $(SDC_FILE)
export PBW_SCRIPTS

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT is named first, so flops and clock buffers are LVT. SLVT is kept
# under 28% of the cells, which the floorplan check counts.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The slice is 103.68 um wide along the spine and 97.2 um tall, multiples of
# 2.16 um (the common step of the 0.27 um rows and the 0.048 um M4 tracks of
# the register file pins). The 99.36 x 92.88 um core holds about 2,700 um2 of
# placed cells and taps and 2,060 um2 of register files at 52%, and about 54%
# once the clock tree and hold buffers are in.
export DIE_AREA = 0 0 103.68 97.2
export CORE_AREA = 2.16 2.16 101.52 95.04
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export FOOTPRINT_TCL = $(PBW_SLICE_FLOW)/pins.tcl
export POST_SYNTH_TCL = $(PBW_SLICE_FLOW)/synth_checks.tcl
export POST_FLOORPLAN_TCL = $(PBW_SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PBW_SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PBW_SCRIPTS)/check_macros.tcl
export TAPCELL_TCL = $(PBW_SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(PBW_SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PBW_SCRIPTS)/check_supplies.tcl

# Scan
export SCAN_ENABLE = scan_en
export SCAN_FLOP_MAP = DFFHQN SDFH DFFLQN SDFL
export SCAN_CHAINS = {slice clk scan_in scan_out}
# The slice holds no synchronizer.
export SCAN_SYNC_FIRST =
# Drives scan_out where the flow left the tied output without a port buffer
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Placement
export PLACE_DENSITY = 0.62
# Repair slew to 80% of the 320 ps limit. A net of 104 loads that repair had
# left at the limit's edge read 360 ps in the sign-off's extraction.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PBW_SLICE_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(PBW_SLICE_FLOW)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PBW_SLICE_FLOW)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(PBW_SLICE_FLOW)/detail_place.tcl
export PBW_SETUP_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree
# Port delays count from the mean clock arrival, so the SDC is read again
# once the tree is built and before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PBW_SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PBW_SLICE_FLOW)/post_cts.tcl
# Each register-file clock gate hangs on the ungated tree where its pin lands
# about 60 ps ahead of the registers' mean, taking 85 ps for the gate, the
# buffer that drives its macro pin and the wire to the gate.
export PBW_REGFILE_CLOCK_LEAD = 60
export PBW_REGFILE_GATE_DELAY = 85
export PBW_REGFILE_CLOCK_BUFFER = BUFx10_ASAP7_75t_L
# The clock port drives one buffer beside its pin, which drives the tree.
export PBW_CLOCK_PORT_BUFFER = BUFx24_ASAP7_75t_L
# Register gates whose registers clock more than 5 ps ahead of the ungated
# registers get delay cells in front of their clock input.
export PBW_GATE_DELAY_CELL = BUFx2_ASAP7_75t_L
export PBW_GATE_CLOCKS = clk
export PBW_GATE_BALANCE_TOLERANCE = 5
# Hold is repaired 15 ps past zero, because flat timing at the top reads hold
# inside a block 4 to 6 ps worse and extraction moves it again.
export HOLD_SLACK_MARGIN = 15

# Route
# Detailed routing keeps a copy of its database and reports with the global
# route's parasitics.
export POST_DETAIL_ROUTE_TCL = $(PBW_SCRIPTS)/route_eco.tcl

# Post-route repair
# flow/scripts/eco.tcl runs on the final database with its extracted
# parasitics, as the flow variant eco. The flow clears HOLD_SLACK_MARGIN
# before routing, so the round takes its own copy. Setup below 20 ps is
# repaired, and hold repair keeps that much setup.
export PBW_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export PBW_ECO_SETUP_MARGIN = 20
# The corner whose mean clock arrival the port budgets count from in that
# round, as sign-off counts them at that corner alone: hold binds at the fast one.
export PBW_ECO_BUDGET_CORNER = fast

# Reports
export SKIP_REPORT_METRICS = 1
