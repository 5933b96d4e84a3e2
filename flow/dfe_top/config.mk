# Top: layout settings by stage

export DESIGN_NAME = dfe_top
export DESIGN_NICKNAME = dfe_top
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Netlist and constraints
# TOP_BUILD (the top's build folder), TOP_SDC and TOP_SHIFT_SDC (its
# constraints by mode), and the tile's views (TOP_TILE_LEF, TOP_TILE_LIB_SS,
# _TT and _FF, TOP_TILE_GDS, TOP_TILE_CHAINS) come from the project's make
# files.
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE = $(TOP_SDC)

# Libraries: slow corner, RVT first (it gives the flops, ties and clock cells)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin. The platform sets this list after us, hence the
# override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Hardened tile and SRAMs
# The tile is the routed one, with its Liberty of the same corner in each
# scene. The SRAM has a typical view only, which the SDC derates by 10%, and
# no layout: it stays a black box in the GDS.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TOP_TILE_LIB_SS) $(SRAM_LIB)
export ADDITIONAL_GDS = $(TOP_TILE_GDS)

# Repairs see both sign-off corners, SS for setup and FF for hold
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SS) $(SRAM_LIB)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FF) $(SRAM_LIB)

# Floorplan
# outline.tcl sizes the die from the tile and the SRAM; the bands are in um.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export TOP_CHANNEL = 10
export TOP_CHANNEL_MAX = 12
export TOP_WEST_MARGIN = 25
export TOP_EAST_MARGIN = 12
# The feeder strip carries the capture buffer's lane select across the die on
# M2, M4 and M6. At 12.96 um it overflowed by 13,000 tracks at global route.
export TOP_FEEDER_STRIP = 19.44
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
# The feeder strip's busiest rows dropped up to 5 mV along their M1 and M2
# rails between M5 straps 10.8 um apart (VSS 2.12% against the 2% limit,
# reset-top-3), so the M5 straps that feed the rails stand twice as close.
export TOP_RAIL_STRAP_PITCH = 5.4
# The M8 and M9 mesh carries a strap pair every 10.8 um. At 21.6 um the
# drop from bumps 50 um apart reached 4.0% on VDD (top-route-4).
export TOP_MESH_PITCH = 10.8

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

# Clock tree
# clock_tree.tcl builds dclk's trunk from the southwest corner to the row's
# centre and the binary tree to the tile pins by hand, in LVT, and hands
# the register tap, rclk and the gated nets to the tree builder. After the
# tree, clock_tree_done.tcl hangs the SRAMs on the register tree, balances
# the registers to the tiles' mean register arrival and reads the port
# budgets again from the built tree before the repairs.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CLOCK_TREE_Y = 14.04
export TOP_TRUNK_STEP = 110
export TOP_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export TOP_CENTRE_CELL = BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_done.tcl
export TOP_BALANCE_OFFSET = 20
export TOP_BALANCE_STEP = 24
export TOP_BALANCE_CELL = BUFx4_ASAP7_75t_L

# The ring registers' branch in shift mode, against the other registers'
# mean arrival at SS (clock_tree_done.tcl). One cell moves them about 27 ps.
export TOP_TEST_CLOCK_TOLERANCE = 20

# The SRAMs' clock comes 50 ps ahead of the registers' mean, from a net of
# the register tree within 80 um of each pair's buffer, or within 160, 240
# or 320 um where none nearer comes within 15 ps of that.
export TOP_SRAM_CLOCK_LEAD = 50
export TOP_SRAM_CLOCK_REACH = 80
export TOP_SRAM_CLOCK_TOLERANCE = 15
export TOP_SRAM_CLOCK_CELL = BUFx12f_ASAP7_75t_L

# Repair
# Setup and hold are padded past zero, since routing and sign-off's own
# extraction move both by some ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 20

# Global routing
# Repairs on global routes see both modes again.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export TOP_GLOBAL_ROUTE_HOLD_MARGIN = -40

# Ring inputs' minimum delay in the repairs, below the SDC's (modes.tcl)
export TOP_RING_INPUT_HOLD_LEAD = 40

# Front-end inputs' minimum delay in the hold repair after the clock tree,
# above the SDC's (clock_tree_done.tcl)
export TOP_FRONT_END_HOLD_CREDIT = 40
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_figures.tcl
# The nets that only scan_mode drives are repaired to 20% of the 320 ps
# limit, 64 ps, as in the tile.
export TOP_STATIC_SLEW_MARGIN = 80

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
