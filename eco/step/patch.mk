# STEP reset value ECO: the patched tile's synthesis and the functional patch
# of the released tile
#
#   make step-synth | step-eco-lane | step-equivalence | step-compare-fails
#
# The patch starts from the tile after its leakage recovery, as released. It
# reruns only when the content of its inputs changes.

STEP_ROOT ?= build/step
STEP_SRC ?= $(STEP_ROOT)/src
STEP_LANE := $(STEP_ROOT)/dfe_lane
STEP_THREADS ?= 4
STEP_PIN = taskset -c 0-$(shell expr $(STEP_THREADS) - 1)
STEP_PDK := $(FLOW_HOME)/platforms/asap7

# The patched copy of the tile's sources, in the frozen list's order
STEP_RTL_dfe_lane = $(patsubst rtl/%,$(STEP_SRC)/rtl/%,$(RTL_dfe_lane))

# Released inputs
STEP_START_DEF ?= $(ECO_LANE)/final.def
STEP_START_NETLIST ?= $(ECO_LANE)/final.v

# Synthesis of the patched tile
# The same script and settings as the closed tile's, so that the registers
# keep their names.
.PHONY: step-synth
step-synth: $(STEP_LANE)/synth/synth.v

$(STEP_LANE)/synth.stamp: $(STEP_SOURCE_DONE) FORCE
	$(call update_stamp,$(STEP_RTL_dfe_lane) constraints/dfe_lane_func.sdc tools/synth.tcl tools/tools.mk,dfe_lane step)

$(STEP_LANE)/synth/synth.v: $(STEP_LANE)/synth.stamp
	$(call synthesize,dfe_lane,$(STEP_RTL_dfe_lane),constraints/dfe_lane_func.sdc,$(STEP_LANE)/synth,$@)

# The patch
# cones.py finds the registers whose reset value changed and writes the
# edits; patch.tcl places the new cells and routes the changed nets with
# every other wire held; splice.py takes those nets into the patched layout;
# final.tcl writes the netlist and the extraction.
STEP_LEFS := $(STEP_PDK)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(STEP_PDK)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STEP_ECO_INPUTS = $(STEP_LANE)/synth/synth.v $(STEP_START_DEF) $(STEP_START_NETLIST) \
  eco/step/cones.py eco/step/patch.tcl eco/step/splice.py eco/step/final.tcl eco/step/compare.py
STEP_PATCH_OUT := $(STEP_LANE)/patch
# Hold margin of the new cones' repair, on placement estimates: the paths
# from ring_in_data need 200 ps of rclk hold uncertainty at FF
STEP_HOLD_MARGIN_PS ?= 30
# Share of the library's slew limit that the new cones' nets keep free, in
# percent, at SS (eco/step/patch.tcl, section Slew and hold of the new cones):
# at 50 the view check read +5.3 ps of its +6 ps bound, at 70 +1.8 ps
STEP_SLEW_MARGIN ?= 70
STEP_LAYOUT_ENV = STEP_LEFS="$(STEP_LEFS)"

.PHONY: step-eco-lane
step-eco-lane: $(STEP_LANE)/final.def $(STEP_LANE)/slack.txt

$(STEP_LANE)/eco.stamp: $(STEP_LANE)/synth/synth.v FORCE
	$(call update_stamp,$(STEP_ECO_INPUTS),dfe_lane step $(STEP_START_DEF) $(STEP_HOLD_MARGIN_PS) $(STEP_SLEW_MARGIN))

$(STEP_LANE)/final.def: $(STEP_LANE)/eco.stamp
	@rm -rf $(STEP_PATCH_OUT) $@ && mkdir -p $(STEP_PATCH_OUT)
	python3 eco/step/cones.py --new $(STEP_LANE)/synth/synth.v --old $(STEP_START_NETLIST) --old-def $(STEP_START_DEF) \
	  --lef $(STEP_LEFS) --tcl $(STEP_PATCH_OUT)/edits.tcl --report $(STEP_PATCH_OUT)/cones.txt
	$(STEP_LAYOUT_ENV) STEP_OUT=$(abspath $(STEP_PATCH_OUT)) STEP_DEF=$(abspath $(STEP_START_DEF)) \
	  STEP_EDITS=$(abspath $(STEP_PATCH_OUT)/edits.tcl) STEP_SET_RC=$(STEP_PDK)/setRC.tcl \
	  STEP_HOLD_LIBS="$(call eco_libs,FF)" STEP_HOLD_SDC=$(abspath constraints/dfe_lane_func.sdc) \
	  STEP_HOLD_MARGIN_PS=$(STEP_HOLD_MARGIN_PS) \
	  STEP_SLEW_LIBS="$(call eco_libs,SS)" STEP_SLEW_MARGIN=$(STEP_SLEW_MARGIN) \
	  $(STEP_PIN) $(PNR_EXE) -no_init -threads $(STEP_THREADS) -exit eco/step/patch.tcl > $(STEP_PATCH_OUT)/patch.log 2>&1 \
	  || { tail -20 $(STEP_PATCH_OUT)/patch.log; exit 1; }
	python3 eco/step/splice.py --patched $(STEP_PATCH_OUT)/patched.def --scratch $(STEP_PATCH_OUT)/scratch.def \
	  --nets $(STEP_PATCH_OUT)/reroute.txt --out $(STEP_PATCH_OUT)/spliced.def
	$(STEP_LAYOUT_ENV) STEP_OUT=$(abspath $(STEP_PATCH_OUT)) STEP_FINAL_DEF=$(abspath $(STEP_PATCH_OUT)/spliced.def) \
	  STEP_SET_RC=$(STEP_PDK)/setRC.tcl STEP_RCX_RULES=$(STEP_PDK)/rcx_patterns.rules \
	  $(STEP_PIN) $(PNR_EXE) -no_init -threads $(STEP_THREADS) -exit eco/step/final.tcl > $(STEP_PATCH_OUT)/final.log 2>&1 \
	  || { tail -20 $(STEP_PATCH_OUT)/final.log; exit 1; }
	python3 eco/step/compare.py --old-netlist $(STEP_START_NETLIST) --new-netlist $(STEP_PATCH_OUT)/final.v \
	  --old-def $(STEP_START_DEF) --new-def $(STEP_PATCH_OUT)/final.def --cones $(STEP_PATCH_OUT)/cones.txt \
	  --placement $(STEP_PATCH_OUT)/placement.txt --reroute $(STEP_PATCH_OUT)/reroute.txt \
	  --spliced-def $(STEP_PATCH_OUT)/spliced.def --out $(STEP_PATCH_OUT)/compare.txt
	cp $(STEP_PATCH_OUT)/final.v $(STEP_PATCH_OUT)/final.spef $(STEP_LANE)/
	cp $(STEP_PATCH_OUT)/final.def $@

# Slack of the paths through the patch and into its registers, one mode and
# corner a session, on the patch's own extraction, against the floors that
# the leakage recovery kept (15 ps of setup at SS, 10 ps of hold at FF)
STEP_SETUP_FLOOR_PS ?= 15
STEP_HOLD_FLOOR_PS ?= 10
STEP_SLACK_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(STEP_LANE)/slack/$(mode)_$(corner).txt))

$(STEP_LANE)/slack/%.txt: $(STEP_LANE)/final.def eco/step/slack.tcl
	@mkdir -p $(@D)
	$(STEP_LAYOUT_ENV) STEP_MODE=$(word 1,$(subst _, ,$*)) STEP_CORNER=$(word 2,$(subst _, ,$*)) \
	  STEP_LIBS="$(call eco_libs,$(word 2,$(subst _, ,$*)))" STEP_DEF=$(abspath $(STEP_LANE)/final.def) \
	  STEP_SPEF=$(abspath $(STEP_LANE)/final.spef) STEP_SDC=$(abspath constraints/dfe_lane_$(word 1,$(subst _, ,$*)).sdc) \
	  STEP_REGISTERS='u_node.u_step.*' STEP_CELLS='step_eco_*' STEP_REPORT=$(abspath $@.new) \
	  $(PNR_EXE) -no_init -threads 1 -exit eco/step/slack.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

$(STEP_LANE)/slack.txt: $(STEP_SLACK_RUNS)
	@cat $^ > $@.new
	@awk -v setup=$(STEP_SETUP_FLOOR_PS) -v hold=$(STEP_HOLD_FLOOR_PS) \
	  '$$4 ~ /^(to_patched_registers|through_patch)$$/ { floor = ($$3 == "setup" && $$2 == "SS") ? setup : ($$3 == "hold" && $$2 == "FF") ? hold : -1e9; \
	    if ($$5 + 0 < floor) { print "step-eco: " $$0 " under the floor of " floor " ps"; bad = 1 } } \
	   END { exit bad }' $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -E 'to_patched_registers|through_patch' $@

# Equivalence of the patched layout's netlist with the patched RTL
# The scan outputs come off the netlist's copy as off the reference, and
# scan_en is held at 0.
.PHONY: step-equivalence
step-equivalence: $(STEP_LANE)/equivalence/pass

$(STEP_LANE)/equivalence/pass: $(STEP_LANE)/final.def
	@mkdir -p $(STEP_LANE)/equivalence_input
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[11:0\] scan_out;$$/ wire [11:0] scan_out;/' $(STEP_LANE)/final.v \
	  > $(STEP_LANE)/equivalence_input/final_functional.v
	@! grep -q '^ *output.*scan_out' $(STEP_LANE)/equivalence_input/final_functional.v \
	  || { echo "step-equivalence: scan_out is still a port of the netlist's copy"; exit 1; }
	$(call equivalence,dfe_lane,$(STEP_RTL_dfe_lane),$(STEP_LANE)/equivalence_input/final_functional.v,$(STEP_LANE)/synth/stages,$(STEP_LANE)/equivalence,$(CLOCKS))
	touch $@

# The comparison must refuse a patched netlist with one pin moved outside
# the patch
STEP_COMPARE_BAD := $(STEP_LANE)/compare_bad

.PHONY: step-compare-fails
step-compare-fails: $(STEP_LANE)/final.def
	@mkdir -p $(STEP_COMPARE_BAD)
	sed '0,/\.A(_00001_)/s//.A(_00002_)/' $(STEP_LANE)/final.v > $(STEP_COMPARE_BAD)/final.v
	@! cmp -s $(STEP_LANE)/final.v $(STEP_COMPARE_BAD)/final.v || { echo "step-compare-fails: the netlist was not changed"; exit 1; }
	@if python3 eco/step/compare.py --old-netlist $(STEP_START_NETLIST) --new-netlist $(STEP_COMPARE_BAD)/final.v \
	  --old-def $(STEP_START_DEF) --new-def $(STEP_LANE)/final.def --cones $(STEP_PATCH_OUT)/cones.txt \
	  --placement $(STEP_PATCH_OUT)/placement.txt --reroute $(STEP_PATCH_OUT)/reroute.txt \
	  --spliced-def $(STEP_PATCH_OUT)/spliced.def --out $(STEP_COMPARE_BAD)/compare.txt > $(STEP_COMPARE_BAD)/log.txt 2>&1; then \
	  echo "compare.py passed a netlist with a pin moved outside the patch"; exit 1; fi
	@grep 'outside the patch' $(STEP_COMPARE_BAD)/compare.txt
	@echo "compare.py rejects the bad case, as it must"

# STEP after reset in the four-state simulation of the patched tile
# The reset check's bench, as a patched copy that prints every response; the
# tile's reads of STEP must carry the patched package's value with no
# unknown bit. The same run on the released tile must fail.
STEP_VALUE_PACKAGE = $(STEP_SRC)/rtl/dfe_pkg.sv

# $(call step_value,NETLIST,WORK DIR)
define step_value
	@rm -rf $(2) && mkdir -p $(2)/scripts/xstate
	cp scripts/xstate/xstate_tb.sv $(2)/scripts/xstate/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(2) -i $(abspath eco/step/checks/xstate.patch)
	$(call checks_fold,$(1),$(2)/netlist.v)
	@printf '%s\n' $(2)/netlist.v $(CHECKS_CELL_MODELS) $(2)/scripts/xstate/xstate_tb.sv > $(2)/files.f
	$(call check_simulate,$(2)/files.f,xstate_tb,$(2)/sim.log,,$(CHECK_SIM_NETLIST_OPTIONS))
endef

.PHONY: step-value step-value-fails
step-value: $(STEP_LANE)/final.def $(STEP_SOURCE_DONE)
	$(call step_value,$(STEP_LANE)/final.v,$(STEP_LANE)/step_value)
	python3 eco/step/step_value.py --log $(STEP_LANE)/step_value/sim.log --package $(STEP_VALUE_PACKAGE)

step-value-fails: $(STEP_SOURCE_DONE)
	$(call step_value,$(STEP_START_NETLIST),$(STEP_LANE)/step_value_released)
	@if python3 eco/step/step_value.py --log $(STEP_LANE)/step_value_released/sim.log --package $(STEP_VALUE_PACKAGE) \
	  > $(STEP_LANE)/step_value_released/judge.txt 2>&1; then \
	  cat $(STEP_LANE)/step_value_released/judge.txt; echo "step-value passed the released tile"; exit 1; fi
	@grep -m1 'expected 9576' $(STEP_LANE)/step_value_released/judge.txt \
	  || { cat $(STEP_LANE)/step_value_released/judge.txt; echo "step-value failed, but not on STEP's value"; exit 1; }
	@echo "step-value rejects the released tile, as it must"

# Picture of the patch: its new cells and routed nets over the tile, and a
# small copy for the documents (ImageMagick)
.PHONY: step-picture
step-picture: $(STEP_LANE)/final.def
	STEP_LEFS="$(STEP_LEFS)" STEP_DEF=$(abspath $(STEP_LANE)/final.def) \
	  STEP_ROUTED=$(abspath $(STEP_PATCH_OUT)/reroute.txt) STEP_PICTURE=$(abspath $(STEP_LANE)/patch.png) \
	  STEP_NEW="$$(awk '$$1 == "added" { print $$2 }' $(STEP_PATCH_OUT)/compare.txt | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/step/picture.tcl > $(STEP_LANE)/picture.log 2>&1 \
	  || { tail -20 $(STEP_LANE)/picture.log; exit 1; }
	test -s $(STEP_LANE)/patch.png
	convert $(STEP_LANE)/patch.png -resize 400x -colors 64 -strip doc/images/dfe_lane_step_patch.png
