# Hand-off views of both levels, for the closed design, its leakage-recovery
# ECO and release 1.1's STEP reset value ECO, and a manifest of every file
#
#   make handoff | handoff-eco-top-views | handoff-fails
#
# Every input is read where the layout left it and counts by its content
# alone: as a make prerequisite it would pull in the layout's own rules. The
# layout tool's command line is in tools/handoff.mk.

include tools/handoff.mk

# A nested make reads the same make files as this one
HANDOFF_MAKE = $(MAKE) --no-print-directory \
  $(if $(filter-out Makefile makefile GNUmakefile,$(firstword $(MAKEFILE_LIST))),-f $(firstword $(MAKEFILE_LIST)))

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

# Inputs
# The ECO keeps the closed design's file names under build/eco. The ECO top's
# views are written by handoff-eco-top-views when they are missing.
HANDOFF_LANE_CLOSED ?= build/flow/dfe_lane
HANDOFF_TOP_CLOSED ?= build/flow_top/dfe_top
HANDOFF_LANE_ECO ?= build/eco/dfe_lane
HANDOFF_TOP_ECO ?= build/eco/dfe_top
HANDOFF_TOP_ECO_VIEWS ?= $(HANDOFF_TOP_ECO)/views
# Release 1.1's STEP reset value ECO: the patched tile and the top over it,
# with the views that make step-lane and step-top write
HANDOFF_LANE_STEP ?= build/step/dfe_lane
HANDOFF_TOP_STEP ?= build/step/dfe_top
# Release 1.2's hold padding recovery: release 1.1's patched tile and the
# recovered top over it, with the views that make recovery-top writes
HANDOFF_TOP_RECOVERY ?= build/recovery/dfe_top
HANDOFF_TOP_VIEW_SDC ?= constraints/dfe_top_func.sdc
HANDOFF_TOP_SHIFT_VIEW_SDC ?= constraints/dfe_top_shift.sdc

# Designs, corners and modes
# A mode's Liberty views are named LEVEL_MODE_CORNER.lib, except the
# functional ones (LEVEL_CORNER.lib). Both levels hand off both modes, whose
# views differ at the ring and reset pins.
HANDOFF_DESIGNS ?= closed
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_LANE_MODES ?= func shift
HANDOFF_TOP_MODES ?= func shift
HANDOFF_SDC_MODES ?= func shift

handoff_source_dfe_lane_closed = $(HANDOFF_LANE_CLOSED)
handoff_source_dfe_top_closed = $(HANDOFF_TOP_CLOSED)
handoff_source_dfe_lane_eco = $(HANDOFF_LANE_ECO)
handoff_source_dfe_top_eco = $(HANDOFF_TOP_ECO)
handoff_views_dfe_lane_closed = $(HANDOFF_LANE_CLOSED)/views
handoff_views_dfe_top_closed = $(HANDOFF_TOP_CLOSED)/views
handoff_views_dfe_lane_eco = $(HANDOFF_LANE_ECO)/views
handoff_views_dfe_top_eco = $(HANDOFF_TOP_ECO_VIEWS)
handoff_source_dfe_lane_step = $(HANDOFF_LANE_STEP)
handoff_source_dfe_top_step = $(HANDOFF_TOP_STEP)
handoff_views_dfe_lane_step = $(HANDOFF_LANE_STEP)/views
handoff_views_dfe_top_step = $(HANDOFF_TOP_STEP)/views
handoff_source_dfe_lane_recovery = $(HANDOFF_LANE_STEP)
handoff_source_dfe_top_recovery = $(HANDOFF_TOP_RECOVERY)
handoff_views_dfe_lane_recovery = $(HANDOFF_LANE_STEP)/views
handoff_views_dfe_top_recovery = $(HANDOFF_TOP_RECOVERY)/views
handoff_modes_dfe_lane = $(HANDOFF_LANE_MODES)
handoff_modes_dfe_top = $(HANDOFF_TOP_MODES)

# $(call handoff_lib,LEVEL,MODE,CORNER)
handoff_lib = $(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

# Platform files
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CELL_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAM_LEF = $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef
HANDOFF_SRAM_LIB = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib
HANDOFF_RCX_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules

# The LEFs that a level's DEF needs: the top places the tile of its own design
# $(call handoff_lefs,LEVEL,DESIGN)
handoff_lefs = $(HANDOFF_CELL_LEFS) \
  $(if $(filter dfe_top,$(1)),$(handoff_views_dfe_lane_$(2))/dfe_lane.lef $(HANDOFF_SRAM_LEF))

# Run record
# Each file made here gets a line under HANDOFF_WORK/made with the commit
# (+ for local changes), the goal and the variables given to make.
handoff_commit = $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),+)
# $(call handoff_record,FILE)
define handoff_record
	@mkdir -p $(dir $(HANDOFF_WORK)/made/$(1))
	@printf '%s\t%s\t%s\n' '$(handoff_commit)' 'make $(or $(MAKECMDGOALS),handoff)' \
	  '$(strip $(-*-command-variables-*-))' > $(HANDOFF_WORK)/made/$(1).txt
endef

# Content stamps
# A missing input stops the hand-off with its name, never a skipped file.
# $(call handoff_stamp,FILES,WORDS)
define handoff_stamp
	@mkdir -p $(@D)
	@missing=; for file in $(1); do test -s $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then for file in $$missing; do echo "handoff: missing input $$file"; done; \
	  echo "handoff: $(2) cannot be handed off"; exit 1; fi
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: handoff-force
handoff-force:

# Files of one level and design
# A plan entry is FILE|LEVEL|DESIGN|KIND|MODE|CORNER|METHOD|SOURCE,SOURCE...
# for the manifest.
HANDOFF_FILES :=
HANDOFF_PLAN :=

# $(call handoff_copy,OUT,SOURCE,STAMP)
define handoff_copy
$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@.new
	mv -f $$@.new $$@
	$$(call handoff_record,$(1))
endef

# $(call handoff_design,LEVEL,DESIGN)
define handoff_design
handoff_dir := $(HANDOFF_OUT)/$(1)/$(2)
handoff_from := $(handoff_source_$(1)_$(2))
handoff_views := $(handoff_views_$(1)_$(2))
handoff_stamp_file := $(HANDOFF_WORK)/$(1)_$(2)_inputs.txt
handoff_pairs := gds/$(1).gds=$$(handoff_from)/final.gds \
  lef/$(1).lef=$$(handoff_views)/$(1).lef \
  verilog/$(1).v=$$(handoff_from)/final.v \
  $$(foreach mode,$(handoff_modes_$(1)),$$(foreach corner,$(HANDOFF_CORNERS),\
    lib/$$(call handoff_lib,$(1),$$(mode),$$(corner))=$$(handoff_views)/$$(call handoff_lib,$(1),$$(mode),$$(corner)))) \
  $$(foreach mode,$(HANDOFF_SDC_MODES),sdc/$(1)_$$(mode).sdc=constraints/$(1)_$$(mode).sdc)
handoff_inputs_$(1)_$(2) := $$(foreach pair,$$(handoff_pairs),$$(lastword $$(subst =, ,$$(pair)))) \
  $$(handoff_from)/final.def $$(call handoff_lefs,$(1),$(2))

$$(handoff_stamp_file): handoff-force $(if $(filter dfe_top_eco,$(1)_$(2)),handoff-eco-top-at-hand)
	$$(call handoff_stamp,$$(handoff_inputs_$(1)_$(2)),$(1) $(2))

$$(foreach pair,$$(handoff_pairs),$$(eval $$(call handoff_copy,$$(handoff_dir)/$$(firstword $$(subst =, ,$$(pair))),$$(lastword $$(subst =, ,$$(pair))),$$(handoff_stamp_file))))
HANDOFF_FILES += $$(foreach pair,$$(handoff_pairs),$$(handoff_dir)/$$(firstword $$(subst =, ,$$(pair))))
HANDOFF_PLAN += $$(foreach pair,$$(handoff_pairs),$$(call handoff_copy_entry,$$(handoff_dir),$(1),$(2),$$(pair)))

# Netlist with supply pins, from the routed DEF
$$(handoff_dir)/verilog/$(1)_pg.v: $$(handoff_stamp_file) scripts/handoff_layout.tcl
	@mkdir -p $$(@D)
	$$(call handoff_layout_tool,scripts/handoff_layout.tcl,$(HANDOFF_WORK)/logs/$(1)_$(2)_netlist.log,\
	  HANDOFF_VIEW=netlist HANDOFF_LEFS="$$(call handoff_lefs,$(1),$(2))" \
	  HANDOFF_DEF=$(handoff_source_$(1)_$(2))/final.def HANDOFF_OUT=$$@.new)
	mv -f $$@.new $$@
	$$(call handoff_record,$$@)
HANDOFF_FILES += $$(handoff_dir)/verilog/$(1)_pg.v
HANDOFF_PLAN += $$(handoff_dir)/verilog/$(1)_pg.v|$(1)|$(2)|verilog|||netlist|$$(handoff_from)/final.def,$$(subst $$(space),$$(comma),$$(strip $$(call handoff_lefs,$(1),$(2)))),scripts/handoff_layout.tcl

# Parasitics of each corner, extracted from the routed DEF
$$(handoff_dir)/spef/$(1)_%.spef: $$(handoff_stamp_file) scripts/handoff_layout.tcl
	@mkdir -p $$(@D)
	$$(call handoff_layout_tool,scripts/handoff_layout.tcl,$(HANDOFF_WORK)/logs/$(1)_$(2)_spef_$$*.log,\
	  HANDOFF_VIEW=spef HANDOFF_CORNER=$$* HANDOFF_LEFS="$$(call handoff_lefs,$(1),$(2))" \
	  HANDOFF_DEF=$(handoff_source_$(1)_$(2))/final.def HANDOFF_OUT=$$@.new \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES))
	mv -f $$@.new $$@
	$$(call handoff_record,$$@)
HANDOFF_FILES += $$(foreach corner,$(HANDOFF_CORNERS),$$(handoff_dir)/spef/$(1)_$$(corner).spef)
HANDOFF_PLAN += $$(foreach corner,$(HANDOFF_CORNERS),$$(handoff_dir)/spef/$(1)_$$(corner).spef|$(1)|$(2)|spef||$$(corner)|extraction|$$(handoff_from)/final.def,$$(subst $$(space),$$(comma),$$(strip $$(call handoff_lefs,$(1),$(2)))),$(HANDOFF_RCX_RULES),scripts/handoff_layout.tcl)
endef

# $(call handoff_copy_entry,DIR,LEVEL,DESIGN,OUT=SOURCE)
handoff_copy_entry = $(call handoff_entry,$(1),$(2),$(3),$(subst =, ,$(4)))
handoff_entry = $(1)/$(word 1,$(4))|$(2)|$(3)|$(patsubst %/,%,$(dir $(word 1,$(4))))|$(call handoff_mode,$(2),$(word 1,$(4)))|$(call handoff_corner,$(word 1,$(4)))|copy|$(word 2,$(4))
# Mode and corner from a file's name
handoff_mode = $(if $(filter sdc/%,$(2)),$(patsubst sdc/$(1)_%.sdc,%,$(2)),$(if $(filter lib/%,$(2)),$(or $(filter-out $(HANDOFF_CORNERS),$(subst _, ,$(patsubst lib/$(1)_%.lib,%,$(2)))),func)))
handoff_corner = $(if $(filter lib/%,$(1)),$(lastword $(subst _, ,$(basename $(1)))))

comma := ,
empty :=
space := $(empty) $(empty)

$(foreach level,dfe_lane dfe_top,$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call handoff_design,$(level),$(design)))))

# The ECO top's views
# Written from the ECO top's DEF and SPEF on the ECO tile's views, one corner
# a session, as the closed top's are from the flow's database.
handoff_eco_top_libs = $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_TOP_ECO_VIEWS)/$(call handoff_lib,dfe_top,$(mode),$(corner))))
HANDOFF_ECO_TOP_VIEWS = $(handoff_eco_top_libs) $(HANDOFF_TOP_ECO_VIEWS)/dfe_top.lef
HANDOFF_ECO_VIEW_INPUTS = $(HANDOFF_TOP_ECO)/final.def $(HANDOFF_TOP_ECO)/final.spef \
  $(call handoff_lefs,dfe_top,eco) \
  $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_LANE_ECO)/views/$(call handoff_lib,dfe_lane,$(mode),$(corner)))) \
  $(HANDOFF_SRAM_LIB) $(HANDOFF_TOP_VIEW_SDC) $(HANDOFF_TOP_SHIFT_VIEW_SDC)

.PHONY: handoff-eco-top-views handoff-eco-top-at-hand
handoff-eco-top-views: $(HANDOFF_ECO_TOP_VIEWS)

handoff-eco-top-at-hand:
	@for file in $(HANDOFF_ECO_TOP_VIEWS); do test -s $$file || missing=1; done; \
	  if [ -n "$$missing" ]; then $(HANDOFF_MAKE) handoff-eco-top-views; fi

$(HANDOFF_WORK)/eco_top_views_inputs.txt: handoff-force
	$(call handoff_stamp,$(HANDOFF_ECO_VIEW_INPUTS),dfe_top eco views)

$(HANDOFF_TOP_ECO_VIEWS)/dfe_top.sdc: $(HANDOFF_WORK)/eco_top_views_inputs.txt
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(HANDOFF_TOP_VIEW_SDC) > $@

$(HANDOFF_TOP_ECO_VIEWS)/dfe_top_%.lib: $(HANDOFF_WORK)/eco_top_views_inputs.txt $(HANDOFF_TOP_ECO_VIEWS)/dfe_top.sdc \
  scripts/handoff_views.tcl
	@test -n "$(call top_corner_libs,$*)" || { echo "handoff: no cell libraries for $* (tools/top.mk)"; exit 1; }
	$(call handoff_layout_tool,scripts/handoff_views.tcl,$(HANDOFF_WORK)/logs/dfe_top_eco_views_$*.log,\
	  HANDOFF_CORNER=$* HANDOFF_DESIGN=dfe_top HANDOFF_VIEWS=$(@D) \
	  HANDOFF_LEFS="$(call handoff_lefs,dfe_top,eco)" \
	  HANDOFF_LIBS="$(call top_corner_libs,$*) $(HANDOFF_LANE_ECO)/views/dfe_lane_$*.lib $(HANDOFF_SRAM_LIB)" \
	  HANDOFF_DEF=$(HANDOFF_TOP_ECO)/final.def HANDOFF_SPEF=$(HANDOFF_TOP_ECO)/final.spef \
	  HANDOFF_SDC=$(@D)/dfe_top.sdc)
	test -s $@
	$(call handoff_record,$@)

# The shift mode's, on the ECO tile's shift views
$(HANDOFF_TOP_ECO_VIEWS)/dfe_top_shift.sdc: $(HANDOFF_WORK)/eco_top_views_inputs.txt
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(HANDOFF_TOP_SHIFT_VIEW_SDC) > $@

$(HANDOFF_TOP_ECO_VIEWS)/dfe_top_shift_%.lib: $(HANDOFF_WORK)/eco_top_views_inputs.txt \
  $(HANDOFF_TOP_ECO_VIEWS)/dfe_top_shift.sdc scripts/handoff_views.tcl
	@test -n "$(call top_corner_libs,$*)" || { echo "handoff: no cell libraries for $* (tools/top.mk)"; exit 1; }
	$(call handoff_layout_tool,scripts/handoff_views.tcl,$(HANDOFF_WORK)/logs/dfe_top_eco_shift_views_$*.log,\
	  HANDOFF_CORNER=$* HANDOFF_DESIGN=dfe_top HANDOFF_VIEWS=$(@D) HANDOFF_VIEW_NAME=dfe_top_shift_$* \
	  HANDOFF_LEFS="$(call handoff_lefs,dfe_top,eco)" \
	  HANDOFF_LIBS="$(call top_corner_libs,$*) $(HANDOFF_LANE_ECO)/views/dfe_lane_shift_$*.lib $(HANDOFF_SRAM_LIB)" \
	  HANDOFF_DEF=$(HANDOFF_TOP_ECO)/final.def HANDOFF_SPEF=$(HANDOFF_TOP_ECO)/final.spef \
	  HANDOFF_SDC=$(@D)/dfe_top_shift.sdc)
	test -s $@
	$(call handoff_record,$@)

$(HANDOFF_TOP_ECO_VIEWS)/dfe_top.lef: $(HANDOFF_TOP_ECO_VIEWS)/dfe_top_SS.lib
	test -s $@
	$(call handoff_record,$@)

# Manifest
# Rewritten on every hand-off, from the files as they stand; it fails on a
# file that is missing, unlisted or differs from the file it was copied from.
.PHONY: handoff
handoff: $(HANDOFF_OUT)/MANIFEST.csv

$(HANDOFF_OUT)/MANIFEST.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py handoff-force
	@mkdir -p $(HANDOFF_WORK)
	$(file >$(HANDOFF_WORK)/plan.txt)
	$(foreach entry,$(HANDOFF_PLAN),$(file >>$(HANDOFF_WORK)/plan.txt,$(entry)))
	python3 scripts/handoff_manifest.py --plan $(HANDOFF_WORK)/plan.txt --made $(HANDOFF_WORK)/made \
	  --root $(HANDOFF_OUT) --out $@

# The hand-off must stop on a missing input, here a tile without its layout
HANDOFF_CASES ?= build/handoff_cases

.PHONY: handoff-fails
handoff-fails:
	@mkdir -p $(HANDOFF_CASES)
	@if $(HANDOFF_MAKE) handoff HANDOFF_DESIGNS=closed \
	  HANDOFF_LANE_CLOSED=tests/cases/handoff_no_layout HANDOFF_TOP_CLOSED=tests/cases/handoff_no_layout \
	  HANDOFF_OUT=$(HANDOFF_CASES)/out \
	  HANDOFF_WORK=$(HANDOFF_CASES)/work > $(HANDOFF_CASES)/missing.txt 2>&1; then \
	  echo "handoff went on without the tile's layout"; exit 1; fi
	@grep -q '^handoff: missing input tests/cases/handoff_no_layout/final.def' $(HANDOFF_CASES)/missing.txt \
	  || { tail -5 $(HANDOFF_CASES)/missing.txt; echo "handoff failed, but not on the missing input"; exit 1; }
	@grep '^handoff:' $(HANDOFF_CASES)/missing.txt | head -3
	@echo "handoff stops on the missing input, as it must"
