# The top's views, run by laypnr in the stock flow with the settings of
# tools/top.mk
#
#   make top-views

# Views for chip integration: a Liberty model a corner, each written in a
# session of its own, and the abstract LEF, from the functional constraints
# without their driving cell
TOP_VIEW_CORNERS := SS FF TT
TOP_VIEWS_DIR = $(TOP_BUILD)/views
TOP_VIEWS = $(TOP_VIEWS_DIR)/dfe_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS_DIR)/dfe_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/dfe_top.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TOP_VIEWS_DIR)/dfe_top_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEWS_DIR)/dfe_top.sdc flow/dfe_top/views.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/dfe_top/views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  CORNERS=$* TOP_VIEW_CORNER=$* TOP_VIEW_SDC=$(abspath $(TOP_VIEWS_DIR)/dfe_top.sdc) \
	  TOP_VIEWS=$(abspath $(TOP_VIEWS_DIR)) \
	  TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_TILE_LIB_TT) $$(SRAM_LIB)'
	test -s $@

$(TOP_VIEWS_DIR)/dfe_top.lef: $(TOP_VIEWS_DIR)/dfe_top_SS.lib
	test -s $@
