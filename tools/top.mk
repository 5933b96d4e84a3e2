# The top's tool command lines: synthesis (gatesyn) with the tile as a black
# box, the tile's views (laypnr), and floorplan and placement in the stock
# flow run by laypnr.
#
#   make top-synth | top-abstract | top-floorplan | top-place
#
# The layout's settings and hooks are in flow/dfe_top. Outputs go to
# build/flow_top; the tile's views are read from the tile's placed database.
# The executables, libraries and folders (SYNTH_EXE, PNR_EXE, PNR_FLOW_VARS,
# SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_LEAK_PRICE, FLOW_HOME, SIGNOFF_DIR) are
# those of tools/tools.mk and the Makefile.

TOP_BUILD_ROOT ?= build/flow_top
TOP_BUILD ?= $(TOP_BUILD_ROOT)/dfe_top
TOP_VIEWS ?= $(TOP_BUILD_ROOT)/tile_views
TOP_SDC ?= constraints/dfe_top_func.sdc
TOP_THREADS ?= 8
TOP_PIN = taskset -c 0-$(shell expr $(TOP_THREADS) - 1)

# Tile views
# The tile's placed database and chain record come from the tile's build.
TOP_TILE_BUILD ?= build/flow/dfe_lane
TOP_TILE_DB ?= $(TOP_TILE_BUILD)/layout/results/asap7/dfe_lane/base/3_5_place_dp.odb
TOP_TILE_CHAINS ?= $(TOP_TILE_BUILD)/scan_chains.txt
TOP_TILE_LEF ?= $(TOP_VIEWS)/dfe_lane.lef
TOP_TILE_LIBS ?= $(TOP_VIEWS)/dfe_lane_slow.lib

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

.PHONY: top-synth top-abstract top-floorplan top-place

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

# Tile views, one laypnr session a corner
# The views' SDC is the tile's functional one without set_driving_cell. The
# views are written again when the tile's placed database is newer; while
# the tile's flow rewrites it, the views at hand serve.
top-abstract: $(TOP_VIEWS)/dfe_lane.lef $(TOP_VIEWS)/dfe_lane_typical.lib $(TOP_VIEWS)/dfe_lane_fast.lib

$(TOP_VIEWS)/dfe_lane_views.sdc: constraints/dfe_lane_func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

TOP_TILE_DB_NOW = $(wildcard $(TOP_TILE_DB))

$(TOP_VIEWS)/dfe_lane.lef $(TOP_VIEWS)/dfe_lane_slow.lib &: $(TOP_TILE_DB_NOW) $(TOP_VIEWS)/dfe_lane_views.sdc flow/dfe_top/tile_views.tcl
	$(call top_view,slow,SS)

$(TOP_VIEWS)/dfe_lane_typical.lib: $(TOP_TILE_DB_NOW) $(TOP_VIEWS)/dfe_lane_views.sdc flow/dfe_top/tile_views.tcl
	$(call top_view,typical,TT)

$(TOP_VIEWS)/dfe_lane_fast.lib: $(TOP_TILE_DB_NOW) $(TOP_VIEWS)/dfe_lane_views.sdc flow/dfe_top/tile_views.tcl
	$(call top_view,fast,FF)

# $(call top_view,CORNER,LIBRARY CORNER)
define top_view
	VIEW_CORNER=$(1) VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_TILE_DB=$(abspath $(TOP_TILE_DB)) \
	  VIEW_SDC=$(abspath $(TOP_VIEWS)/dfe_lane_views.sdc) VIEW_LIBS="$(call top_corner_libs,$(2))" \
	  TECH_LEF=$(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef VIEW_CELL_LEFS="$(TOP_CELL_LEFS)" \
	  VIEW_RC_TCL=$(TOP_ASAP7)/setRC.tcl \
	  $(TOP_PIN) $(PNR_EXE) -threads $(TOP_THREADS) -exit flow/dfe_top/tile_views.tcl > $(TOP_VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }
endef

# Layout
# The stock flow runs in laypnr from the synthesized netlist through global
# and detailed placement; export.tcl repairs setup and reports, and openroad
# draws the picture.
TOP_LAYOUT_WORK = $(TOP_BUILD)/layout
TOP_RESULTS = $(TOP_LAYOUT_WORK)/results/asap7/dfe_top/base
TOP_FLOW = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/dfe_top/config.mk) WORK_HOME=$(abspath $(TOP_LAYOUT_WORK)) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIBS="$(abspath $(TOP_TILE_LIBS))" \
  TOP_TILE_CHAINS=$(abspath $(TOP_TILE_CHAINS)) NUM_CORES=$(TOP_THREADS) $(PNR_FLOW_VARS)

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIBS) \
  flow/dfe_top/config.mk flow/dfe_top/outline.tcl flow/dfe_top/floorplan.tcl flow/dfe_top/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_TILE_CHAINS) flow/dfe_top/scan_chains.tcl flow/dfe_top/export.tcl \
  flow/dfe_top/picture.tcl flow/dfe_top/gates.tcl

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/floorplan.stamp: $(TOP_FLOORPLAN_INPUTS) top-force
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_SDC))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	rm -rf $(TOP_LAYOUT_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/place.stamp: $(TOP_PLACE_INPUTS) top-force
	$(call top_stamp,$(TOP_PLACE_INPUTS),$(TOP_TILE_CHAINS))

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
