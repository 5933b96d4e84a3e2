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

# Libraries: slow corner, RVT first (it gives the flops and ties)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Repairs see both sign-off corners, SS for setup and FF for hold. The
# typical corner serves only the tile's timing view.
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Wire estimates: the platform's, with clock wires at M5's resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# DFFHQx4 has no scan twin, so neither synthesis nor repair may use it. The
# platform sets this list after us, hence the override. The weak *xp* cells
# stay barred; cts.tcl frees the HB delay cells for hold repair alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline follows from the cell area once the flops are scan flops
# (outline.tcl): 56% utilization, 1.6 times as tall as wide.
export TILE_UTILIZATION = 56
# The tree, timing repair and hold repair add cells after the floorplan. On
# the first routed tile (lane-route-2) the final cells and taps came to 1.116
# times the scan netlist's area, which left 62.5% instead of 56%, so the
# outline is sized for the area expected at the end.
export TILE_LAYOUT_GROWTH = 1.116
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

# Clock tree
# LVT buffers only: the tree's insertion budget inside the tile is about
# 250 ps, which RVT clock cells miss. The port budgets are measured from the
# built tree, so the SDC is read again before timing repair (cts.tcl).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/clock_cells.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export TILE_SDC_FILE = $(SDC_FILE)
export TILE_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/dfe_lane_shift.sdc

# Repair
# Hold is padded past zero at the fast corner, since sign-off extracts its
# own parasitics and the tile's hold reads a few ps worse in the top's flat
# timing.
export HOLD_SLACK_MARGIN = 20

# Global routing
# Repairs on global routes see both modes again.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_figures.tcl
# The nets that only scan_mode drives are repaired to 20% of the 320 ps
# limit, 64 ps, about the data paths' slew at the gates they share.
export TILE_STATIC_SLEW_MARGIN = 80

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
