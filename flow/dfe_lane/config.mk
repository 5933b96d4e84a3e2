# Lane tile: layout settings by stage

export DESIGN_NAME = dfe_lane
export DESIGN_NICKNAME = dfe_lane
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Netlist and constraints
# LEVEL_BUILD is the level's build folder, given by the project's Makefile.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dfe_lane_func.sdc

# Libraries: slow corner, RVT first (it gives the flops, ties and clock cells)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin, so neither synthesis nor repair may use it. The
# platform sets this list after us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline follows from the cell area once the flops are scan flops
# (outline.tcl): 56% utilization, 1.6 times as tall as wide.
export TILE_UTILIZATION = 56
export TILE_ASPECT = 1.6
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Synthesis leaves its buffer trees for placement to build anew, so they go
# here rather than into a timing repair without placement.
export REMOVE_ABC_BUFFERS = 1

# Pins: the ring pins' height, as a share of the core, where the ring node
# and the adaptation band sit
export TILE_RING_HEIGHT = 0.88

# Power grid
# A pair of M5 straps spans 0.312 um, and the M5 pins keep clear of it.
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TILE_STRAP_PITCH = 5.4
export TILE_M5_STRAP_OFFSET = 0.3
export TILE_M5_STRAP_SPAN = 0.312

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export SCAN_CHAINS = 12
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# A fixed density, ten points over the utilization: with the port register
# fences the flow's own lower bound reads over 1 (FLW-0024).
export PLACE_DENSITY = 0.66
export SKIP_REPORT_METRICS = 1
