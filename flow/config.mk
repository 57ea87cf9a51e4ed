export DESIGN_NAME = torun_iq
export DESIGN_NICKNAME = torun_iq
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
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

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

# a changed hook restarts its own stage
stage_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(stage_results)/1_synth.odb: $(FLOW_DIR)/check_sdc.tcl
$(stage_results)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl
$(stage_results)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/check_supply.tcl
$(stage_results)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scan.tcl
$(stage_results)/3_2_place_iop.odb: $(FLOW_DIR)/pins.tcl
$(stage_results)/3_4_place_resized.odb: $(FLOW_DIR)/repair_place.tcl $(PRE_RESIZE_TCL)
$(stage_results)/3_5_place_dp.odb: $(FLOW_DIR)/report_place.tcl
