# Hold padding recovery ECO on release 1.1's top (release 1.2)
#
#   make recovery-top | recovery-checks | recovery-tile-padding | recovery-agreement
#     [RECOVERY_ROOT=build/recovery]
#
# The start is release 1.1's top (build/step/dfe_top: the top after its
# leakage recovery, over the patched tile), timed on the patched tile's
# views. The ECO writes build/recovery/dfe_top, which stays apart from the
# released layouts. Each stage reruns only when its inputs' content changes.
#
# Steps:
#   1. extraction of the start as sign-off extracts it (extract.tcl)
#   2. the choice of removals on the ECO's own timing at FF (choose.py)
#   3. routed attempts, each checked on that timing, until one keeps every
#      floor (attempts.sh: patch.tcl, splice, final.tcl, extract.tcl,
#      timing.tcl, restore.py)
#   4. the GDS, the leakage at TT and SS, the changed layers, the cell
#      classes, and the top's views on the patched tile's
# final.spef is the layout tool's extraction, as the flow writes the
# released tops' (views, flat timing); signoff.spef is the ECO's own, which
# judged it.
# The timing is OpenSTA in OpenROAD, on the platform's Liberty files with
# sign-off's edit of the clock gate (seq_lib.awk), the parasitics before the
# constraints, as sign-off's session reads them. The layout tool's own
# timer read up to 47 ps apart from sign-off on the released top (run
# record Hold padding recovery), so it judges nothing here.

RECOVERY_ROOT ?= build/recovery
REC_DIR := $(RECOVERY_ROOT)/dfe_top
REC_START ?= $(STEP_TOP_DIR)
REC_LANE ?= $(STEP_LANE_DIR)
REC_LANE_VIEWS = $(REC_LANE)/views
REC_TIMER ?= openroad
REC_PYTHON ?= python3
REC_THREADS ?= 8
# The router gives the same wires only at the same thread count
REC_ROUTE_THREADS := 8
REC_PIN = taskset -c 0-$(shell expr $(REC_THREADS) - 1)
REC_LAYERS ?= M2-M7
REC_ATTEMPTS ?= 4

# Margins
# Hold keeps the flow's repair margin at FF in both modes on every path
# through a removal; setup keeps the leakage recovery's floor at SS. The
# guard is kept on top of the hold margin in the choice, for the new wires.
REC_HOLD_MARGIN_PS ?= 10
REC_GUARD_PS ?= 2
# An endpoint that no removal feeds may lose this much to its neighbours'
# new wires, but never falls below the start's least hold of its mode
REC_COUPLING_TOLERANCE_PS ?= 0.5
# The ring inputs' minimum delay is judged this much lower in the functional
# mode, as the flow's repairs take it (TOP_RING_INPUT_HOLD_LEAD), since
# flat timing reads those paths up to 40 ps tighter than the top's own: the
# first run without it left ring_in_data[17] 31.2 ps short of hold in flat
# timing at FF, where sign-off read every endpoint at +5.2 ps or more
REC_RING_LEAD_PS ?= 40
# Yet flat timing read ring_in_data[29] 57 ps tighter than the top's own
# timing (rec-top-2: -3.0 ps in flat timing after two removals that the
# lead allowed), so every hold buffer on a path from the ring inputs stays
REC_KEEP_FROM ?= ring_in_*
REC_SETUP_FLOOR_PS ?= $(ECO_SETUP_MARGIN_PS)

REC_LEFS = $(ECO_LEFS) $(abspath $(REC_LANE_VIEWS)/dfe_lane.lef) $(ECO_SRAM_LEF)
REC_SDC_func := $(abspath constraints/dfe_top_func.sdc)
REC_SDC_shift := $(abspath constraints/dfe_top_shift.sdc)

# Liberty files of a corner: the platform's, with sign-off's copy of the
# sequential ones, the tile's functional view (as sign-off's [[macro]] has
# it, in both modes) and the SRAM's typical view
# $(call rec_libs,CORNER)
rec_seq = $(REC_DIR)/lib/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
rec_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ECO_PDK)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz) $(abspath $(call rec_seq,$(vt),$(1))) \
  $(ECO_PDK)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
rec_libs = $(call rec_cell_libs,$(1)) $(abspath $(REC_LANE_VIEWS)/dfe_lane_$(1).lib) $(ECO_SRAM_LIB)
REC_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,FF SS TT,$(call rec_seq,$(vt),$(corner))))

.PHONY: recovery-top recovery-checks recovery-tile-padding recovery-agreement recovery-top-views \
  recovery-layout-check recovery-fails

recovery-top: $(REC_DIR)/summary.txt $(REC_DIR)/final.gds $(foreach corner,TT SS,$(REC_DIR)/leakage_$(corner).txt) \
  $(REC_DIR)/layers.txt $(REC_DIR)/cell_classes.txt recovery-top-views
	@cat $(REC_DIR)/summary.txt

# 0. Inputs by content, one stamp a step
REC_START_INPUTS = $(REC_START)/final.def $(REC_LANE_VIEWS)/dfe_lane.lef eco/recovery/extract.tcl
REC_CHOICE_INPUTS = $(REC_START)/final.v $(foreach corner,FF SS,$(REC_LANE_VIEWS)/dfe_lane_$(corner).lib) \
  constraints/dfe_top_func.sdc constraints/dfe_top_shift.sdc \
  $(addprefix eco/recovery/,seq_lib.awk timing.tcl choose.py) scripts/cell_classes.py
REC_ATTEMPT_INPUTS = $(addprefix eco/recovery/,restore.py attempts.sh patch.tcl final.tcl) eco/step/splice.py

$(REC_DIR)/start.stamp: FORCE
	$(call eco_stamp,$(REC_START_INPUTS),$(REC_START) $(REC_LANE))

$(REC_DIR)/choice.stamp: FORCE
	$(call eco_stamp,$(REC_CHOICE_INPUTS),$(REC_HOLD_MARGIN_PS) $(REC_GUARD_PS) $(REC_RING_LEAD_PS) $(REC_KEEP_FROM))

$(REC_DIR)/attempts.stamp: FORCE
	$(call eco_stamp,$(REC_ATTEMPT_INPUTS),$(REC_HOLD_MARGIN_PS) $(REC_SETUP_FLOOR_PS) $(REC_COUPLING_TOLERANCE_PS) $(REC_RING_LEAD_PS) $(REC_LAYERS) $(REC_ATTEMPTS) $(REC_ROUTE_THREADS))

# Sign-off's copies of the sequential libraries: in the clock gate's
# combinational arcs, the condition on ENA and SE is dropped, so that a gate
# held open by case analysis still passes the clock
$(REC_DIR)/lib/asap7sc7p5t_SEQ_%.lib: eco/recovery/seq_lib.awk
	@mkdir -p $(@D)
	awk -f eco/recovery/seq_lib.awk $(ECO_PDK)/lib/NLDM/asap7sc7p5t_SEQ_$*.lib > $@.new
	@test "$$(grep -c '' $@.new)" = "$$(grep -c '' $(ECO_PDK)/lib/NLDM/asap7sc7p5t_SEQ_$*.lib)" \
	  || { echo "recovery: $@ lost lines"; exit 1; }
	mv $@.new $@

# 1. The start's extraction
$(REC_DIR)/start/start.spef: $(REC_DIR)/start.stamp
	@mkdir -p $(@D)
	REC_LEFS="$(REC_LEFS)" REC_DEF=$(abspath $(REC_START)/final.def) REC_RULES=$(ECO_PDK)/rcx_patterns.rules \
	  REC_SET_RC=$(ECO_PDK)/setRC.tcl REC_SPEF=$(abspath $@.new) \
	  $(REC_PIN) $(REC_TIMER) -no_init -threads $(REC_THREADS) -exit eco/recovery/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	@! grep -q 'RECOVERY ERROR' $(@D)/extract.log
	mv $@.new $@

# 2. The choice
$(REC_DIR)/choice/removed.txt: $(REC_DIR)/start/start.spef $(REC_SEQ_LIBS) $(REC_DIR)/choice.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	REC_LIBS="$(call rec_libs,FF)" REC_LEFS="$(REC_LEFS)" REC_DEF=$(abspath $(REC_START)/final.def) \
	  REC_SPEF=$(abspath $<) $(REC_PIN) $(REC_PYTHON) eco/recovery/choose.py \
	  --netlist $(REC_START)/final.v --lef $(REC_LEFS) --work $(@D)/rounds \
	  --modes func=$(REC_SDC_func) shift=$(REC_SDC_shift) --timer $(REC_TIMER) --script eco/recovery/timing.tcl \
	  --threads $(shell expr $(REC_THREADS) / 2) --margin $(REC_HOLD_MARGIN_PS) --guard $(REC_GUARD_PS) \
	  --ring-lead func=$(REC_RING_LEAD_PS) --keep-from '$(REC_KEEP_FROM)' \
	  --out $@.new --report $(@D)/report.txt > $(@D)/choose.log 2>&1 || { tail -20 $(@D)/choose.log; exit 1; }
	@cat $(@D)/choose.log
	mv $@.new $@

# 3. Routed attempts
$(REC_DIR)/final.def: $(REC_DIR)/choice/removed.txt $(REC_DIR)/attempts.stamp
	@rm -rf $@ $(REC_DIR)/attempts
	REC_WORK=$(abspath $(REC_DIR)/attempts) REC_REMOVED=$(abspath $<) REC_ATTEMPTS=$(REC_ATTEMPTS) \
	  REC_START_DEF=$(abspath $(REC_START)/final.def) REC_START_NETLIST=$(abspath $(REC_START)/final.v) \
	  REC_START_SPEF=$(abspath $(REC_DIR)/start/start.spef) \
	  REC_START_ENDS="func=$(abspath $(REC_DIR)/choice/rounds/round0_func.judged) shift=$(abspath $(REC_DIR)/choice/rounds/round0_shift.judged)" \
	  REC_LEFS="$(REC_LEFS)" REC_LIBS_FF="$(call rec_libs,FF)" REC_LIBS_SS="$(call rec_libs,SS)" \
	  REC_SDC_func=$(REC_SDC_func) REC_SDC_shift=$(REC_SDC_shift) REC_LAYERS=$(REC_LAYERS) \
	  REC_SET_RC=$(ECO_PDK)/setRC.tcl REC_RULES=$(ECO_PDK)/rcx_patterns.rules \
	  REC_HOLD_MARGIN_PS=$(REC_HOLD_MARGIN_PS) REC_SETUP_FLOOR_PS=$(REC_SETUP_FLOOR_PS) \
	  REC_COUPLING_TOLERANCE_PS=$(REC_COUPLING_TOLERANCE_PS) REC_RING_LEAD_PS=$(REC_RING_LEAD_PS) \
	  REC_PNR=$(PNR_EXE) REC_TIMER=$(REC_TIMER) REC_THREADS=$(REC_THREADS) REC_ROUTE_THREADS=$(REC_ROUTE_THREADS) REC_PYTHON=$(REC_PYTHON) \
	  $(REC_PIN) bash eco/recovery/attempts.sh 2>&1 | tee $(REC_DIR)/attempts.log
	@test -s $(REC_DIR)/attempts/accepted.txt || { echo "recovery: no attempt was accepted"; exit 1; }
	@a=$(REC_DIR)/attempts/attempt$$(cat $(REC_DIR)/attempts/accepted.txt); \
	  cp $$a/final/final.v $(REC_DIR)/final.v && cp $$a/final/final.spef $(REC_DIR)/final.spef && \
	  cp $$a/final/signoff.spef $(REC_DIR)/signoff.spef && \
	  cp $$a/patch/changes.txt $(REC_DIR)/changes.txt && cp $$a/restore.txt $(REC_DIR)/restore.txt && \
	  for mode in func shift; do for corner in FF SS; do cp $$a/timing/$${mode}_$$corner.worst $(REC_DIR)/timing_$${mode}_$$corner.txt; \
	    cp $$a/timing/$${mode}_$$corner.ends $(REC_DIR)/ends_$${mode}_$$corner.txt; done; done && \
	  awk '$$1 == "removed" { print $$2 }' $$a/patch/changes.txt > $(REC_DIR)/removed.txt && \
	  cp $$a/final/final.def $@

$(REC_DIR)/final.v $(REC_DIR)/final.spef $(REC_DIR)/removed.txt: $(REC_DIR)/final.def

# The figures of the accepted attempt
$(REC_DIR)/summary.txt: $(REC_DIR)/final.def
	@{ echo "attempts $$(ls -d $(REC_DIR)/attempts/attempt* | wc -l)"; \
	  echo "accepted $$(cat $(REC_DIR)/attempts/accepted.txt)"; \
	  grep -E '^(cells_removed|nets_removed|nets_rerouted|fill_added) [0-9]+$$' $(REC_DIR)/changes.txt; \
	  for file in $(REC_DIR)/timing_*.txt; do name=$$(basename $$file .txt); \
	    awk -v name=$${name#timing_} '{ print $$1 "_" name, $$2 }' $$file; done; } > $@
	@test "$$(grep -c '' $@)" = 14 || { cat $@; echo "recovery: the summary is incomplete"; exit 1; }

# 4. GDS, leakage, layers, classes and views
$(REC_DIR)/final.gds: $(REC_DIR)/final.def $(REC_LANE)/final.gds
	$(call eco_gds,dfe_top,$(REC_DIR),$(REC_LEFS),$(ECO_GDS) $(abspath $(REC_LANE)/final.gds))

$(REC_DIR)/leakage_%.txt: $(REC_DIR)/final.v eco/leakage.tcl
	$(call eco_leakage,dfe_top,$(REC_DIR)/final.v,$*,$(abspath $(REC_LANE_VIEWS)/dfe_lane_$*.lib) $(ECO_SRAM_LIB),$@)

$(REC_DIR)/layers.txt: $(REC_DIR)/final.def eco/recovery/layers.py
	$(REC_PYTHON) eco/recovery/layers.py --start $(REC_START)/final.def --final $< --out $@

REC_CLASS_LEFS = $(ECO_LEFS) $(REC_LANE_VIEWS)/dfe_lane.lef $(ECO_SRAM_LEF)
$(REC_DIR)/cell_classes.txt: $(REC_DIR)/final.v scripts/cell_classes.py
	python3 scripts/cell_classes.py --level dfe_top --netlist $(REC_START)/final.v --lef $(REC_CLASS_LEFS) \
	  > $(REC_DIR)/cell_classes_start.txt
	python3 scripts/cell_classes.py --level dfe_top --netlist $< --lef $(REC_CLASS_LEFS) > $@.new
	mv $@.new $@

recovery-top-views: $(REC_DIR)/final.def $(REC_DIR)/final.spef
	$(MAKE) --no-print-directory handoff-eco-top-views HANDOFF_LANE_ECO=$(REC_LANE) \
	  HANDOFF_TOP_ECO=$(REC_DIR) HANDOFF_WORK=$(REC_DIR)/views_work

# The tile's padding, measured and left in place
# The same choice on release 1.1's patched tile alone, timed as the tile's
# sign-off times it: how many of its hold buffers sign-off's timing shows
# to be unneeded, by group. Nothing is removed or routed. A tile's paths
# read 4 to 6 ps worse in flat timing than alone (run record Flat timing),
# which the count does not allow for.
REC_TILE_DIR := $(RECOVERY_ROOT)/dfe_lane
REC_TILE_THREADS ?= 6
REC_TILE_PIN = taskset -c 8-$(shell expr 7 + $(REC_TILE_THREADS))

$(REC_TILE_DIR)/inputs.stamp: FORCE
	$(call eco_stamp,$(REC_LANE)/final.def $(REC_LANE)/final.v constraints/dfe_lane_func.sdc constraints/dfe_lane_shift.sdc \
	  $(addprefix eco/recovery/,seq_lib.awk extract.tcl timing.tcl choose.py) scripts/cell_classes.py,\
	  $(REC_LANE) $(REC_HOLD_MARGIN_PS) $(REC_GUARD_PS))

$(REC_TILE_DIR)/start.spef: $(REC_TILE_DIR)/inputs.stamp
	REC_LEFS="$(ECO_LEFS)" REC_DEF=$(abspath $(REC_LANE)/final.def) REC_RULES=$(ECO_PDK)/rcx_patterns.rules \
	  REC_SET_RC=$(ECO_PDK)/setRC.tcl REC_SPEF=$(abspath $@.new) \
	  $(REC_TILE_PIN) $(REC_TIMER) -no_init -threads $(REC_TILE_THREADS) -exit eco/recovery/extract.tcl \
	  > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@! grep -q 'RECOVERY ERROR' $(@D)/extract.log
	mv $@.new $@

$(REC_TILE_DIR)/removable.txt: $(REC_TILE_DIR)/start.spef $(REC_SEQ_LIBS)
	@rm -rf $(REC_TILE_DIR)/rounds
	REC_LIBS="$(call rec_cell_libs,FF)" REC_LEFS="$(ECO_LEFS)" REC_DEF=$(abspath $(REC_LANE)/final.def) \
	  REC_SPEF=$(abspath $<) $(REC_TILE_PIN) $(REC_PYTHON) eco/recovery/choose.py \
	  --netlist $(REC_LANE)/final.v --lef $(ECO_LEFS) --work $(REC_TILE_DIR)/rounds \
	  --modes func=$(abspath constraints/dfe_lane_func.sdc) shift=$(abspath constraints/dfe_lane_shift.sdc) \
	  --timer $(REC_TIMER) --script eco/recovery/timing.tcl --threads $(shell expr $(REC_TILE_THREADS) / 2) \
	  --margin $(REC_HOLD_MARGIN_PS) --guard $(REC_GUARD_PS) --out $@.new --report $(REC_TILE_DIR)/choice.txt \
	  > $(REC_TILE_DIR)/choose.log 2>&1 || { tail -20 $(REC_TILE_DIR)/choose.log; exit 1; }
	mv $@.new $@

$(REC_TILE_DIR)/padding.txt: $(REC_TILE_DIR)/removable.txt scripts/cell_classes.py
	{ echo "# every hold buffer of the tile"; \
	  python3 scripts/cell_classes.py --level dfe_lane --netlist $(REC_LANE)/final.v --lef $(ECO_LEFS) --examples 0; \
	  echo "# those that the tile's own timing at FF shows to be unneeded, at $(REC_HOLD_MARGIN_PS) ps + $(REC_GUARD_PS) ps"; \
	  python3 scripts/cell_classes.py --level dfe_lane --netlist $(REC_LANE)/final.v --lef $(ECO_LEFS) --examples 0 \
	    --only $< | grep '^hold'; } > $@.new
	mv $@.new $@
	@grep '^hold' $@

recovery-tile-padding: $(REC_TILE_DIR)/padding.txt

# Own checks on the 1.2 top
# As for release 1.1's top (make step-checks), on the recovered top over
# the patched tile: the Vt mix with the RVT floor, scan shift through every
# chain, the four-state reset check, flat timing of the hierarchy in both
# modes (setup, hold, the raw resets, dclk insertion and skew), and the view
# check of the new top views at SS and FF in both modes, with each check's
# bad case. The tile is release 1.1's, whose own checks step-checks runs.
# The layout check (scripts/check_layout.py) has never passed at the top:
# five of its items fail on every released top, as on the placed one, for
# targets that the script does not hold for the top (run record Hold padding
# recovery). Here it must give the same items as on release 1.1's top.
REC_CHECKS_OUT := build/scripts/recovery
REC_CHECK_VARS = CHECKS_OUT=$(REC_CHECKS_OUT) VT_JUDGE_RVT=yes CHECK_RTL="$(STEP_CHECK_RTL)" \
  CHECK_NETLIST_dfe_lane=$(REC_LANE)/final.v CHECK_DEF_dfe_lane=$(REC_LANE)/final.def \
  CHECK_NETLIST_dfe_top=$(REC_DIR)/final.v CHECK_DEF_dfe_top=$(REC_DIR)/final.def
REC_FLAT_VARS = CHECKS_OUT=$(REC_CHECKS_OUT) \
  FLAT_TILE_NETLIST=$(REC_LANE)/final.v FLAT_TILE_SPEF=$(REC_LANE)/final.spef \
  FLAT_TOP_NETLIST=$(REC_DIR)/final.v FLAT_TOP_SPEF=$(REC_DIR)/final.spef
REC_VIEW_VARS = VIEW_TILE_BUILD=$(REC_LANE) VIEW_TOP_BUILD=$(REC_DIR) \
  VIEW_WORK=$(REC_CHECKS_OUT)/view_timing/check VIEW_CASE=$(REC_CHECKS_OUT)/view_timing/arc_case
REC_LAYOUT_LEFS = $(LAYOUT_LEFS) $(REC_LANE_VIEWS)/dfe_lane.lef $(ECO_SRAM_LEF)

# $(call rec_layout_check,DEF,OUT)
rec_layout_check = python3 scripts/check_layout.py --level dfe_top --def $(1) --stage final \
  --config flow/dfe_top/config.mk --lef $(REC_LAYOUT_LEFS) > $(2) 2>&1; \
  grep -q '^check_layout dfe_top: ' $(2) || { cat $(2); echo "recovery: the layout check gave no verdict"; exit 1; }

recovery-layout-check:
	@mkdir -p $(REC_CHECKS_OUT)/check_layout
	@$(call rec_layout_check,$(REC_START)/final.def,$(REC_CHECKS_OUT)/check_layout/released.txt)
	@$(call rec_layout_check,$(REC_DIR)/final.def,$(REC_CHECKS_OUT)/check_layout/recovery.txt)
	@grep -E '^  (pass|FAIL) ' $(REC_CHECKS_OUT)/check_layout/released.txt | sed 's/[0-9][0-9]* cells lie outside/N cells lie outside/' > $(REC_CHECKS_OUT)/check_layout/released.items
	@grep -E '^  (pass|FAIL) ' $(REC_CHECKS_OUT)/check_layout/recovery.txt | sed 's/[0-9][0-9]* cells lie outside/N cells lie outside/' > $(REC_CHECKS_OUT)/check_layout/recovery.items
	@grep '^check_layout' $(REC_CHECKS_OUT)/check_layout/released.txt $(REC_CHECKS_OUT)/check_layout/recovery.txt
	@if ! diff <(cut -c1-7 $(REC_CHECKS_OUT)/check_layout/released.items) <(cut -c1-7 $(REC_CHECKS_OUT)/check_layout/recovery.items) > /dev/null \
	  || [ "$$(grep -c . $(REC_CHECKS_OUT)/check_layout/recovery.items)" != "$$(grep -c . $(REC_CHECKS_OUT)/check_layout/released.items)" ]; then \
	  diff $(REC_CHECKS_OUT)/check_layout/released.items $(REC_CHECKS_OUT)/check_layout/recovery.items; \
	  echo "recovery-layout-check FAIL: the recovered top's layout check differs from release 1.1's"; exit 1; fi
	@grep '^  FAIL' $(REC_CHECKS_OUT)/check_layout/recovery.txt
	@echo "recovery-layout-check: the same items pass and fail as on release 1.1's top"

recovery-checks:
	@status=0; \
	$(REC_PYTHON) eco/recovery/frozen_except.py --config signoff/dfe_top_recovery.toml --removed $(REC_DIR)/removed.txt --check \
	  || { status=1; echo "frozen-except FAIL"; }; \
	$(MAKE) --no-print-directory recovery-layout-check SHELL=/bin/bash || status=1; \
	for check in scan-sim xstate vt-mix; do \
	  $(MAKE) --no-print-directory $$check LEVEL=dfe_top $(REC_CHECK_VARS) || { status=1; echo "$$check dfe_top FAIL"; }; \
	done; \
	$(MAKE) --no-print-directory flat-timing $(REC_FLAT_VARS) || status=1; \
	$(MAKE) --no-print-directory view-check $(REC_VIEW_VARS) || status=1; \
	$(MAKE) --no-print-directory checks-fails CHECKS_OUT=$(REC_CHECKS_OUT) || status=1; \
	$(MAKE) --no-print-directory flat-timing-fails $(REC_FLAT_VARS) || status=1; \
	$(MAKE) --no-print-directory view-check-fails $(REC_VIEW_VARS) || status=1; \
	$(MAKE) --no-print-directory recovery-fails || status=1; \
	exit $$status

# The ECO's own checks must fail on bad input: restore.py on an endpoint
# that a removal takes below the margin, and the except check on a list
# that misses a removed cell
REC_CASES := $(REC_CHECKS_OUT)/cases
recovery-fails:
	@rm -rf $(REC_CASES) && mkdir -p $(REC_CASES)
	@head -n -1 $(REC_DIR)/removed.txt > $(REC_CASES)/short.txt
	@if $(REC_PYTHON) eco/recovery/frozen_except.py --config signoff/dfe_top_recovery.toml --removed $(REC_CASES)/short.txt \
	  --check > $(REC_CASES)/except.txt 2>&1; then cat $(REC_CASES)/except.txt; \
	  echo "recovery-fails: the except check passed a list of one cell too many"; exit 1; fi
	@grep 'listed but kept' $(REC_CASES)/except.txt
	@a=$(REC_DIR)/attempts/attempt1; \
	  awk '$$1 == "given_back" { exit !($$2 > 0) }' $$a/restore.txt \
	  || { echo "recovery-fails: the first attempt gave nothing back, so it is no bad case"; exit 1; }; \
	  grep -E '^(func|shift) ' $$a/restore.txt | head -3
	@echo "recovery-fails: the except check rejects a wrong list, and the first routed attempt was refused where it broke the margin"

# How the ECO's timing agrees with sign-off's on the endpoints that the
# repair after detailed routing padded, on release 1.1's top (both timings
# read it) and on the recovered one. Sign-off's reports are those of the
# configurations' own runs.
REC_FLOW_RESULTS ?= $(TOP_BUILD)/layout/results/asap7/dfe_top/base
REC_SIGNOFF_STEP ?= build/signoff/dfe_top_step
REC_SIGNOFF_RECOVERY ?= build/signoff/dfe_top_recovery

$(REC_DIR)/agreement/%.txt: $(REC_FLOW_RESULTS)/%.odb eco/recovery/instances.tcl
	@mkdir -p $(@D)
	REC_ODB=$(abspath $<) REC_OUT=$(abspath $@.new) $(PNR_EXE) -no_init -threads 1 -exit eco/recovery/instances.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

recovery-agreement: $(REC_DIR)/agreement/5_1_grt.txt $(REC_DIR)/agreement/5_2_route.txt
	$(REC_PYTHON) eco/recovery/agree.py --netlist $(REC_START)/final.v --lef $(REC_LEFS) \
	  --grt $(REC_DIR)/agreement/5_1_grt.txt --route $(REC_DIR)/agreement/5_2_route.txt \
	  --eco func=$(REC_DIR)/choice/rounds/round0_func.ends shift=$(REC_DIR)/choice/rounds/round0_shift.ends \
	  --signoff func=$(REC_SIGNOFF_STEP)/timing/func/FF/sta.tsv shift=$(REC_SIGNOFF_STEP)/timing/shift/FF/sta.tsv \
	  --out $(REC_DIR)/agreement/released.txt
	$(REC_PYTHON) eco/recovery/agree.py --netlist $(REC_START)/final.v --lef $(REC_LEFS) \
	  --grt $(REC_DIR)/agreement/5_1_grt.txt --route $(REC_DIR)/agreement/5_2_route.txt \
	  --eco func=$(REC_DIR)/ends_func_FF.txt shift=$(REC_DIR)/ends_shift_FF.txt \
	  --signoff func=$(REC_SIGNOFF_RECOVERY)/timing/func/FF/sta.tsv shift=$(REC_SIGNOFF_RECOVERY)/timing/shift/FF/sta.tsv \
	  --out $(REC_DIR)/agreement/recovered.txt

# Picture of the recovery: the rerouted nets and the fill in the removed
# buffers' places over the top, and a small copy for the documents
# (ImageMagick)
.PHONY: recovery-picture
recovery-picture: $(REC_DIR)/final.def
	REC_LEFS="$(REC_LEFS)" REC_DEF=$(abspath $<) \
	  REC_ROUTED=$(abspath $(REC_DIR)/attempts/attempt$$(cat $(REC_DIR)/attempts/accepted.txt)/patch/reroute.txt) \
	  REC_PICTURE=$(abspath $(REC_DIR)/recovery.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/recovery/picture.tcl > $(REC_DIR)/picture.log 2>&1 \
	  || { tail -20 $(REC_DIR)/picture.log; exit 1; }
	test -s $(REC_DIR)/recovery.png
	convert $(REC_DIR)/recovery.png -resize 900x -colors 64 -strip doc/images/dfe_top_recovery.png
