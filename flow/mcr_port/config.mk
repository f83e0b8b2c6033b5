MCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MCR_FLOW := $(MCR_ROOT)/flow/mcr_port

export DESIGN_NAME = mcr_port
export DESIGN_NICKNAME = mcr_port
export PLATFORM = asap7

# design, with the RTL list that sign-off reads
MCR_PORT_RTL ?= $(addprefix $(MCR_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MCR_ROOT)/designs/mcr_port.json))
export VERILOG_FILES = $(MCR_PORT_RTL)
export SDC_FILE = $(MCR_ROOT)/constraints/mcr_port.sdc
export MCR_PORT_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The platform sets DONT_USE_CELLS after this file is read, so it is overridden here. DFFHQx4 has no scan twin,
# so every flop is mapped to DFFHQN, which the scan swap replaces with SDFH of the same polarity. SDF is allowed,
# so that the resizer can size the scan flops. Synthesis never maps a plain flop to it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# floorplan
# outline fixed at RTL freeze: 53% of the routed cell, tap and SRAM area of run mcr_port-07 (flow/mcr_port/outline.tcl)
export DIE_AREA = 0 0 105.192 90.180
export CORE_AREA = 1.080 1.080 104.112 89.100
export MCR_SRAM_CHANNEL = 10
export MCR_LANE_PIN_LOW = 38
export FOOTPRINT_TCL = $(MCR_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MCR_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCR_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MCR_FLOW)/pdn.tcl

# placement, with the scan chains stitched by cell position
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(MCR_ROOT)/flow/scan_stitch.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Repair aims 20% under the slew limit, because routing added up to 12 ps to the flow's estimate on wide nets
# (mcr_port-07: 0.3314 ns at FF against 0.32 ns).
export SLEW_MARGIN = 20
# and nets are held to 64 loads (flow/mcr_port/fanout.tcl), at placement and after global routing
export MCR_MAX_FANOUT ?= 64
export PRE_RESIZE_TCL = $(MCR_FLOW)/fanout.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/fanout.tcl


# clock tree, routing and GDS
include $(MCR_FLOW)/layout.mk
