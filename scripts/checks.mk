# Checks of a placed or routed level: scan, four-state reset, threshold mix,
# and the routed top's flat timing
#
#   make scan-sim | xstate | vt-mix [LEVEL=dfe_lane|dfe_top]
#   make flat-timing
#   make scan-sim-fails | xstate-fails | vt-mix-fails | checks-fails | flat-timing-fails
#
# A -fails target passes only when its check rejects the bad case in
# tests/cases for the expected reason. The simulator's command lines are in
# tools/checks_tools.mk.

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

include tools/checks_tools.mk

LEVEL ?= dfe_lane
FLOW_HOME ?= /opt/orfs/flow
CHECKS_OUT ?= build/scripts

# Inputs by level
# The placed views for now; the routed ones replace them on the command
# line, such as CHECK_NETLIST=build/flow/dfe_lane/final.v.
CHECK_NETLIST_dfe_lane ?= build/flow/dfe_lane/placed.v
CHECK_CHAINS_dfe_lane ?= build/flow/dfe_lane/scan_chains.txt
CHECK_DEF_dfe_lane ?= build/flow/dfe_lane/placed.def
CHECK_NETLIST_dfe_top ?= build/flow_top/dfe_top/placed.v
CHECK_CHAINS_dfe_top ?= build/flow_top/dfe_top/scan_chains.txt
CHECK_DEF_dfe_top ?= build/flow_top/dfe_top/placed.def

CHECK_NETLIST ?= $(CHECK_NETLIST_$(LEVEL))
CHECK_CHAINS ?= $(CHECK_CHAINS_$(LEVEL))
CHECK_DEF ?= $(CHECK_DEF_$(LEVEL))

# The top's netlist and DEF hold the tile as a black box
CHECK_TILE_NETLIST ?= $(CHECK_NETLIST_dfe_lane)
CHECK_TILE_CHAINS ?= $(CHECK_CHAINS_dfe_lane)
CHECK_TILE_DEF ?= $(CHECK_DEF_dfe_lane)

CHECK_RTL ?= rtl/dfe_pkg.sv $(filter-out rtl/dfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_RTL_MODELS ?= $(sort $(wildcard tb/models/*.v))
CHECK_MACRO_MODELS ?= tb/models/fakeram_256x128.v

CHECKS_CELL_DIR := $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_MODELS := $(addprefix $(CHECKS_CELL_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECKS_CELL_LEFS := $(foreach vt,R L SL,$(CHECKS_CELL_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Helpers
# $(call checks_require,CHECK NAME,FILES)
define checks_require
@case "$(LEVEL)" in dfe_lane|dfe_top) ;; *) echo "$(1): LEVEL must be dfe_lane or dfe_top"; echo "$(1) FAIL"; exit 1;; esac
@for file in $(2); do test -f $$file || { echo "$(1): missing $$file"; echo "$(1) FAIL"; exit 1; }; done
endef

# The kit's cell models are RVT only. The three flavours of a cell share its
# function, so the simulated copy of a netlist takes the RVT twin of each.
# $(call checks_fold,NETLIST,COPY)
define checks_fold
sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)
endef

# $(call checks_start,WORK DIR) and $(call checks_time,WORK DIR,CHECK NAME)
checks_start = rm -rf $(1) && mkdir -p $(1) && date +%s%N > $(1)/started
checks_time = echo "$(2) run time $$(( ($$(date +%s%N) - $$(cat $(1)/started)) / 1000000 )) ms"

# Scan shift and capture
# At the top, the tile's netlist stands under every u_laneN.
SCAN_WORK = $(CHECKS_OUT)/scan_sim/$(LEVEL)
SCAN_INPUTS_dfe_lane = $(CHECK_NETLIST) $(CHECK_CHAINS)
SCAN_INPUTS_dfe_top = $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS) $(CHECK_MACRO_MODELS)
SCAN_FILES_dfe_lane = $(SCAN_WORK)/netlist.v
SCAN_FILES_dfe_top = $(SCAN_WORK)/netlist.v $(SCAN_WORK)/tile.v $(CHECK_MACRO_MODELS)
SCAN_JUDGE_dfe_top = --tile-chains $(CHECK_TILE_CHAINS)

.PHONY: scan-sim scan-sim-fails
scan-sim:
	$(call checks_require,scan-sim $(LEVEL),$(SCAN_INPUTS_$(LEVEL)) $(CHECKS_CELL_MODELS))
	@$(call checks_start,$(SCAN_WORK))
	python3 scripts/scan_sim/scan_sim.py bench --level $(LEVEL) --chains $(CHECK_CHAINS) --out $(SCAN_WORK)/scan_tb.sv
	$(call checks_fold,$(CHECK_NETLIST),$(SCAN_WORK)/netlist.v)
	$(if $(filter dfe_top,$(LEVEL)),$(call checks_fold,$(CHECK_TILE_NETLIST),$(SCAN_WORK)/tile.v))
	@printf '%s\n' $(SCAN_FILES_$(LEVEL)) $(CHECKS_CELL_MODELS) $(SCAN_WORK)/scan_tb.sv > $(SCAN_WORK)/files.f
	$(call check_simulate,$(SCAN_WORK)/files.f,scan_tb,$(SCAN_WORK)/sim.log,,$(CHECK_SIM_NETLIST_OPTIONS)) \
	  || { $(call checks_time,$(SCAN_WORK),scan-sim $(LEVEL)); echo "scan-sim $(LEVEL) FAIL"; exit 1; }
	@python3 scripts/scan_sim/scan_sim.py judge --level $(LEVEL) --chains $(CHECK_CHAINS) $(SCAN_JUDGE_$(LEVEL)) \
	  --log $(SCAN_WORK)/sim.log > $(SCAN_WORK)/report.txt; status=$$?; cat $(SCAN_WORK)/report.txt; \
	  $(call checks_time,$(SCAN_WORK),scan-sim $(LEVEL)); exit $$status

# A lane netlist of 12 short chains: one cut, one capturing an unmasked
# input, one too long
scan-sim-fails:
	@mkdir -p $(CHECKS_OUT)/cases
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) scan-sim LEVEL=dfe_lane CHECKS_OUT=$(CHECKS_OUT)/cases \
	  CHECK_NETLIST=tests/cases/scan_cut_lane.v CHECK_CHAINS=tests/cases/scan_cut_lane_chains.txt \
	  > $(CHECKS_OUT)/cases/scan_sim.txt 2>&1; then \
	  cat $(CHECKS_OUT)/cases/scan_sim.txt; echo "scan-sim passed a netlist with a cut chain"; exit 1; fi
	@grep -E '^(chain [0-9]+ (broken|unloads)|failed|scan-sim dfe_lane (PASS|FAIL))' $(CHECKS_OUT)/cases/scan_sim.txt
	@for reason in 'chain 4 is broken' 'chain 7 captured' 'chain lengths differ by 3'; do \
	  grep -q "failed: $$reason" $(CHECKS_OUT)/cases/scan_sim.txt \
	    || { echo "scan-sim failed, but not on: $$reason"; exit 1; }; done
	@echo "scan-sim rejects the bad case, as it must"

# Four-state reset check, on the RTL and on the netlist
XSTATE_WORK = $(CHECKS_OUT)/xstate/$(LEVEL)
XSTATE_DEFINES_dfe_top = LEVEL_TOP
XSTATE_INPUTS_dfe_lane = $(CHECK_NETLIST)
XSTATE_INPUTS_dfe_top = $(CHECK_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_MACRO_MODELS)
XSTATE_FILES_dfe_lane = $(XSTATE_WORK)/netlist/netlist.v
XSTATE_FILES_dfe_top = $(XSTATE_WORK)/netlist/netlist.v $(XSTATE_WORK)/netlist/tile.v $(CHECK_MACRO_MODELS)

.PHONY: xstate xstate-rtl xstate-netlist xstate-fails
xstate:
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) xstate-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) xstate-netlist || status=1; \
	exit $$status

xstate-rtl:
	$(call checks_require,xstate $(LEVEL) rtl,$(CHECK_RTL) $(CHECK_RTL_MODELS))
	@$(call checks_start,$(XSTATE_WORK)/rtl)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_RTL_MODELS) scripts/xstate/xstate_tb.sv > $(XSTATE_WORK)/rtl/files.f
	$(call check_simulate,$(XSTATE_WORK)/rtl/files.f,xstate_tb,$(XSTATE_WORK)/rtl/sim.log,$(XSTATE_DEFINES_$(LEVEL)),) \
	  || { $(call checks_time,$(XSTATE_WORK)/rtl,xstate $(LEVEL) rtl); echo "xstate $(LEVEL) rtl FAIL"; exit 1; }
	@python3 scripts/xstate/judge.py --level $(LEVEL) --view rtl --log $(XSTATE_WORK)/rtl/sim.log; status=$$?; \
	  $(call checks_time,$(XSTATE_WORK)/rtl,xstate $(LEVEL) rtl); exit $$status

xstate-netlist:
	$(call checks_require,xstate $(LEVEL) netlist,$(XSTATE_INPUTS_$(LEVEL)) $(CHECKS_CELL_MODELS))
	@$(call checks_start,$(XSTATE_WORK)/netlist)
	$(call checks_fold,$(CHECK_NETLIST),$(XSTATE_WORK)/netlist/netlist.v)
	$(if $(filter dfe_top,$(LEVEL)),$(call checks_fold,$(CHECK_TILE_NETLIST),$(XSTATE_WORK)/netlist/tile.v))
	@printf '%s\n' $(XSTATE_FILES_$(LEVEL)) $(CHECKS_CELL_MODELS) scripts/xstate/xstate_tb.sv > $(XSTATE_WORK)/netlist/files.f
	$(call check_simulate,$(XSTATE_WORK)/netlist/files.f,xstate_tb,$(XSTATE_WORK)/netlist/sim.log,$(XSTATE_DEFINES_$(LEVEL)),$(CHECK_SIM_NETLIST_OPTIONS)) \
	  || { $(call checks_time,$(XSTATE_WORK)/netlist,xstate $(LEVEL) netlist); echo "xstate $(LEVEL) netlist FAIL"; exit 1; }
	@python3 scripts/xstate/judge.py --level $(LEVEL) --view netlist --log $(XSTATE_WORK)/netlist/sim.log; status=$$?; \
	  $(call checks_time,$(XSTATE_WORK)/netlist,xstate $(LEVEL) netlist); exit $$status

# A lane whose enable copy has no reset
xstate-fails:
	@mkdir -p $(CHECKS_OUT)/cases
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) xstate-rtl LEVEL=dfe_lane CHECKS_OUT=$(CHECKS_OUT)/cases \
	  CHECK_RTL=tests/cases/xstate_leak_lane.sv CHECK_RTL_MODELS= > $(CHECKS_OUT)/cases/xstate.txt 2>&1; then \
	  cat $(CHECKS_OUT)/cases/xstate.txt; echo "xstate passed a lane whose enable copy has no reset"; exit 1; fi
	@grep -E '^(failed|xstate dfe_lane rtl (PASS|FAIL))' $(CHECKS_OUT)/cases/xstate.txt
	@grep -q 'failed: dec_valid unknown after reset' $(CHECKS_OUT)/cases/xstate.txt \
	  || { echo "xstate failed, but not on the unknown dec_valid"; exit 1; }
	@echo "xstate rejects the bad case, as it must"

# Threshold mix, and the tile's utilization
# The RVT floor holds after the leakage recovery: judge it there with
# VT_JUDGE_RVT=yes.
VT_WORK = $(CHECKS_OUT)/vt_mix/$(LEVEL)
VT_JUDGE_RVT ?= no
VT_INPUTS_dfe_lane = $(CHECK_DEF)
VT_INPUTS_dfe_top = $(CHECK_DEF) $(CHECK_TILE_DEF)
VT_TILE_dfe_top = --tile-def $(CHECK_TILE_DEF)

.PHONY: vt-mix vt-mix-fails
vt-mix:
	$(call checks_require,vt-mix $(LEVEL),$(VT_INPUTS_$(LEVEL)) $(CHECKS_CELL_LEFS))
	@mkdir -p $(VT_WORK)
	@python3 scripts/vt_mix.py --level $(LEVEL) --def $(CHECK_DEF) $(VT_TILE_$(LEVEL)) --lef $(CHECKS_CELL_LEFS) \
	  $(if $(filter yes,$(VT_JUDGE_RVT)),--judge-rvt) > $(VT_WORK)/report.txt; status=$$?; \
	  cat $(VT_WORK)/report.txt; exit $$status

# A small tile with two thirds of its cells SLVT
vt-mix-fails:
	@mkdir -p $(CHECKS_OUT)/cases
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) vt-mix LEVEL=dfe_lane CHECKS_OUT=$(CHECKS_OUT)/cases \
	  CHECK_DEF=tests/cases/vt_mix_slvt.def > $(CHECKS_OUT)/cases/vt_mix.txt 2>&1; then \
	  cat $(CHECKS_OUT)/cases/vt_mix.txt; echo "vt-mix passed a tile with two thirds SLVT"; exit 1; fi
	@grep -E '^(failed|vt-mix dfe_lane (PASS|FAIL))' $(CHECKS_OUT)/cases/vt_mix.txt
	@grep -q 'failed: dfe_lane: SLVT is' $(CHECKS_OUT)/cases/vt_mix.txt \
	  || { echo "vt-mix failed, but not on the SLVT share"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) vt-mix LEVEL=dfe_lane CHECKS_OUT=$(CHECKS_OUT)/cases \
	  CHECK_DEF=tests/cases/vt_mix_slvt.def VT_JUDGE_RVT=yes > $(CHECKS_OUT)/cases/vt_mix_rvt.txt 2>&1; then \
	  cat $(CHECKS_OUT)/cases/vt_mix_rvt.txt; echo "vt-mix passed the RVT floor on a tile with two thirds SLVT"; exit 1; fi
	@grep -q 'failed: dfe_lane: RVT is' $(CHECKS_OUT)/cases/vt_mix_rvt.txt \
	  || { echo "vt-mix failed, but not on the RVT floor"; exit 1; }
	@echo "vt-mix rejects the bad case, as it must"

.PHONY: checks-fails
checks-fails: scan-sim-fails xstate-fails vt-mix-fails

# Flat timing across the hierarchy
# The top's netlist with the tile's netlist and SPEF under every u_laneN, in
# sta, one session a mode and corner, four side by side. The routed views
# are the inputs; FLAT_SKIP_TOP_SPEF=yes runs without the top's SPEF while
# the top is not routed, and then fails.
FLAT_WORK ?= $(CHECKS_OUT)/flat_timing/check
FLAT_STA ?= sta
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1
FLAT_SESSIONS_ALL := func_ss func_ff shift_ss shift_ff
FLAT_SESSIONS ?= $(FLAT_SESSIONS_ALL)
FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS ?= 100

FLAT_TILE_NETLIST ?= build/flow/dfe_lane/final.v
FLAT_TILE_SPEF ?= $(firstword $(wildcard build/flow/dfe_lane/final.spef) \
  build/flow/dfe_lane/layout/results/asap7/dfe_lane/base/6_final.spef)
FLAT_TOP_NETLIST ?= build/flow_top/dfe_top/final.v
FLAT_TOP_SPEF ?= build/flow_top/dfe_top/final.spef
FLAT_SKIP_TOP_SPEF ?= no
FLAT_TOP_SPEF_USED = $(if $(filter yes,$(FLAT_SKIP_TOP_SPEF)),,$(FLAT_TOP_SPEF))

FLAT_LIB_DIR := $(CHECKS_CELL_DIR)/lib/NLDM
FLAT_SRAM_LIB ?= $(FLAT_LIB_DIR)/fakeram_256x128.lib
# $(call flat_libs,SS|FF)
flat_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
FLAT_LIBS_ss = $(call flat_libs,SS)
FLAT_LIBS_ff = $(call flat_libs,FF)
FLAT_SDC_func ?= constraints/dfe_top_func.sdc
FLAT_SDC_shift ?= constraints/dfe_top_shift.sdc
FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_USED) $(FLAT_SRAM_LIB) \
  $(FLAT_LIBS_ss) $(FLAT_LIBS_ff) $(FLAT_SDC_func) $(FLAT_SDC_shift)

.PHONY: flat-timing flat-timing-fails
flat-timing:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat-timing: missing $$file"; echo "FLAT TIMING FAIL"; exit 1; }; done
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	@cp scripts/flat_timing.tcl $(FLAT_WORK)/flat_timing.tcl
	@echo "flat-timing: $(FLAT_TOP_NETLIST) $(or $(FLAT_TOP_SPEF_USED),without SPEF), tile $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)"
	@started=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -j $(FLAT_JOBS) \
	    $(foreach session,$(FLAT_SESSIONS),$(FLAT_WORK)/$(session).done); \
	  echo "flat-timing run time $$(( $$(date +%s) - started )) s"
	@: > $(FLAT_WORK)/reasons.txt; \
	  for session in $(FLAT_SESSIONS); do \
	    log=$(FLAT_WORK)/$$session.log; verdict="flat timing $${session%_*} $${session#*_}"; \
	    grep -E '^(FIGURE|failed:|dclk |earliest|latest)' $$log; \
	    read -r word status word seconds < $(FLAT_WORK)/$$session.done; \
	    echo "$$verdict run time $$seconds s, exit $$status"; \
	    grep '^failed: ' $$log | sed "s/^failed: /  $$session: /" >> $(FLAT_WORK)/reasons.txt; \
	    case "$$status $$(tail -1 $$log)" in \
	      "0 $$verdict PASS"|"1 $$verdict FAIL") ;; \
	      *) echo "  $$session: ended without a verdict (exit $$status), see $$log" >> $(FLAT_WORK)/reasons.txt;; \
	    esac; \
	  done; \
	  if [ "$(sort $(FLAT_SESSIONS))" != "$(sort $(FLAT_SESSIONS_ALL))" ]; then \
	    echo "  ran only $(FLAT_SESSIONS)" >> $(FLAT_WORK)/reasons.txt; fi; \
	  if [ -s $(FLAT_WORK)/reasons.txt ]; then echo "FLAT TIMING FAIL"; cat $(FLAT_WORK)/reasons.txt; exit 1; fi; \
	  echo "FLAT TIMING PASS"

# One session; its log and exit status are judged above. sta reads its
# script as it goes, so the session runs a copy that no edit can change.
$(FLAT_WORK)/%.done:
	@started=$$(date +%s); \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(FLAT_TOP_SPEF_USED)" \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) \
	  FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	  $(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_WORK)/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	  echo "status $$? seconds $$(( $$(date +%s) - started ))" > $@

# The top with u_lane3's dclk pin behind 12 buffers, made from the top's
# netlist and SPEF at hand, in the functional mode at SS
FLAT_CASE = $(CHECKS_OUT)/flat_timing/skew_case
FLAT_CASE_BUFFERS ?= 12

flat-timing-fails:
	@rm -rf $(FLAT_CASE) && mkdir -p $(FLAT_CASE)
	tclsh tests/cases/flat_skew_lane3.tcl $(FLAT_TOP_NETLIST) $(or $(FLAT_TOP_SPEF_USED),none) $(FLAT_CASE_BUFFERS) \
	  $(FLAT_CASE)/dfe_top.v $(FLAT_CASE)/dfe_top.spef
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) flat-timing FLAT_WORK=$(FLAT_CASE)/run FLAT_SESSIONS=func_ss \
	  FLAT_TOP_NETLIST=$(FLAT_CASE)/dfe_top.v FLAT_TOP_SPEF=$(FLAT_CASE)/dfe_top.spef FLAT_SKIP_TOP_SPEF=$(FLAT_SKIP_TOP_SPEF) \
	  > $(FLAT_CASE)/flat_timing.txt 2>&1; then \
	  cat $(FLAT_CASE)/flat_timing.txt; echo "flat-timing passed a top whose u_lane3 takes dclk late"; exit 1; fi
	@grep -E '^(FIGURE flat_dclk|dclk u_lane3|FLAT TIMING|  func_ss: )' $(FLAT_CASE)/flat_timing.txt
	@grep -q '^  func_ss: dclk skew .* to u_lane3/' $(FLAT_CASE)/flat_timing.txt \
	  || { echo "flat-timing failed, but not on the skew to u_lane3"; exit 1; }
	@echo "flat-timing rejects the bad case, as it must"
