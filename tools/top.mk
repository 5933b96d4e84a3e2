# The top's tool command lines: synthesis (gatesyn) with the tile as a black
# box, and the layout in the stock flow run by laypnr, from floorplan to GDS.
#
#   make top-synth | top-floorplan | top-place | top-cts | top-grt | top-route
#   make top-final | signoff-top | flat-timing | flat-timing-fails
#
# The layout's settings and hooks are in flow/dfe_top. Outputs go to
# build/flow_top. The executables, libraries and folders (SYNTH_EXE, PNR_EXE,
# PNR_FLOW_VARS, SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_LEAK_PRICE, FLOW_HOME,
# SIGNOFF_DIR) are those of tools/tools.mk and the Makefile.

TOP_BUILD_ROOT ?= build/flow_top
TOP_BUILD ?= $(TOP_BUILD_ROOT)/dfe_top
TOP_SDC ?= constraints/dfe_top_func.sdc
TOP_SHIFT_SDC ?= constraints/dfe_top_shift.sdc
TOP_THREADS ?= 8
TOP_PIN = taskset -c 0-$(shell expr $(TOP_THREADS) - 1)

# Tile views
# The routed tile's abstract, its Liberty of each corner, its GDS and chain
# record, from the tile's own build. Where a view is missing, the tile's
# target writes them; views at hand are never remade from here.
TOP_TILE_BUILD ?= build/flow/dfe_lane
TOP_TILE_VIEWS ?= $(TOP_TILE_BUILD)/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/dfe_lane.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_VIEWS)/dfe_lane_SS.lib
TOP_TILE_LIB_TT ?= $(TOP_TILE_VIEWS)/dfe_lane_TT.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_VIEWS)/dfe_lane_FF.lib
TOP_TILE_GDS ?= $(TOP_TILE_BUILD)/final.gds
TOP_TILE_NETLIST ?= $(TOP_TILE_BUILD)/final.v
TOP_TILE_CHAINS ?= $(TOP_TILE_BUILD)/scan_chains.txt
TOP_TILE_FILES = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) \
  $(TOP_TILE_GDS) $(TOP_TILE_CHAINS)

.PHONY: top-tile-views
top-tile-views:
	@for file in $(TOP_TILE_FILES); do test -s $$file || missing=1; done; \
	  if [ -n "$$missing" ]; then $(MAKE) --no-print-directory views LEVEL=dfe_lane; fi
	@for file in $(TOP_TILE_FILES); do test -s $$file || { echo "top: $$file is missing"; exit 1; }; done

# Content stamps
# A stamp changes only when its inputs' names or content do, so a stage that
# depends on it reruns only then, also when TOP_SDC names another file.
# $(call top_stamp,FILES,WORDS)
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: top-force
top-force:

TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_VTS = RVT LVT SLVT
# $(call top_corner_libs,SS|TT|FF)
top_corner_libs = $(foreach vt,$(TOP_VTS),\
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TOP_CELL_LEFS = $(foreach vt,R L SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis
# The tile's libraries and cell choices, and the SRAM's Liberty last, after
# the cells that set the units.
TOP_RTL = rtl/dfe_pkg.sv $(filter-out rtl/dfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_LIBS = $(SYNTH_LIBS) $(TOP_ASAP7)/lib/NLDM/fakeram_256x128.lib

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.stamp: top-force
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl tools/top.mk tools/tools.mk,$(TOP_SDC))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/synth
	NUM_CORES=$(TOP_THREADS) TOP_SYNTH_DIR=$(abspath $(TOP_BUILD)/synth) \
	  TOP_SYNTH_LIBS="$(TOP_SYNTH_LIBS)" TOP_SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  TOP_SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) TOP_RTL_FILES="$(TOP_RTL)" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) TOP_SYNTH_SDC=$(TOP_SDC) TOP_SYNTH_NETLIST=$(abspath $@) \
	  $(TOP_PIN) $(SYNTH_EXE) tools/synth_top.tcl > $(TOP_BUILD)/synth/log.txt 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth/log.txt; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(TOP_BUILD)/synth/log.txt || true
	@awk '$$3 ~ /_ASAP7_75t_/ { n[substr($$3, index($$3, "75t_") + 4)] += $$1; cells += $$1; area += $$2 } \
	  $$3 ~ /^(dfe_lane|fakeram_256x128)$$/ { macros += $$1 } \
	  END { printf "cells %d\nmacros %d\narea_um2 %.1f\n", cells, macros, area; \
	        for (vt in n) printf "cells_%s %d %.1f%%\n", vt, n[vt], 100 * n[vt] / cells }' \
	  $(TOP_BUILD)/synth/cells.txt | sort > $(TOP_BUILD)/synth/counts.txt
	@cat $(TOP_BUILD)/synth/counts.txt

# Layout
# The stock flow runs in laypnr from the synthesized netlist through global
# and detailed placement; export.tcl repairs setup and reports, and openroad
# draws the picture.
TOP_LAYOUT_WORK = $(TOP_BUILD)/layout
TOP_RESULTS = $(TOP_LAYOUT_WORK)/results/asap7/dfe_top/base
TOP_FLOW = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/dfe_top/config.mk) WORK_HOME=$(abspath $(TOP_LAYOUT_WORK)) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
  TOP_TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) TOP_TILE_LIB_TT=$(abspath $(TOP_TILE_LIB_TT)) \
  TOP_TILE_LIB_FF=$(abspath $(TOP_TILE_LIB_FF)) TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
  TOP_TILE_CHAINS=$(abspath $(TOP_TILE_CHAINS)) TOP_TOOL_HOOKS=$(abspath tools/hooks) \
  NUM_CORES=$(TOP_THREADS) $(PNR_FLOW_VARS)

# The tile's views count in the stamps by their content alone: as make
# prerequisites they would pull in the tile's own flow through the
# Makefile's rules for them.
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) flow/dfe_top/config.mk \
  flow/dfe_top/outline.tcl flow/dfe_top/floorplan.tcl flow/dfe_top/pdn.tcl
TOP_PLACE_INPUTS = flow/dfe_top/scan_chains.tcl flow/dfe_top/export.tcl \
  flow/dfe_top/picture.tcl flow/dfe_top/gates.tcl

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/floorplan.stamp: top-tile-views $(TOP_FLOORPLAN_INPUTS) top-force
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF),$(TOP_SDC))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	rm -rf $(TOP_LAYOUT_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/place.stamp: top-tile-views $(TOP_PLACE_INPUTS) top-force
	$(call top_stamp,$(TOP_PLACE_INPUTS) $(TOP_TILE_CHAINS),$(TOP_TILE_CHAINS))

# The gates run last, so that a failing run still leaves its reports and
# picture; the DEF is then removed, so that make runs the placement again.
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/place.stamp
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/dfe_top/export.tcl) RUN_LOG_NAME_STEM=3_6_export
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/dfe_top/picture.tcl) RUN_LOG_NAME_STEM=3_7_picture
	@cat $(TOP_BUILD)/place/figures.txt
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/dfe_top/gates.tcl) RUN_LOG_NAME_STEM=3_8_gates \
	  || { rm -f $@; exit 1; }

# Clock tree, routing and the final layout
# Each stage's figures go to TOP_BUILD/STAGE/figures.txt. The clock tree
# starts from the placement that export.tcl repaired.
TOP_CTS_INPUTS = $(TOP_SHIFT_SDC) flow/dfe_top/clock_tree.tcl flow/dfe_top/clock_tree_done.tcl \
  flow/dfe_top/clock_arrival.tcl flow/dfe_top/modes.tcl flow/dfe_top/figures.tcl flow/dfe_top/parasitics.tcl \
  tools/hooks/top_clock_trunk.tcl
TOP_ROUTE_INPUTS = flow/dfe_top/global_route.tcl flow/dfe_top/global_route_figures.tcl \
  flow/dfe_top/route_repair.tcl tools/hooks/top_global_route.tcl tools/hooks/top_route_repair.tcl
TOP_FINAL_INPUTS = flow/dfe_top/final_report.tcl flow/dfe_top/final.tcl flow/dfe_top/final_picture.tcl

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_BUILD)/final.def

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.stamp $(TOP_CTS_INPUTS) top-force
	$(call top_stamp,$(TOP_BUILD)/place.stamp $(TOP_CTS_INPUTS),cts)

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/placed.def $(TOP_BUILD)/cts.stamp
	cp $(TOP_RESULTS)/3_6_place_repaired.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW) do-4_1_cts do-4_cts
	@cat $(TOP_BUILD)/cts/figures.txt

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.stamp $(TOP_ROUTE_INPUTS) top-force
	$(call top_stamp,$(TOP_BUILD)/cts.stamp $(TOP_ROUTE_INPUTS),route)

# Global routing alone, to judge a change before detailed routing
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/route.stamp
	$(TOP_FLOW) do-5_1_grt
	awk '/GRT-0096/ { report = 1 } report && /^Total/ { print "routing_usage_pct", $$4 + 0; \
	  print "routing_overflow", $$NF; exit }' $(TOP_LAYOUT_WORK)/logs/asap7/dfe_top/base/5_1_grt.log \
	  >> $(TOP_BUILD)/grt/figures.txt
	@cat $(TOP_BUILD)/grt/figures.txt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final layout: extraction and report, the GDS merged with the tile's,
# and the files that sign-off reads; openroad draws the picture
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.stamp $(TOP_FINAL_INPUTS) top-force
	$(call top_stamp,$(TOP_BUILD)/route.stamp $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),final)

$(TOP_BUILD)/final.def: $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/final.stamp
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def.new
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	mv $(TOP_BUILD)/final.def.new $@
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/dfe_top/final_picture.tcl) RUN_LOG_NAME_STEM=6_picture
	@cat $(TOP_BUILD)/final/figures.txt
