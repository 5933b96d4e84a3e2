# The top's views, run by laypnr in the stock flow with the settings of
# tools/top.mk
#
#   make top-views

# Views for chip integration: a Liberty model a mode and corner, each
# written in a session of its own, and the abstract LEF, from each mode's
# constraints without their driving cell
TOP_VIEW_CORNERS := SS FF TT
TOP_VIEWS_DIR = $(TOP_BUILD)/views
TOP_VIEWS = $(TOP_VIEWS_DIR)/dfe_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/dfe_top_$(corner).lib \
  $(TOP_VIEWS_DIR)/dfe_top_shift_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/dfe_top.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TOP_VIEWS_DIR)/dfe_top_shift.sdc: $(TOP_SHIFT_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# $(call top_view,MODE,CORNER,SDC)
top_view = $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/dfe_top/views.tcl) RUN_LOG_NAME_STEM=7_views_$(1)_$(2) \
  CORNERS=$(2) TOP_VIEW_CORNER=$(2) TOP_VIEW_MODE=$(1) TOP_VIEW_SDC=$(abspath $(3)) \
  TOP_VIEWS=$(abspath $(TOP_VIEWS_DIR)) \
  TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_TILE_LIB_TT) $$(SRAM_LIB)'

# The shift rule has the shorter stem, so make takes it for dfe_top_shift_*.
# The shift models are written over the tile's shift models. Over the
# functional ones, the top's shift model took the tile's clock insertion
# into the reset arcs and was 347 ps optimistic at drst_n at SS
# (top-route-10). The tile's libraries are private to this rule, so that
# the layout's stamps never see the shift models.
TOP_TILE_SHIFT_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_TILE_VIEWS)/dfe_lane_shift_$(corner).lib)
$(TOP_VIEWS_DIR)/dfe_top_shift_%.lib: private TOP_TILE_LIB_SS = $(TOP_TILE_VIEWS)/dfe_lane_shift_SS.lib
$(TOP_VIEWS_DIR)/dfe_top_shift_%.lib: private TOP_TILE_LIB_TT = $(TOP_TILE_VIEWS)/dfe_lane_shift_TT.lib
$(TOP_VIEWS_DIR)/dfe_top_shift_%.lib: private TOP_TILE_LIB_FF = $(TOP_TILE_VIEWS)/dfe_lane_shift_FF.lib
$(TOP_VIEWS_DIR)/dfe_top_shift_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEWS_DIR)/dfe_top_shift.sdc flow/dfe_top/views.tcl tools/hooks/views.tcl
	@for file in $(TOP_TILE_SHIFT_LIBS); do test -s $$file || { echo "top-views: $$file is missing, make views LEVEL=dfe_lane writes it"; exit 1; }; done
	$(call top_view,shift,$*,$(TOP_VIEWS_DIR)/dfe_top_shift.sdc)
	test -s $@

$(TOP_VIEWS_DIR)/dfe_top_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEWS_DIR)/dfe_top.sdc flow/dfe_top/views.tcl tools/hooks/views.tcl
	$(call top_view,func,$*,$(TOP_VIEWS_DIR)/dfe_top.sdc)
	test -s $@

$(TOP_VIEWS_DIR)/dfe_top.lef: $(TOP_VIEWS_DIR)/dfe_top_SS.lib
	test -s $@
