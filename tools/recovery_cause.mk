# The cause of the top's hold padding (release 1.2), from the closed top's
# flow databases: laypnr reroutes the globally routed top in detail as the
# route step does and times it as the repair after detailed routing does
# (tools/diag/pre_repair.tcl), then replays that repair with the flow's
# settings and with -hold_missed_only (tools/diag/replay_repair.tcl).
# OpenSTA in OpenROAD times the same pre-repair layout as sign-off does
# (eco/recovery/extract.tcl, timing.tcl), and eco/recovery/cause.py
# compares them.
#
#   make recovery-cause [REC_CAUSE=build/recovery/cause]

REC_CAUSE ?= $(RECOVERY_ROOT)/cause
REC_CAUSE_FLOW = TOP_TILE_BUILD=build/flow/dfe_lane $(TOP_FLOW)
REC_CAUSE_TILE_VIEWS := build/flow/dfe_lane/views
REC_CAUSE_LEFS = $(ECO_LEFS) $(abspath $(REC_CAUSE_TILE_VIEWS)/dfe_lane.lef) $(ECO_SRAM_LEF)
REC_CAUSE_LIBS_FF = $(call rec_cell_libs,FF) $(abspath $(REC_CAUSE_TILE_VIEWS)/dfe_lane_FF.lib) $(ECO_SRAM_LIB)
REC_CAUSE_VARIANTS := flow missed
REC_CAUSE_ARGS_flow :=
REC_CAUSE_ARGS_missed := -hold_missed_only

.PHONY: recovery-cause

$(REC_CAUSE)/pre/pre_repair.def: $(TOP_BUILD)/layout/results/asap7/dfe_top/base/5_1_grt.odb tools/diag/pre_repair.tcl
	@mkdir -p $(@D)
	CAUSE_OUT=$(abspath $(@D)) CAUSE_FLOW_DIR=$(abspath flow/dfe_top) \
	  $(REC_CAUSE_FLOW) run RUN_SCRIPT=$(abspath tools/diag/pre_repair.tcl) RUN_LOG_NAME_STEM=cause_pre \
	  > $(@D)/pre_repair.log 2>&1 || { tail -20 $(@D)/pre_repair.log; exit 1; }
	test -s $(@D)/router_shift_FF.ends

$(REC_CAUSE)/replay_%/working_shift_FF.ends: $(REC_CAUSE)/pre/pre_repair.def tools/diag/replay_repair.tcl
	@mkdir -p $(@D)
	CAUSE_OUT=$(abspath $(@D)) CAUSE_PRE=$(abspath $(REC_CAUSE)/pre) CAUSE_FLOW_DIR=$(abspath flow/dfe_top) \
	  CAUSE_REPAIR_ARGS="$(REC_CAUSE_ARGS_$*)" \
	  $(REC_CAUSE_FLOW) run RUN_SCRIPT=$(abspath tools/diag/replay_repair.tcl) RUN_LOG_NAME_STEM=cause_replay_$* \
	  > $(@D)/replay.log 2>&1 || { tail -20 $(@D)/replay.log; exit 1; }
	grep -E 'RSZ-00(46|32)|RSZ-0132' $(@D)/replay.log > $(@D)/repair.txt
	test -s $@

$(REC_CAUSE)/signoff/pre.spef: $(REC_CAUSE)/pre/pre_repair.def
	@mkdir -p $(@D)
	REC_LEFS="$(REC_CAUSE_LEFS)" REC_DEF=$(abspath $<) REC_RULES=$(ECO_PDK)/rcx_patterns.rules \
	  REC_SET_RC=$(ECO_PDK)/setRC.tcl REC_SPEF=$(abspath $@) \
	  $(REC_PIN) $(REC_TIMER) -no_init -threads $(REC_THREADS) -exit eco/recovery/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }

$(REC_CAUSE)/signoff/%_FF.ends: $(REC_CAUSE)/signoff/pre.spef $(REC_SEQ_LIBS)
	REC_LIBS="$(REC_CAUSE_LIBS_FF)" REC_LEFS="$(REC_CAUSE_LEFS)" REC_DEF=$(abspath $(REC_CAUSE)/pre/pre_repair.def) \
	  REC_SPEF=$(abspath $<) REC_SDC=$(abspath constraints/dfe_top_$*.sdc) REC_OUT=$(abspath $(@D)) REC_TAG=$*_FF \
	  $(REC_TIMER) -no_init -no_splash -threads 2 -exit eco/recovery/timing.tcl > $(@D)/$*_FF.log 2>&1 \
	  || { tail -20 $(@D)/$*_FF.log; exit 1; }
	test -s $@

recovery-cause: $(foreach variant,$(REC_CAUSE_VARIANTS),$(REC_CAUSE)/replay_$(variant)/working_shift_FF.ends) \
  $(REC_CAUSE)/signoff/func_FF.ends $(REC_CAUSE)/signoff/shift_FF.ends eco/recovery/cause.py
	$(REC_PYTHON) eco/recovery/cause.py --work $(REC_CAUSE) --variants $(REC_CAUSE_VARIANTS) --margin $(REC_HOLD_MARGIN_PS) \
	  --out $(REC_CAUSE)/cause.txt
