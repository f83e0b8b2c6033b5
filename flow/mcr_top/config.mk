MCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MCR_FLOW := $(MCR_ROOT)/flow/mcr_top

export DESIGN_NAME = mcr_top
export DESIGN_NICKNAME = mcr_top
export PLATFORM = asap7
export WORK_HOME ?= $(MCR_ROOT)/build/flow/mcr_top

# design
# The partition is read from its abstract, so none of its own RTL is synthesized here.
MCR_TOP_RTL ?= $(addprefix $(MCR_ROOT)/rtl/, \
  mcr_top.v mcr_ingress.v mcr_group_table.v mcr_credit.v mcr_lane_launch.v mcr_return.v \
  mcr_axil.v mcr_regs.v mcr_reset_sync.v mcr_clock_gate.v)
export VERILOG_FILES = $(MCR_TOP_RTL)
export SDC_FILE = $(MCR_ROOT)/constraints/mcr_top.sdc
export MCR_TOP_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = mcr_port

# partition abstract, one Liberty view a corner
# Without the abstract only synthesis can run, with the partition's RTL read and kept as a black box. The floorplan
# then stops at the partition's missing LEF.
export MCR_ABSTRACT ?= $(WORK_HOME)/abstract
MCR_PORT_LEF := $(wildcard $(MCR_ABSTRACT)/mcr_port.lef)
ifneq ($(MCR_PORT_LEF),)
  export ADDITIONAL_LEFS = $(MCR_PORT_LEF)
  export ADDITIONAL_LIBS = $(MCR_ABSTRACT)/mcr_port_slow.lib
  export MCR_SLOW_VIEW = $(MCR_ABSTRACT)/mcr_port_slow.lib
  MCR_FAST_VIEW = $(MCR_ABSTRACT)/mcr_port_fast.lib
else
  export VERILOG_FILES += $(addprefix $(MCR_ROOT)/rtl/, mcr_port.v mcr_lane.v mcr_buffer.v mcr_packer.v \
    mcr_crc64.v mcr_fec.v mcr_flit_out.v mcr_sram_2p.v macros/fakeregfile_128x64.v)
endif

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MCR_SLOW_VIEW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MCR_FAST_VIEW)

# synthesis, as in the partition
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin. The platform sets this list after the design's file is read, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# A strip of two bump rows. The partitions stand in one row near the top of the core, over a band of wires and
# repeaters along the south edge, and the die is as wide as that row and a margin at each end. The centre region takes
# the top's own cells at about 55% of its rows (Top budgets, Outline).
# Positions are multiples of 0.432 um, the least common multiple of the site width and the M4 and M5 track pitch, so
# that the pins of the R0 and MY copies fall on the top's tracks. The partitions stand 8.64 um up, on a row and on the
# M4 and M6 tracks, which leaves three rows above them for the egress and credit port buffers.
export MCR_CHANNEL_WIDTH = 4.104
export MCR_CENTRE_WIDTH = 90.072
export MCR_PARTITION_Y = 8.64
MCR_MARGIN = 7.344
ifneq ($(MCR_PORT_LEF),)
  MCR_PORT_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(MCR_PORT_LEF))
  MCR_DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 8 * $(MCR_PORT_WIDTH) + 6 * $(MCR_CHANNEL_WIDTH) \
    + $(MCR_CENTRE_WIDTH) + 2 * $(MCR_MARGIN) }')
  export DIE_AREA = 0 0 $(MCR_DIE_WIDTH) 100
  export CORE_AREA = 0.540 0.540 $(shell awk 'BEGIN { printf "%.3f", $(MCR_DIE_WIDTH) - 0.54 }') 99.900
endif
export FOOTPRINT_TCL = $(MCR_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MCR_ROOT)/flow/mcr_port/scan_swap.tcl
export MACRO_PLACE_HALO = 2 0.27
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27


# power grid
export PDN_TCL = $(MCR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MCR_FLOW)/bumps.tcl
export MCR_BUMP_PITCH = 50.0
export MCR_BUMP_ROWS = 25.0 75.0

# placement
export POST_GLOBAL_PLACE_TCL = $(MCR_FLOW)/place_post.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 0

# clock tree, routing and GDS
include $(MCR_FLOW)/layout.mk
