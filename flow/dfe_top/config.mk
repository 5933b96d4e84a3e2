# Top: layout settings by stage

export DESIGN_NAME = dfe_top
export DESIGN_NICKNAME = dfe_top
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Netlist and constraints
# TOP_BUILD (the top's build folder), TOP_SDC (its functional constraints),
# TOP_TILE_LEF, TOP_TILE_LIBS and TOP_TILE_CHAINS (the tile's views and chain
# record) come from the project's make files.
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE = $(TOP_SDC)

# Libraries: slow corner, RVT first (it gives the flops, ties and clock cells)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin. The platform sets this list after us, hence the
# override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Hardened tile and SRAMs
# The SRAM has a typical view only, which the SDC derates by 10%.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TOP_TILE_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# outline.tcl sizes the die from the tile and the SRAM; the bands are in um.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export TOP_CHANNEL = 10
export TOP_CHANNEL_MAX = 12
export TOP_WEST_MARGIN = 25
export TOP_EAST_MARGIN = 12
export TOP_FEEDER_STRIP = 12.96
export TOP_SRAM_CHANNEL = 9
export TOP_OUTPUT_STRIP = 10.8
export TOP_CAPTURE_CHANNEL = 19.008
export TOP_FEEDER_FENCE = 6.48
export TOP_OUTPUT_FENCE = 6.48
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TOP_STRAP_PITCH = 10.8
export TOP_MESH_PITCH = 21.6

# Routing layers: signals on M2 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own cells fill a few percent of the free area, so the density
# is set, not derived from it, to keep each unit compact.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement keeps none of its repeaters. It kept 12,000, most
# of them on the feeder outputs, and the repair after placement then reached
# 22 ps less slack.
export GPL_KEEP_OVERFLOW = 0
export PLACE_DENSITY = 0.55
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
