# vtc_top: always-on top with four hardened slices
VTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VTC_SCRIPTS := $(VTC_ROOT)/flow/scripts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = vtc_top
export DESIGN_NICKNAME = vtc_top

# design inputs (flow.mk passes the RTL list, the SDC and the slice views)
# The slice enters as its Liberty view. Its RTL module stays out, because a
# black box made from it carries L0_ENTRIES, which the view has not.
export VERILOG_FILES = $(filter-out %/vtc_slice.sv,$(VTC_RTL))
export SDC_FILE = $(VTC_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vtc_slice

# macros: two 64x256 parking SRAMs and the slice abstract
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_64x256.lef \
                         $(VTC_SLICE_VIEWS)/vtc_slice.lef
# slang elaborates the slice's RTL although the slice is a black box here,
# so the slice's SRAM cells must be known to synthesis as well.
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(VTC_SLICE_VIEWS)/vtc_slice_slow.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_64x28.lib

# corners: each slice view belongs to its own corner
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(VTC_SLICE_VIEWS)/vtc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(VTC_SLICE_VIEWS)/vtc_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib \
                           $(VTC_SLICE_VIEWS)/vtc_slice_typical.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan: S0, channel, S1, centre column, S2, channel, S3
-include $(WORK_HOME)/outline.mk
export DIE_AREA = $(VTC_DIE_AREA)
export CORE_AREA = $(VTC_CORE_AREA)
export TOP_ASPECT = 2.5
export TOP_CHANNEL = 10.0
export TOP_CENTRE = 70.0
export TOP_END_MARGIN = 5.0
export TOP_CORE_MARGIN = 2.16
export TOP_SOUTH_SHARE = 0.55
export MACRO_PLACEMENT_TCL = $(VTC_SCRIPTS)/top_macros.tcl
# The SRAM pins sit on M4 with M1 to M4 blocked over the macro, so rows keep
# 1.5 um clear of every macro edge for the pin access points.
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export IO_CONSTRAINTS = $(VTC_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(VTC_SCRIPTS)/scan_swap.tcl
export POST_TAPCELL_TCL = $(VTC_SCRIPTS)/channel_taps.tcl
export PDN_TCL = $(VTC_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(VTC_SCRIPTS)/top_supply_pins.tcl

# layers: M8 and M9 carry only the supplies
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
# Clamps sit at their slice's pins through global placement, and so do the
# branch registers that take or drive a slice pin, just outside the clamps.
# Repair before legalization buffers long wires and works to margins, since
# the placement estimate of a net that crosses a slice is under half its
# global route.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(VTC_SCRIPTS)/top_clamps.tcl
export POST_GLOBAL_PLACE_TCL = $(VTC_SCRIPTS)/top_global_place.tcl
export SCAN_CHAIN_CLOCKS = clk 7 hclk 1
export PRE_RESIZE_TCL = $(VTC_SCRIPTS)/top_place_resize.tcl
export PLACE_WIRE_LENGTH = 180
export PLACE_SLEW_MARGIN = 20
export PLACE_CAP_MARGIN = 20

export POST_DETAIL_PLACE_TCL = $(VTC_SCRIPTS)/place_repair.tcl

# repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 0

# clock tree
# As in the slice: the parking SRAMs come off the root before the tree is
# built, and repair waits for the SDC with the port budgets at the built
# tree's mean arrival. The slices' root gates stand beside the clock pin,
# and buffered trunks with a buffer every CTS_TRUNK_STEP um run from there to
# the centre's registers, to each slice's clock pin and to each branch's
# registers. Gates stand in blocks at their registers, one block and one
# trunk for each square of CTS_TRUNK_STEP um. Without CTS_TRUNK_STEP the
# tree builder builds the whole tree as in top-cts-t6.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(VTC_SCRIPTS)/top_cts_prepare.tcl
export CTS_TRIM_BUFFER = BUFx4_ASAP7_75t_L
export CTS_TRUNK_STEP = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VTC_SCRIPTS)/cts_repair.tcl
export CTS_REPAIR_TCL = $(VTC_SCRIPTS)/repair_bounded.tcl

# routing
# The global route's wires were 13% short of the routed ones on the refill
# bus (top-signoff-1), hence the margins of its design rule repair.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(VTC_SCRIPTS)/top_grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(VTC_SCRIPTS)/top_grt_report.tcl
export GLOBAL_ROUTE_SLEW_MARGIN = 15
export GLOBAL_ROUTE_CAP_MARGIN = 15
# Hold on the paths from the data and scan input ports came out 18 ps worse at
# SS and 22 ps worse at FF on the extracted wires than on the global route
# (top-grt-17 to top-route-4), and every hold miss after routing was on such
# a path. The global route's hold repair gives their registers this much more
# margin.
export GLOBAL_ROUTE_PORT_HOLD_MARGIN = 20
# The detailed route of top-grt-22 (top-route-6, 12 threads) was down to one M2
# short between two hold buffers' nets in the north-east corner at iteration 21
# (2 h 17 min). The router's stubborn-tile passes then ran for more than three
# hours without clearing it, each longer than the last. The route stops after
# this iteration, and the ECO stage moves the cells under the markers that are
# left and routes their nets again.
export DETAILED_ROUTE_END_ITERATION = 30

# final
# The slice comes in as its own GDS; the fakeram macros have no layout.
export ADDITIONAL_GDS = $(VTC_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(VTC_SCRIPTS)/final_rc.tcl

# The final report's own drop analysis runs on every rail, at the typical
# corner's supply.
export PWR_NETS_VOLTAGES = VDD 0.7 VDD_TX 0.7
export GND_NETS_VOLTAGES = VSS 0.0
