# the release, or the derivative torun_iq64
DESIGN ?= torun_iq
export DESIGN_NAME = $(DESIGN)
export DESIGN_NICKNAME = $(DESIGN)
export PLATFORM = asap7
export FLOW_VARIANT = base

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# slow corner, three threshold flavours; RVT is the primary one
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis runs outside the flow
export SYNTH_NETLIST_FILES ?= $(error SYNTH_NETLIST_FILES is not set)
export SDC_FILE ?= $(error SDC_FILE is not set)
export SENSOR_LEF ?= $(error SENSOR_LEF is not set)
export SENSOR_LIB ?= $(error SENSOR_LIB is not set)
export SENSOR_FAST_LIB ?= $(error SENSOR_FAST_LIB is not set)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(SENSOR_LIB)

# scan flops come in after the floorplan, and DFFHQx4 has no scan twin
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# signals on M1 to M7, power alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# synthesis
export POST_SYNTH_TCL = $(FLOW_DIR)/check_sdc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_bridge.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 3
export PLACE_DENSITY = 0.48
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# slow and fast corners together from the clock tree on, the placement keeps the slow one
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(SENSOR_FAST_LIB)
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
endif

# the flow unsets SDC_FILE after synthesis, so the hooks read the constraints by this name
export CONSTRAINTS_SDC := $(SDC_FILE)

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# a tree of LVT buffers is shorter, which cuts the on-chip variation between its branches.
# CTS_VT = SL takes SLVT buffers, shorter again. The tree builder's own bound on skew comes in
# as CTS_BOUND.
CTS_BOUND ?= $(error CTS_BOUND is not set)
CTS_VT ?= L
export CTS_ARGS = -buf_list "BUFx4f_ASAP7_75t_$(CTS_VT) BUFx6f_ASAP7_75t_$(CTS_VT) BUFx8_ASAP7_75t_$(CTS_VT) \
  BUFx10_ASAP7_75t_$(CTS_VT) BUFx12f_ASAP7_75t_$(CTS_VT)" $(CTS_BOUND)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_route.tcl

# detailed route, fill and final report
# the flow unsets HOLD_SLACK_MARGIN for detailed routing, whose repair reads it by this name
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export GDS_ALLOW_EMPTY = fakeregfile_32x46|droop_sensor
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl
