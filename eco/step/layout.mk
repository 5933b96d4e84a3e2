# STEP reset value ECO: layout
#
#   make step-lane | step-top | step-checks | step-lane-fails [STEP_ROOT=build/step]
#
# The patch engine writes the tile's DEF, netlist and SPEF to
# STEP_ROOT/dfe_lane. Everything after it is made here from those three files
# and the released layouts under build/eco, which stay untouched.

STEP_ROOT ?= build/step
STEP_RELEASED_LANE ?= build/eco/dfe_lane
STEP_RELEASED_TOP ?= build/eco/dfe_top
STEP_RTL_DIR ?= $(STEP_SRC)/rtl
STEP_LANE_DIR := $(STEP_ROOT)/dfe_lane
STEP_TOP_DIR := $(STEP_ROOT)/dfe_top
STEP_LANE_VIEWS := $(STEP_LANE_DIR)/views

.PHONY: step-lane step-top step-top-views step-checks step-lane-fails

# Tile
STEP_LANE_LIBS := $(foreach corner,SS TT FF,$(STEP_LANE_VIEWS)/dfe_lane_$(corner).lib \
  $(STEP_LANE_VIEWS)/dfe_lane_shift_$(corner).lib)

step-lane: $(STEP_LANE_DIR)/final.gds $(STEP_LANE_VIEWS)/dfe_lane.lef $(STEP_LANE_LIBS) \
  $(STEP_LANE_DIR)/period.txt $(foreach corner,TT SS,$(STEP_LANE_DIR)/leakage_$(corner).txt)

$(STEP_LANE_DIR)/final.gds: $(STEP_LANE_DIR)/final.def
	$(call eco_gds,dfe_lane,$(STEP_LANE_DIR),$(ECO_LEFS),$(ECO_GDS))

# Timing views, one corner a session, written as the released ECO's are
$(STEP_LANE_VIEWS)/dfe_lane.sdc: constraints/dfe_lane_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(STEP_LANE_VIEWS)/dfe_lane_shift.sdc: constraints/dfe_lane_shift.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# $(call step_view,SDC,VIEW NAME,CORNER,LOG)
define step_view
	ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(call eco_libs,$(3))" ECO_DEF=$(abspath $(STEP_LANE_DIR)/final.def) \
	  ECO_SPEF=$(abspath $(STEP_LANE_DIR)/final.spef) ECO_SDC=$(abspath $(1)) \
	  ECO_VIEW=$(abspath $@) ECO_VIEW_NAME=$(2) \
	  $(ECO_VIEWS_EXE) -no_init -threads 1 -exit eco/views.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	test -s $@
endef

$(STEP_LANE_VIEWS)/dfe_lane_shift_%.lib: $(STEP_LANE_DIR)/final.def $(STEP_LANE_DIR)/final.spef \
  $(STEP_LANE_VIEWS)/dfe_lane_shift.sdc eco/views.tcl
	$(call step_view,$(STEP_LANE_VIEWS)/dfe_lane_shift.sdc,dfe_lane_shift_$*,$*,$(STEP_LANE_VIEWS)/shift_$*.log)

$(STEP_LANE_VIEWS)/dfe_lane_%.lib: $(STEP_LANE_DIR)/final.def $(STEP_LANE_DIR)/final.spef \
  $(STEP_LANE_VIEWS)/dfe_lane.sdc eco/views.tcl
	$(call step_view,$(STEP_LANE_VIEWS)/dfe_lane.sdc,dfe_lane_$*,$*,$(STEP_LANE_VIEWS)/$*.log)

# The released layouts count by their content alone. As prerequisites they
# would bring in the leakage recovery's own rules.
$(STEP_LANE_VIEWS)/released.stamp: FORCE
	$(call eco_stamp,$(STEP_RELEASED_LANE)/final.def $(STEP_RELEASED_LANE)/views/dfe_lane.lef,$(STEP_RELEASED_LANE))

# The released abstract serves as long as the die and every pin, supply pins
# included, are those of the released tile. Its obstructions cover the whole
# die on every layer, so no wire inside can change it.
# $(call step_outline,DEF,OUT)
step_outline = awk '/^(UNITS|DIEAREA) / { print } /^PINS /, /^END PINS/ { print }' $(1) > $(2)

$(STEP_LANE_VIEWS)/dfe_lane.lef: $(STEP_LANE_DIR)/final.def $(STEP_LANE_VIEWS)/released.stamp
	@mkdir -p $(@D)
	@rm -f $@
	@$(call step_outline,$(STEP_RELEASED_LANE)/final.def,$(@D)/outline_released.txt)
	@$(call step_outline,$(STEP_LANE_DIR)/final.def,$(@D)/outline.txt)
	@grep -q '^DIEAREA' $(@D)/outline.txt && grep -q '^END PINS' $(@D)/outline.txt \
	  || { echo "step: no die or pins found in $(STEP_LANE_DIR)/final.def"; exit 1; }
	@if ! cmp -s $(@D)/outline_released.txt $(@D)/outline.txt; then \
	  diff $(@D)/outline_released.txt $(@D)/outline.txt | head -12; \
	  echo "step: the tile's die or pins differ from $(STEP_RELEASED_LANE)/final.def, so its abstract must be written anew"; \
	  exit 1; fi
	cp $(STEP_RELEASED_LANE)/views/dfe_lane.lef $@
	@echo "step: die and $$(grep -c '^    - ' $(@D)/outline.txt) pins as released"

# The SS view's minimum period for dclk, which the top's timing takes, must
# stay within the clock, as for the released ECO (938.6 ps).
# $(call step_period,SS VIEW,OUT,LIMIT PS)
define step_period
	@mkdir -p $(dir $(2))
	@awk '/related_pin : "dclk"/ { pin = 1 } pin && /timing_type : minimum_period/ { found = 1 } \
	  found && /values/ { gsub(/[^0-9.]/, "", $$0); print "dclk_min_period_ps", $$0; exit } \
	  /^ *}/ && !found { pin = 0 }' $(1) > $(2).new
	@test -s $(2).new || { echo "step: no minimum period for dclk in $(1)"; rm -f $(2).new; exit 1; }
	@cat $(2).new
	@awk -v limit=$(3) '{ if ($$2 > limit) { print "step: the view asks for", $$2, "ps, over", limit, "ps"; exit 1 } }' $(2).new \
	  || { rm -f $(2).new; exit 1; }
	@mv $(2).new $(2)
endef

$(STEP_LANE_DIR)/period.txt: $(STEP_LANE_VIEWS)/dfe_lane_SS.lib
	$(call step_period,$<,$@,$(ECO_PERIOD_PS))

$(STEP_LANE_DIR)/leakage_%.txt: $(STEP_LANE_DIR)/final.v eco/leakage.tcl
	$(call eco_leakage,dfe_lane,$(STEP_LANE_DIR)/final.v,$*,,$@)

# Top
# Its layout is the released one. Only the GDS changes, with the tile's.
STEP_TOP_LEFS = $(ECO_LEFS) $(abspath $(STEP_LANE_VIEWS)/dfe_lane.lef) $(ECO_SRAM_LEF)

step-top: $(STEP_TOP_DIR)/final.gds $(foreach corner,TT SS,$(STEP_TOP_DIR)/leakage_$(corner).txt) step-top-views

STEP_TOP_COPIES := $(addprefix $(STEP_TOP_DIR)/final.,def v spef)

$(STEP_TOP_DIR)/released.stamp: FORCE
	$(call eco_stamp,$(STEP_TOP_COPIES:$(STEP_TOP_DIR)/%=$(STEP_RELEASED_TOP)/%),$(STEP_RELEASED_TOP))

$(STEP_TOP_COPIES): $(STEP_TOP_DIR)/final.%: $(STEP_TOP_DIR)/released.stamp
	cp $(STEP_RELEASED_TOP)/final.$* $@.new
	cmp $(STEP_RELEASED_TOP)/final.$* $@.new
	mv $@.new $@

$(STEP_TOP_DIR)/final.gds: $(STEP_TOP_DIR)/final.def $(STEP_LANE_DIR)/final.gds $(STEP_LANE_VIEWS)/dfe_lane.lef
	$(call eco_gds,dfe_top,$(STEP_TOP_DIR),$(STEP_TOP_LEFS),$(ECO_GDS) $(abspath $(STEP_LANE_DIR)/final.gds))

# The tile's views only let the top's netlist link, as for the released top
$(STEP_TOP_DIR)/leakage_%.txt: $(STEP_TOP_DIR)/final.v $(STEP_LANE_VIEWS)/dfe_lane_%.lib eco/leakage.tcl
	$(call eco_leakage,dfe_top,$(STEP_TOP_DIR)/final.v,$*,$(abspath $(STEP_LANE_VIEWS)/dfe_lane_$*.lib) $(ECO_SRAM_LIB),$@)

# The top's own views on the tile's new ones, by the hand-off's rules, for
# the view check
step-top-views: $(STEP_TOP_DIR)/final.def $(STEP_TOP_DIR)/final.spef $(STEP_LANE_VIEWS)/dfe_lane.lef $(STEP_LANE_LIBS)
	$(MAKE) --no-print-directory handoff-eco-top-views HANDOFF_LANE_ECO=$(STEP_LANE_DIR) \
	  HANDOFF_TOP_ECO=$(STEP_TOP_DIR) HANDOFF_WORK=$(STEP_TOP_DIR)/views_work

# Own checks on the 1.1 layouts
# As after the leakage recovery, with the RVT floor, and the four-state
# reset check on the patched RTL. The patch keeps every flop in its chain,
# so the closed levels' chain records stand.
STEP_CHECKS_OUT := build/scripts/step
STEP_CHECK_RTL = $(patsubst rtl/%,$(STEP_RTL_DIR)/%,$(CHECK_RTL))
STEP_CHECK_VARS = CHECKS_OUT=$(STEP_CHECKS_OUT) VT_JUDGE_RVT=yes CHECK_RTL="$(STEP_CHECK_RTL)" \
  CHECK_NETLIST_dfe_lane=$(STEP_LANE_DIR)/final.v CHECK_DEF_dfe_lane=$(STEP_LANE_DIR)/final.def \
  CHECK_NETLIST_dfe_top=$(STEP_TOP_DIR)/final.v CHECK_DEF_dfe_top=$(STEP_TOP_DIR)/final.def
STEP_FLAT_VARS = CHECKS_OUT=$(STEP_CHECKS_OUT) \
  FLAT_TILE_NETLIST=$(STEP_LANE_DIR)/final.v FLAT_TILE_SPEF=$(STEP_LANE_DIR)/final.spef \
  FLAT_TOP_NETLIST=$(STEP_TOP_DIR)/final.v FLAT_TOP_SPEF=$(STEP_TOP_DIR)/final.spef
STEP_VIEW_VARS = VIEW_TILE_BUILD=$(STEP_LANE_DIR) VIEW_TOP_BUILD=$(STEP_TOP_DIR) \
  VIEW_WORK=$(STEP_CHECKS_OUT)/view_timing/check VIEW_CASE=$(STEP_CHECKS_OUT)/view_timing/arc_case

step-checks:
	@mkdir -p $(STEP_CHECKS_OUT)/check_layout
	@status=0; \
	python3 scripts/check_layout.py --level dfe_lane --def $(STEP_LANE_DIR)/final.def --stage final \
	  --config flow/dfe_lane/config.mk --lef $(LAYOUT_LEFS) > $(STEP_CHECKS_OUT)/check_layout/final.txt 2>&1 \
	  || { status=1; echo "check-layout-final FAIL"; }; \
	cat $(STEP_CHECKS_OUT)/check_layout/final.txt; \
	for level in dfe_lane dfe_top; do \
	  for check in scan-sim xstate vt-mix; do \
	    $(MAKE) --no-print-directory $$check LEVEL=$$level $(STEP_CHECK_VARS) || { status=1; echo "$$check $$level FAIL"; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory flat-timing $(STEP_FLAT_VARS) || status=1; \
	$(MAKE) --no-print-directory view-check $(STEP_VIEW_VARS) || status=1; \
	$(MAKE) --no-print-directory check-layout-fails BUILD=$(STEP_CHECKS_OUT)/check_layout || status=1; \
	$(MAKE) --no-print-directory checks-fails CHECKS_OUT=$(STEP_CHECKS_OUT) || status=1; \
	$(MAKE) --no-print-directory flat-timing-fails $(STEP_FLAT_VARS) || status=1; \
	$(MAKE) --no-print-directory view-check-fails $(STEP_VIEW_VARS) || status=1; \
	$(MAKE) --no-print-directory step-lane-fails -o $(STEP_LANE_DIR)/final.def || status=1; \
	exit $$status

# The tile's own checks here must fail on a tile whose dclk pin moved by one
# M5 track, and on a clock shorter than the view's period
STEP_CASES := $(STEP_CHECKS_OUT)/cases/step
STEP_PERIOD_CASE_PS ?= 930

$(STEP_CASES)/period/period.txt: $(STEP_LANE_VIEWS)/dfe_lane_SS.lib
	$(call step_period,$<,$@,$(STEP_PERIOD_CASE_PS))

step-lane-fails: $(STEP_LANE_VIEWS)/dfe_lane_SS.lib
	@rm -rf $(STEP_CASES) && mkdir -p $(STEP_CASES)/moved_pin/dfe_lane
	awk '/^    - dclk / { pin = 1 } pin && /\+ FIXED \(/ { match($$0, /\( [0-9]+ /); \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART + 1) (x + 48) substr($$0, RSTART + RLENGTH - 1); \
	  pin = 0 } { print }' $(STEP_RELEASED_LANE)/final.def \
	  > $(STEP_CASES)/moved_pin/dfe_lane/final.def
	@test "$$(diff $(STEP_RELEASED_LANE)/final.def $(STEP_CASES)/moved_pin/dfe_lane/final.def | grep -c '^>')" = 1 \
	  || { echo "step-lane-fails: the case does not move exactly one pin"; exit 1; }
	@if $(MAKE) --no-print-directory STEP_ROOT=$(STEP_CASES)/moved_pin -o $(STEP_CASES)/moved_pin/dfe_lane/final.def \
	  $(STEP_CASES)/moved_pin/dfe_lane/views/dfe_lane.lef > $(STEP_CASES)/moved_pin.txt 2>&1; then \
	  cat $(STEP_CASES)/moved_pin.txt; echo "step: the released abstract was taken for a tile with a moved pin"; exit 1; fi
	@grep -q 'differ from .*, so its abstract must be written anew' $(STEP_CASES)/moved_pin.txt \
	  || { cat $(STEP_CASES)/moved_pin.txt; echo "step: the abstract check failed, but not on the moved pin"; exit 1; }
	@grep '^[<>]' $(STEP_CASES)/moved_pin.txt
	@if $(MAKE) --no-print-directory $(STEP_CASES)/period/period.txt -o $(STEP_LANE_DIR)/final.def > $(STEP_CASES)/period.txt 2>&1; then \
	  cat $(STEP_CASES)/period.txt; echo "step: the period check passed a view against a $(STEP_PERIOD_CASE_PS) ps clock"; exit 1; fi
	@grep 'step: the view asks for .* over $(STEP_PERIOD_CASE_PS) ps' $(STEP_CASES)/period.txt \
	  || { cat $(STEP_CASES)/period.txt; echo "step: the period check failed, but not on the period"; exit 1; }
	@echo "step-lane-fails: the abstract and period checks reject their bad cases, as they must"
