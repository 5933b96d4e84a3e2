# Leakage recovery on the routed levels: the tile, then the top on the
# tile's ECO views
#
#   make eco LEVEL=dfe_lane | eco LEVEL=dfe_top | eco-lane | eco-top
#
# Each level's ECO reads its closed layout and sign-off's parasitics and
# writes to build/eco/LEVEL. It reruns only when its inputs' content changes.

ECO_ROOT ?= build/eco
ECO_LANE := $(ECO_ROOT)/dfe_lane
ECO_TOP := $(ECO_ROOT)/dfe_top
ECO_PDK := $(FLOW_HOME)/platforms/asap7
# The swaps are timed by the layout tool, whose timer writes the views too.
# OpenROAD's timer read the ECO's paths through some RVT cells up to 14 ps
# faster, and the tile's view then asked for 946.1 ps against the 941 ps
# clock (eco-lane-3).
ECO_TIMER ?= $(PNR_EXE)
ECO_KLAYOUT ?= klayout
ECO_STA ?= sta
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_THREADS ?= 4
ECO_PIN = taskset -c 0-$(shell expr $(ECO_THREADS) - 1)

# Closed inputs
# The closed layouts and the parasitics that sign-off extracted from them, at
# each corner. Any of them may point at a copy elsewhere.
ECO_LANE_CLOSED ?= build/flow/dfe_lane
ECO_TOP_CLOSED ?= build/flow_top/dfe_top
ECO_LANE_PARASITICS ?= build/signoff/dfe_lane/parasitics
ECO_TOP_PARASITICS ?= build/signoff/dfe_top/parasitics

# Margins
# Setup keeps 15 ps at SS: our session reads the closed tile as sign-off does,
# to 0.1 ps, but the tile's paths read 8 ps worse in flat timing than alone.
# Hold at FF only improves with slower cells, but is held to 10 ps anyway.
ECO_SETUP_MARGIN_PS ?= 15
ECO_HOLD_MARGIN_PS ?= 10

# Pins whose fan-in keeps its flavour, by level (see eco/vt_recovery.tcl)
ECO_KEEP_FANIN_dfe_lane :=
ECO_KEEP_FANIN_dfe_top := u_lane*/drst_n u_lane*/rrst_n

# Libraries and abstracts
ECO_LEFS := $(ECO_PDK)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ECO_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_GDS := $(foreach vt,R L SL,$(ECO_PDK)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_SRAM_LEF := $(ECO_PDK)/lef/fakeram_256x128.lef
ECO_SRAM_LIB := $(ECO_PDK)/lib/NLDM/fakeram_256x128.lib
# $(call eco_libs,SS|TT|FF)
eco_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ECO_PDK)/lib/NLDM/asap7sc7p5t_,SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))

# $(call eco_stamp,FILES,WORDS)
define eco_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "eco: missing $$file"; exit 1; }; done
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call eco_run,LEVEL,OUT,DEF,LEFS,SS LIBS,FF LIBS,SPEF DIR,SDC PREFIX)
# The functional session chooses the swaps, and the shift session applies
# them to the closed layout again and gives back any that its own paths
# refuse. Its layout is the ECO's, once a fresh session of each mode has
# read it and found every floor met.
eco_session = ECO_LEVEL=$(1) ECO_MODE=$(9) ECO_SWAPS=$(10) ECO_CHECK=$(11) ECO_OUT=$(abspath $(2)) ECO_DEF=$(abspath $(3)) \
  ECO_LEFS="$(4)" ECO_LIBS_SS="$(5)" ECO_LIBS_FF="$(6)" \
  ECO_SPEF_SS=$(abspath $(7)/SS.spef) ECO_SPEF_FF=$(abspath $(7)/FF.spef) ECO_SDC=$(abspath $(8)_$(9).sdc) \
  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
  ECO_KEEP_FANIN="$(ECO_KEEP_FANIN_$(1))" \
  $(ECO_PIN) $(ECO_TIMER) -no_init -no_splash -threads $(ECO_THREADS) -exit eco/vt_recovery.tcl \
  > $(2)/$(9)$(11).log 2>&1 || { tail -20 $(2)/$(9)$(11).log; exit 1; }

define eco_run
	@mkdir -p $(2)
	$(call eco_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),func,)
	@cat $(2)/figures_func.txt
	$(call eco_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),shift,$(abspath $(2)/swaps_func.txt))
	@cat $(2)/figures_shift.txt
	@grep -q '^clean 1' $(2)/figures_func.txt && grep -q '^clean 1' $(2)/figures_shift.txt \
	  || { echo "eco $(1): a margin is still broken"; exit 1; }
	$(call eco_session,$(1),$(2),$(2)/shift.def,$(4),$(5),$(6),$(7),$(8),func,,_check)
	$(call eco_session,$(1),$(2),$(2)/shift.def,$(4),$(5),$(6),$(7),$(8),shift,,_check)
	@cat $(2)/check_func.txt $(2)/check_shift.txt
	cp $(2)/shift.v $(2)/final.v
	cp $(2)/swaps_shift.txt $(2)/swaps.txt
	mv $(2)/shift.def $(2)/final.def
endef

# $(call eco_gds,DESIGN,OUT,LEFS,GDS FILES)
# The technology file names the LEFs relative to the DEF's folder, so it is
# written beside the ECO's DEF.
define eco_gds
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PDK)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(3) --reference-dir $(abspath $(2))
	GDS_ALLOW_EMPTY='fakeram.*' $(ECO_KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(abspath $(2)/final.def) \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(abspath $(2)/final.new.gds) \
	  -rd tech_file=$(abspath $(2)/klayout.lyt) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	@! grep -q '^\[ERROR\]' $(2)/gds.log && grep -q 'No orphan cells' $(2)/gds.log \
	  || { echo "eco: the GDS merge left cells without layout"; tail -20 $(2)/gds.log; exit 1; }
	mv $(2)/final.new.gds $(2)/final.gds
endef

# $(call eco_leakage,LEVEL,NETLIST,CORNER,EXTRA LIBS,OUT)
define eco_leakage
	ECO_LEVEL=$(1) ECO_NETLIST=$(abspath $(2)) ECO_LIBS="$(call eco_libs,$(3)) $(4)" ECO_CORNER=$(3) \
	  $(ECO_STA) -no_init -no_splash -threads 1 -exit eco/leakage.tcl > $(5).log 2>&1 \
	  || { tail -20 $(5).log; exit 1; }
	grep '^leakage' $(5).log > $(5)
endef

.PHONY: eco eco-lane eco-top
ifeq ($(LEVEL),dfe_top)
eco: eco-top
else
eco: eco-lane
endif

# Tile
ECO_LANE_VIEWS := $(ECO_LANE)/views
ECO_LANE_INPUTS = $(ECO_LANE_CLOSED)/final.def $(ECO_LANE_CLOSED)/final.spef $(ECO_LANE_CLOSED)/views/dfe_lane.lef \
  $(ECO_LANE_PARASITICS)/SS.spef $(ECO_LANE_PARASITICS)/FF.spef \
  constraints/dfe_lane_func.sdc constraints/dfe_lane_shift.sdc eco/vt_recovery.tcl
ECO_LANE_LEAKAGE := $(foreach state,closed eco,$(foreach corner,TT SS,$(ECO_LANE)/leakage_$(state)_$(corner).txt))

eco-lane: $(ECO_LANE)/period.txt $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS)/dfe_lane.lef \
  $(foreach corner,SS TT FF,$(ECO_LANE_VIEWS)/dfe_lane_$(corner).lib $(ECO_LANE_VIEWS)/dfe_lane_shift_$(corner).lib) \
  $(ECO_LANE_LEAKAGE)

$(ECO_LANE)/eco.stamp: FORCE
	$(call eco_stamp,$(ECO_LANE_INPUTS),dfe_lane $(ECO_LANE_CLOSED) $(ECO_LANE_PARASITICS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS))

$(ECO_LANE)/final.def: $(ECO_LANE)/eco.stamp
	@rm -f $@
	$(call eco_run,dfe_lane,$(ECO_LANE),$(ECO_LANE_CLOSED)/final.def,$(ECO_LEFS),$(call eco_libs,SS),$(call eco_libs,FF),$(ECO_LANE_PARASITICS),constraints/dfe_lane)
	cp $(ECO_LANE_CLOSED)/final.spef $(ECO_LANE)/final.spef
	test -s $@

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def
	$(call eco_gds,dfe_lane,$(ECO_LANE),$(ECO_LEFS),$(ECO_GDS))

# Views for the top, one corner a session, from the functional constraints
# without their driving cell. They are written by the layout tool, as in the
# closed flow: from the closed layout it gave the closed views byte for byte,
# where OpenROAD's model has other tables. The abstract is the closed one,
# since a swap changes no pin, blockage or size.
ECO_VIEWS_EXE ?= $(PNR_EXE)
$(ECO_LANE_VIEWS)/dfe_lane.sdc: constraints/dfe_lane_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ECO_LANE_VIEWS)/dfe_lane_%.lib: $(ECO_LANE)/final.def $(ECO_LANE_VIEWS)/dfe_lane.sdc eco/views.tcl
	ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(call eco_libs,$*)" ECO_DEF=$(abspath $(ECO_LANE)/final.def) \
	  ECO_SPEF=$(abspath $(ECO_LANE)/final.spef) ECO_SDC=$(abspath $(ECO_LANE_VIEWS)/dfe_lane.sdc) \
	  ECO_VIEW=$(abspath $@) ECO_VIEW_NAME=dfe_lane_$* \
	  $(ECO_VIEWS_EXE) -no_init -threads 1 -exit eco/views.tcl > $(ECO_LANE_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(ECO_LANE_VIEWS)/$*.log; exit 1; }
	test -s $@

# The tile's SS view gives the top a minimum period for dclk, which must
# stay within the clock: the first ECO's view asked for 952.1 ps against
# 941 ps (eco-top-1), though every path of the tile kept its floor.
ECO_PERIOD_PS ?= 941
$(ECO_LANE)/period.txt: $(ECO_LANE_VIEWS)/dfe_lane_SS.lib
	@awk '/related_pin : "dclk"/ { pin = 1 } pin && /timing_type : minimum_period/ { found = 1 } \
	  found && /values/ { gsub(/[^0-9.]/, "", $$0); print "dclk_min_period_ps", $$0; exit } \
	  /^ *}/ && !found { pin = 0 }' $< > $@.new
	@test -s $@.new || { echo "eco: no minimum period for dclk in $<"; rm -f $@.new; exit 1; }
	@cat $@.new
	@awk -v limit=$(ECO_PERIOD_PS) '{ if ($$2 > limit) { print "eco: the view asks for", $$2, "ps, over", limit, "ps"; exit 1 } }' $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The shift mode's views, as the closed tile's, for the top's shift timing
# in the hand-off
$(ECO_LANE_VIEWS)/dfe_lane_shift.sdc: constraints/dfe_lane_shift.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ECO_LANE_VIEWS)/dfe_lane_shift_%.lib: $(ECO_LANE)/final.def $(ECO_LANE_VIEWS)/dfe_lane_shift.sdc eco/views.tcl
	ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(call eco_libs,$*)" ECO_DEF=$(abspath $(ECO_LANE)/final.def) \
	  ECO_SPEF=$(abspath $(ECO_LANE)/final.spef) ECO_SDC=$(abspath $(ECO_LANE_VIEWS)/dfe_lane_shift.sdc) \
	  ECO_VIEW=$(abspath $@) ECO_VIEW_NAME=dfe_lane_shift_$* \
	  $(ECO_VIEWS_EXE) -no_init -threads 1 -exit eco/views.tcl > $(ECO_LANE_VIEWS)/shift_$*.log 2>&1 \
	  || { tail -20 $(ECO_LANE_VIEWS)/shift_$*.log; exit 1; }
	test -s $@

$(ECO_LANE_VIEWS)/dfe_lane.lef: $(ECO_LANE)/final.def
	@mkdir -p $(@D)
	cp $(ECO_LANE_CLOSED)/views/dfe_lane.lef $@

$(ECO_LANE)/leakage_closed_%.txt: $(ECO_LANE)/final.def eco/leakage.tcl
	$(call eco_leakage,dfe_lane,$(ECO_LANE_CLOSED)/final.v,$*,,$@)

$(ECO_LANE)/leakage_eco_%.txt: $(ECO_LANE)/final.def eco/leakage.tcl
	$(call eco_leakage,dfe_lane,$(ECO_LANE)/final.v,$*,,$@)

# Top
# The top is timed on the tile's ECO views, with the SRAM's typical view at
# every corner as in the closed flow.
ECO_TOP_LEFS = $(ECO_LEFS) $(abspath $(ECO_LANE_VIEWS)/dfe_lane.lef) $(ECO_SRAM_LEF)
ECO_TOP_LIBS_SS = $(call eco_libs,SS) $(abspath $(ECO_LANE_VIEWS)/dfe_lane_SS.lib) $(ECO_SRAM_LIB)
ECO_TOP_LIBS_FF = $(call eco_libs,FF) $(abspath $(ECO_LANE_VIEWS)/dfe_lane_FF.lib) $(ECO_SRAM_LIB)
ECO_TOP_INPUTS = $(ECO_TOP_CLOSED)/final.def $(ECO_TOP_CLOSED)/final.spef \
  $(ECO_TOP_PARASITICS)/SS.spef $(ECO_TOP_PARASITICS)/FF.spef $(ECO_LANE)/final.gds \
  $(ECO_LANE_VIEWS)/dfe_lane.lef $(ECO_LANE_VIEWS)/dfe_lane_SS.lib $(ECO_LANE_VIEWS)/dfe_lane_FF.lib \
  constraints/dfe_top_func.sdc constraints/dfe_top_shift.sdc eco/vt_recovery.tcl
ECO_TOP_LEAKAGE := $(foreach state,closed eco,$(foreach corner,TT SS,$(ECO_TOP)/leakage_$(state)_$(corner).txt))

eco-top: $(ECO_TOP)/final.gds $(ECO_TOP_LEAKAGE)

$(ECO_TOP)/eco.stamp: eco-lane FORCE
	$(call eco_stamp,$(ECO_TOP_INPUTS),dfe_top $(ECO_TOP_CLOSED) $(ECO_TOP_PARASITICS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_KEEP_FANIN_dfe_top))

$(ECO_TOP)/final.def: $(ECO_TOP)/eco.stamp
	@rm -f $@
	$(call eco_run,dfe_top,$(ECO_TOP),$(ECO_TOP_CLOSED)/final.def,$(ECO_TOP_LEFS),$(ECO_TOP_LIBS_SS),$(ECO_TOP_LIBS_FF),$(ECO_TOP_PARASITICS),constraints/dfe_top)
	cp $(ECO_TOP_CLOSED)/final.spef $(ECO_TOP)/final.spef
	test -s $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def
	$(call eco_gds,dfe_top,$(ECO_TOP),$(ECO_TOP_LEFS),$(ECO_GDS) $(abspath $(ECO_LANE)/final.gds))

# The tile's views only let the top's netlist link; the tile's own leakage
# comes from its own netlist.
$(ECO_TOP)/leakage_closed_%.txt: $(ECO_TOP)/final.def eco/leakage.tcl
	$(call eco_leakage,dfe_top,$(ECO_TOP_CLOSED)/final.v,$*,$(abspath $(ECO_LANE_CLOSED)/views/dfe_lane_$*.lib) $(ECO_SRAM_LIB),$@)

$(ECO_TOP)/leakage_eco_%.txt: $(ECO_TOP)/final.def eco/leakage.tcl
	$(call eco_leakage,dfe_top,$(ECO_TOP)/final.v,$*,$(abspath $(ECO_LANE_VIEWS)/dfe_lane_$*.lib) $(ECO_SRAM_LIB),$@)
