# Larimar-DFE: synthesis and layout by level
#
#   make synth | floorplan | place | equivalence | check-layout [LEVEL=dfe_lane]
#   make cts | grt | route | final | views | signoff-lane
#   make signoff-top | routed-checks | signoff
#   make num-taps
#
# Each stage restarts only when the content of its own inputs changed, and
# runs the stages before it as needed. The tools' own commands are in
# tools/tools.mk.

LEVEL ?= dfe_lane
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk
include tools/top.mk
include tools/top_views.mk
include scripts/handoff.mk
include scripts/checks.mk
include scripts/spec_checks.mk
include scripts/view_checks.mk

BUILD ?= build/flow/$(LEVEL)

# Sources
# The tile is the package and every module but the top's own.
TOP_ONLY_RTL := rtl/dfe_pkg.sv rtl/dfe_top.sv rtl/capture_buffer.sv rtl/root_node.sv \
  rtl/sram_256x128.sv $(wildcard rtl/top_*.sv rtl/capture_*.sv)
RTL_dfe_lane := rtl/dfe_pkg.sv $(filter-out $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(RTL_$(LEVEL))
SDC_FUNC := constraints/$(LEVEL)_func.sdc
CLOCKS := dclk rclk

# Content stamps
# A stamp's time changes only when the sum over its inputs' content does, so
# a stage that depends on it reruns only then.
# $(call update_stamp,FILES,WORDS)
define update_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	$(call update_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(LEVEL) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(LEVEL),$(RTL_FILES),$(SDC_FUNC),$(BUILD)/synth,$@)

# Tile size against the number of taps, each from a copy of the package
.PHONY: num-taps
num-taps: $(foreach n,1 2 3,build/flow/dfe_lane/taps$(n)/synth.v)

build/flow/dfe_lane/taps%/synth.v: $(RTL_dfe_lane) $(SDC_FUNC) tools/synth.tcl
	@mkdir -p $(@D)
	sed 's/parameter int NUM_TAPS = [0-9]*;/parameter int NUM_TAPS = $*;/' rtl/dfe_pkg.sv > $(@D)/dfe_pkg.sv
	grep -q 'NUM_TAPS = $*;' $(@D)/dfe_pkg.sv
	$(call synthesize,dfe_lane,$(@D)/dfe_pkg.sv $(filter-out rtl/dfe_pkg.sv,$(RTL_dfe_lane)),constraints/dfe_lane_func.sdc,$(@D)/synth,$@)

# Layout
# The stock flow runs from the synthesized netlist with the level's settings
# and hooks in flow/LEVEL, in its own folder under the build.
LAYOUT_DIR := flow/$(LEVEL)
ifneq ($(LEVEL),dfe_lane)
  ifneq ($(filter synth floorplan place equivalence check-layout,$(MAKECMDGOALS)),)
    $(error LEVEL=$(LEVEL): the top's layout has its own targets, top-synth to top-place)
  endif
endif
LAYOUT_WORK := $(BUILD)/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/$(LEVEL)/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/$(LEVEL)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  LEVEL_BUILD=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) $(PNR_FLOW_VARS)

ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SDC_FUNC) $(LAYOUT_DIR)/config.mk \
  $(LAYOUT_DIR)/scan.tcl $(LAYOUT_DIR)/outline.tcl $(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/pdn.tcl \
  $(LAYOUT_DIR)/parasitics.tcl
PLACE_INPUTS := $(BUILD)/floorplan.stamp $(wildcard $(LAYOUT_DIR)/scan_chains.tcl \
  $(LAYOUT_DIR)/placement.tcl $(LAYOUT_DIR)/export.tcl $(LAYOUT_DIR)/picture.tcl)

.PHONY: floorplan place
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(BUILD)/placed.def

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS),$(LEVEL))

$(LAYOUT_RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	rm -rf $(LAYOUT_WORK)
	$(FLOW) do-yosys do-1_synth do-floorplan

$(BUILD)/place.stamp: $(BUILD)/floorplan.stamp FORCE
	$(call update_stamp,$(PLACE_INPUTS),$(LEVEL))

$(BUILD)/placed.def: $(LAYOUT_RESULTS)/2_floorplan.odb $(BUILD)/place.stamp
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/export.tcl) RUN_LOG_NAME_STEM=3_6_export
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt
	grep -h 'GPL-1019' $(LAYOUT_LOGS)/3_3_place_gp.log | tail -1 | awk '{ print "placement_overflow", $$NF }' >> $(BUILD)/place/figures.txt
	grep -h 'GRT-9041' $(LAYOUT_LOGS)/3_6_export.log | grep -o 'asks for [0-9]*%' | awk '{ print "peak_routing_demand_pct", $$3 + 0 }' >> $(BUILD)/place/figures.txt
	$(FLOW) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/picture.tcl) RUN_LOG_NAME_STEM=3_7_picture
	@cat $(BUILD)/place/figures.txt

# Clock tree, routing and the final layout
# Each stage's figures go to BUILD/STAGE/figures.txt. The final layout is
# handed on as DEF and GDS, which sign-off and the top read.
SDC_SHIFT := constraints/$(LEVEL)_shift.sdc
CTS_INPUTS := $(BUILD)/place.stamp $(SDC_SHIFT) $(LAYOUT_DIR)/clock_cells.tcl $(LAYOUT_DIR)/cts.tcl \
  $(LAYOUT_DIR)/modes.tcl $(LAYOUT_DIR)/figures.tcl
ROUTE_INPUTS := $(BUILD)/cts.stamp $(LAYOUT_DIR)/global_route.tcl $(LAYOUT_DIR)/global_route_figures.tcl
FINAL_INPUTS := $(BUILD)/route.stamp $(LAYOUT_DIR)/final.tcl $(LAYOUT_DIR)/final_picture.tcl

.PHONY: cts grt route final
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(BUILD)/final.def

$(BUILD)/cts.stamp: $(BUILD)/place.stamp FORCE
	$(call update_stamp,$(CTS_INPUTS),$(LEVEL))

$(LAYOUT_RESULTS)/4_cts.odb: $(BUILD)/placed.def $(BUILD)/cts.stamp
	$(FLOW) do-3_place do-3_place.sdc do-cts
	@cat $(BUILD)/cts/figures.txt

$(BUILD)/route.stamp: $(BUILD)/cts.stamp FORCE
	$(call update_stamp,$(ROUTE_INPUTS),$(LEVEL))

# Global routing alone, to judge a change before detailed routing
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(BUILD)/route.stamp
	$(FLOW) do-5_1_grt
	awk '/GRT-0096/ { report = 1 } report && /^Total/ { print "routing_usage_pct", $$4 + 0; \
	  print "routing_overflow", $$NF; exit }' $(LAYOUT_LOGS)/5_1_grt.log >> $(BUILD)/grt/figures.txt
	@cat $(BUILD)/grt/figures.txt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final layout: extraction and report, the GDS merge, and the files
# that sign-off reads
$(BUILD)/final.stamp: $(BUILD)/route.stamp FORCE
	$(call update_stamp,$(FINAL_INPUTS),$(LEVEL))

$(BUILD)/final.def: $(LAYOUT_RESULTS)/5_route.odb $(BUILD)/final.stamp
	$(FLOW) do-finish
	$(FLOW) do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(BUILD)/final.def.new
	cp $(LAYOUT_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(LAYOUT_RESULTS)/6_final.spef $(BUILD)/final.spef
	mv $(BUILD)/final.def.new $@
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/final_picture.tcl) RUN_LOG_NAME_STEM=6_picture
	@cat $(BUILD)/final/figures.txt

# Views for the top: a Liberty model a mode and corner, each from the mode's
# constraints without their driving cell, and the abstract LEF
VIEW_CORNERS := SS FF TT
VIEWS_DIR := $(BUILD)/views
VIEWS := $(VIEWS_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib \
  $(VIEWS_DIR)/$(LEVEL)_shift_$(corner).lib)

.PHONY: views
views: $(VIEWS)

$(VIEWS_DIR)/$(LEVEL).sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(LEVEL)_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# $(call level_view,MODE,CORNER,SDC)
level_view = $(FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/views.tcl) RUN_LOG_NAME_STEM=7_views_$(1)_$(2) \
  CORNERS=$(2) TILE_VIEW_CORNER=$(2) TILE_VIEW_MODE=$(1) TILE_VIEW_SDC=$(abspath $(3)) \
  TILE_VIEWS=$(abspath $(VIEWS_DIR))

# The shift rule has the shorter stem, so make takes it for LEVEL_shift_*
$(VIEWS_DIR)/$(LEVEL)_shift_%.lib: $(BUILD)/final.def $(VIEWS_DIR)/$(LEVEL)_shift.sdc $(LAYOUT_DIR)/views.tcl tools/hooks/views.tcl
	$(call level_view,shift,$*,$(VIEWS_DIR)/$(LEVEL)_shift.sdc)
	test -s $@

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(BUILD)/final.def $(VIEWS_DIR)/$(LEVEL).sdc $(LAYOUT_DIR)/views.tcl tools/hooks/views.tcl
	$(call level_view,func,$*,$(VIEWS_DIR)/$(LEVEL).sdc)
	test -s $@

$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_SS.lib
	test -s $@

# Sign-off of the tile, every check; SIGNOFF_FLAGS=--record renews the
# figures in runs/signoff.csv
.PHONY: signoff-lane
signoff-lane: $(BUILD)/final.def
	$(SIGNOFF) run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Sign-off of the top on the tile's views, every check
.PHONY: signoff-top
signoff-top: $(TOP_BUILD)/final.def
	$(SIGNOFF) run signoff/dfe_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The top's bump feed points for the drop analysis, from the routed top's
# M9 straps
.PHONY: bump-sources
bump-sources: $(TOP_BUILD)/final.def
	python3 scripts/bump_sources.py --def $(TOP_BUILD)/final.def --pitch 50 --pad 16 --out signoff/dfe_top.bumps.toml

# The project's own checks on the routed levels, and their bad cases
ROUTED_CHECKS_OUT := build/scripts/routed
ROUTED_CHECK_VARS := CHECKS_OUT=$(ROUTED_CHECKS_OUT) VT_JUDGE_RVT=yes \
  CHECK_NETLIST_dfe_lane=build/flow/dfe_lane/final.v CHECK_DEF_dfe_lane=build/flow/dfe_lane/final.def \
  CHECK_NETLIST_dfe_top=$(TOP_BUILD)/final.v CHECK_DEF_dfe_top=$(TOP_BUILD)/final.def

.PHONY: routed-checks check-layout-final
check-layout-final:
	python3 scripts/check_layout.py --level dfe_lane --def build/flow/dfe_lane/final.def --stage final \
	  --config flow/dfe_lane/config.mk --lef $(LAYOUT_LEFS)

routed-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-layout-final || status=1; \
	for level in dfe_lane dfe_top; do \
	  for check in scan-sim xstate vt-mix; do \
	    $(MAKE) --no-print-directory $$check LEVEL=$$level $(ROUTED_CHECK_VARS) || { status=1; echo "$$check $$level FAIL"; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory check-layout-fails checks-fails flat-timing-fails || status=1; \
	exit $$status

# Both levels from the sources to GDS, their sign-offs, the own checks and
# the hand-off views. A stage starts as soon as the stages whose output it
# reads have ended, so that sign-offs run side by side: the tile's on 7 cores
# beside the top's layout and the routed checks, then the top's on 8.
#
# A sign-off takes the layout that an earlier stage made: -o keeps its make
# from checking that layout's stamps while another stage may write them. A
# failed stage is reported and the rest still run; the target fails at the
# end.
SIGNOFF_LOGS := build/logs
SIGNOFF_STAGES := spec-checks tile-layout tile-signoff top-layout routed-checks top-signoff handoff

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.status
	@status=0; \
	step() { name=$$1; shift; echo "signoff: $$name"; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo "signoff: $$name passed"; echo 0 > $(SIGNOFF_LOGS)/$$name.status; \
	  else echo "signoff: $$name FAILED, see $(SIGNOFF_LOGS)/$$name.log"; tail -5 $(SIGNOFF_LOGS)/$$name.log; \
	    echo 1 > $(SIGNOFF_LOGS)/$$name.status; fi; }; \
	after() { for name; do until [ -f $(SIGNOFF_LOGS)/$$name.status ]; do sleep 10; done; done; }; \
	make="$(MAKE) --no-print-directory"; \
	( step spec-checks $$make step-settle step-settle-fails ring-bench ring-bench-fails fetch-bench fetch-bench-fails taps-bench taps-bench-fails ) & \
	( step tile-layout $$make views LEVEL=dfe_lane; \
	  step tile-signoff $$make signoff-lane SIGNOFF_CORES=7 -o build/flow/dfe_lane/final.def ) & \
	( after tile-layout; \
	  step top-layout $$make top-final top-views; \
	  step routed-checks $$make routed-checks view-check view-check-fails; \
	  step handoff $$make handoff ) & \
	( after tile-signoff top-layout; \
	  step top-signoff $$make signoff-top SIGNOFF_CORES=8 -o $(TOP_BUILD)/final.def ) & \
	wait; \
	for name in $(SIGNOFF_STAGES); do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 ] || { status=1; echo "signoff: $$name did not pass"; }; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: every step passed"; else echo "signoff: some steps FAILED"; fi; \
	exit $$status

# Equivalence of the placed netlist with the RTL
.PHONY: equivalence
equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence.stamp: $(BUILD)/placed.def FORCE
	$(call update_stamp,$(BUILD)/placed_noscan.v $(RTL_FILES) tools/tools.mk,$(LEVEL))

$(BUILD)/equivalence/pass: $(BUILD)/equivalence.stamp
	$(call equivalence,$(LEVEL),$(RTL_FILES),$(BUILD)/placed_noscan.v,$(BUILD)/synth/stages,$(BUILD)/equivalence,$(CLOCKS))
	touch $@

# Floorplan and scan targets of the placed design
.PHONY: check-layout
check-layout: $(BUILD)/placed.def
	python3 scripts/check_layout.py --level $(LEVEL) --def $(BUILD)/placed.def \
	  --config $(LAYOUT_DIR)/config.mk --lef $(LAYOUT_LEFS)

# The same script must fail on a layout that breaks the targets
.PHONY: check-layout-fails
check-layout-fails:
	@if python3 scripts/check_layout.py --level dfe_lane --def tests/cases/check_layout_bad.def \
	  --config flow/dfe_lane/config.mk --lef $(LAYOUT_LEFS) > $(BUILD)/check_layout_bad.txt 2>&1; then \
	  echo "check_layout.py passed a layout that breaks the targets"; exit 1; \
	else tail -3 $(BUILD)/check_layout_bad.txt; echo "check_layout.py rejects the bad case, as it must"; fi

# Sign-off checks that CI runs: the RTL and testbenches with their mutants
# and coverage (since the RTL freeze), and the constraints and taps of each
# level before routing
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

.PHONY: function early ci
function:
	$(SIGNOFF) run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/dfe_lane_function
	$(SIGNOFF) run signoff/dfe_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/dfe_top_function

early: build/flow/dfe_lane/placed.def
	$(SIGNOFF) run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --early build/flow/dfe_lane/placed.def --out $(CI_OUT)/dfe_lane_early
	$(MAKE) --no-print-directory top-place
	$(SIGNOFF) run signoff/dfe_top.toml -j $(SIGNOFF_CORES) --early build/flow_top/dfe_top/placed.def --out $(CI_OUT)/dfe_top_early

ci: function
	$(MAKE) --no-print-directory place check-layout check-layout-fails equivalence early LEVEL=dfe_lane

# Cells of each routed level by class, and hold cells by the group of
# endpoints that they pad
.PHONY: cell-classes
cell-classes:
	python3 scripts/cell_classes.py --level dfe_lane --netlist build/flow/dfe_lane/final.v \
	  --lef $(LAYOUT_LEFS) > build/flow/dfe_lane/cell_classes.txt
	cat build/flow/dfe_lane/cell_classes.txt
	python3 scripts/cell_classes.py --level dfe_top --netlist $(TOP_BUILD)/final.v \
	  --lef $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(TOP_TILE_LEF) > $(TOP_BUILD)/cell_classes.txt
	cat $(TOP_BUILD)/cell_classes.txt

# Small copies of the layout pictures for the documents (ImageMagick)
.PHONY: pictures
pictures:
	mkdir -p doc/images
	convert build/flow/dfe_lane/final.png -resize 360x -colors 64 -strip doc/images/dfe_lane_final.png
	if [ -f build/flow_top/dfe_top/final.png ]; then \
	  convert build/flow_top/dfe_top/final.png -resize 900x -colors 64 -strip doc/images/dfe_top_final.png; fi
	if [ -f build/flow_top/dfe_top/placed.png ]; then \
	  convert build/flow_top/dfe_top/placed.png -resize 900x -colors 64 -strip doc/images/dfe_top_placed.png; fi

.PHONY: clean
clean:
	rm -rf $(BUILD)
