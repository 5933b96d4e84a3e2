# Each level's Liberty view against flat timing of the routed hierarchy
#
#   make -f scripts/view_checks.mk view-check | view-check-fails
#
# The tile's view is judged inside the top, which is timed once with the
# tiles as views (as sign-off times it) and once flat. The top's view is
# judged in a harness against the flat top, with port delays from the ideal
# clock edge. Each mode is judged with that mode's view. Each session is one
# level, mode, corner and style in sta.

VIEW_CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
VIEW_WORK ?= build/scripts/view_timing/check
VIEW_STA ?= sta
VIEW_JOBS ?= 3
VIEW_THREADS ?= 1
VIEW_OPTIMISM_PS ?= 6
VIEW_PESSIMISM_PS ?= 20

VIEW_CHECK_LEVELS ?= dfe_lane dfe_top
VIEW_CHECK_MODES ?= func shift
VIEW_CHECK_CORNERS ?= ss ff
VIEW_SESSIONS ?= $(foreach level,$(VIEW_CHECK_LEVELS),$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(level)_$(mode)_$(corner))))
VIEW_SESSIONS_REQUIRED := $(foreach level,dfe_lane dfe_top,$(foreach mode,func shift,$(foreach corner,ss ff,$(level)_$(mode)_$(corner))))

# The top's sign-off has no Liberty key for a mode, so it times the tiles
# through their functional view in shift mode too. Each tile shift session
# is also run that way (style funcview) and reported, but not judged.
VIEW_REPORTED = $(filter dfe_lane_shift_%,$(VIEW_SESSIONS))
VIEW_RUNS = $(foreach session,$(VIEW_SESSIONS),$(session)_view $(session)_flat) $(addsuffix _funcview,$(VIEW_REPORTED))

# Inputs
# The routed levels in the build; a copy elsewhere replaces them on the
# command line, such as VIEW_TILE_BUILD=/path/flow/dfe_lane.
VIEW_TILE_BUILD ?= build/flow/dfe_lane
VIEW_TOP_BUILD ?= build/flow_top/dfe_top
VIEW_TILE_NETLIST ?= $(VIEW_TILE_BUILD)/final.v
VIEW_TILE_SPEF ?= $(VIEW_TILE_BUILD)/final.spef
VIEW_TOP_NETLIST ?= $(VIEW_TOP_BUILD)/final.v
VIEW_TOP_SPEF ?= $(VIEW_TOP_BUILD)/final.spef
VIEW_TILE_LIB_ss ?= $(VIEW_TILE_BUILD)/views/dfe_lane_SS.lib
VIEW_TILE_LIB_tt ?= $(VIEW_TILE_BUILD)/views/dfe_lane_TT.lib
VIEW_TILE_LIB_ff ?= $(VIEW_TILE_BUILD)/views/dfe_lane_FF.lib
VIEW_TILE_SHIFT_LIB_ss ?= $(VIEW_TILE_BUILD)/views/dfe_lane_shift_SS.lib
VIEW_TILE_SHIFT_LIB_tt ?= $(VIEW_TILE_BUILD)/views/dfe_lane_shift_TT.lib
VIEW_TILE_SHIFT_LIB_ff ?= $(VIEW_TILE_BUILD)/views/dfe_lane_shift_FF.lib
VIEW_TOP_LIB_ss ?= $(VIEW_TOP_BUILD)/views/dfe_top_SS.lib
VIEW_TOP_LIB_tt ?= $(VIEW_TOP_BUILD)/views/dfe_top_TT.lib
VIEW_TOP_LIB_ff ?= $(VIEW_TOP_BUILD)/views/dfe_top_FF.lib
VIEW_TOP_SHIFT_LIB_ss ?= $(VIEW_TOP_BUILD)/views/dfe_top_shift_SS.lib
VIEW_TOP_SHIFT_LIB_tt ?= $(VIEW_TOP_BUILD)/views/dfe_top_shift_TT.lib
VIEW_TOP_SHIFT_LIB_ff ?= $(VIEW_TOP_BUILD)/views/dfe_top_shift_FF.lib
VIEW_SDC_func ?= constraints/dfe_top_func.sdc
VIEW_SDC_shift ?= constraints/dfe_top_shift.sdc

VIEW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_SRAM_LIB ?= $(VIEW_LIB_DIR)/fakeram_256x128.lib
# $(call view_libs,SS|TT|FF)
view_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEW_LIB_DIR)/asap7sc7p5t_,SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
VIEW_LIBS_ss = $(call view_libs,SS)
VIEW_LIBS_tt = $(call view_libs,TT)
VIEW_LIBS_ff = $(call view_libs,FF)

VIEW_INPUTS = $(VIEW_TILE_NETLIST) $(VIEW_TILE_SPEF) $(VIEW_TOP_NETLIST) $(VIEW_TOP_SPEF) $(VIEW_SRAM_LIB) \
  $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_LIBS_$(corner)) $(VIEW_TILE_LIB_$(corner)) \
    $(if $(filter func,$(VIEW_CHECK_MODES)),$(VIEW_TOP_LIB_$(corner))) \
    $(if $(filter shift,$(VIEW_CHECK_MODES)),$(VIEW_TILE_SHIFT_LIB_$(corner)) $(VIEW_TOP_SHIFT_LIB_$(corner)))) \
  $(foreach mode,$(VIEW_CHECK_MODES),$(VIEW_SDC_$(mode)))

# $(call view_word,N,SESSION_STYLE): dfe, lane or top, mode, corner, style
view_word = $(word $(1),$(subst _, ,$(2)))
# $(call view_tile_lib,MODE,CORNER,STYLE), $(call view_top_lib,MODE,CORNER)
view_tile_lib = $(if $(filter shift,$(1)),$(if $(filter funcview,$(3)),$(VIEW_TILE_LIB_$(2)),$(VIEW_TILE_SHIFT_LIB_$(2))),$(VIEW_TILE_LIB_$(2)))
view_top_lib = $(if $(filter shift,$(1)),$(VIEW_TOP_SHIFT_LIB_$(2)),$(VIEW_TOP_LIB_$(2)))

.PHONY: view-check view-check-fails
view-check:
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "view-check: missing $$file"; echo "VIEW CHECK FAIL"; exit 1; }; done
	@rm -rf $(VIEW_WORK) && mkdir -p $(VIEW_WORK)
	@cp scripts/view_timing.tcl $(VIEW_WORK)/view_timing.tcl
	@echo "view-check: top $(VIEW_TOP_NETLIST) $(VIEW_TOP_SPEF), tile $(VIEW_TILE_NETLIST) $(VIEW_TILE_SPEF), bounds +$(VIEW_OPTIMISM_PS) ps optimistic, -$(VIEW_PESSIMISM_PS) ps pessimistic"
	@started=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(VIEW_CHECKS_MAKEFILE) -j $(VIEW_JOBS) \
	    $(foreach run,$(VIEW_RUNS),$(VIEW_WORK)/$(run).done); \
	  echo "view-check run time $$(( $$(date +%s) - started )) s"
	@status=0; \
	  for run in $(VIEW_RUNS); do \
	    read -r word code word seconds < $(VIEW_WORK)/$$run.done; \
	    echo "$$run: run time $$seconds s, exit $$code"; \
	    case "$$code $$(tail -1 $(VIEW_WORK)/$$run.log)" in \
	      "0 view timing "*" PASS") ;; \
	      *) status=1; grep '^failed: ' $(VIEW_WORK)/$$run.log || echo "$$run ended without a verdict, see $(VIEW_WORK)/$$run.log";; \
	    esac; \
	  done; \
	  tclsh scripts/view_compare.tcl $(VIEW_OPTIMISM_PS) $(VIEW_PESSIMISM_PS) $(VIEW_WORK) $(VIEW_SESSIONS) \
	    $(addsuffix :funcview,$(VIEW_REPORTED)) > $(VIEW_WORK)/compare.txt; \
	  compared=$$?; cat $(VIEW_WORK)/compare.txt; \
	  $(if $(filter-out $(VIEW_SESSIONS),$(VIEW_SESSIONS_REQUIRED)),echo "view-check left out $(filter-out $(VIEW_SESSIONS),$(VIEW_SESSIONS_REQUIRED))"; status=1;) \
	  if [ $$status -ne 0 ] || [ $$compared -ne 0 ]; then echo "VIEW CHECK FAIL"; exit 1; fi

# One session; its log and exit status are judged above. sta reads its
# script as it goes, so the session runs a copy that no edit can change.
$(VIEW_WORK)/%.done:
	@started=$$(date +%s); \
	  level=$(call view_word,1,$*)_$(call view_word,2,$*); mode=$(call view_word,3,$*); corner=$(call view_word,4,$*); \
	  VIEW_LEVEL=$$level VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STYLE=$(call view_word,5,$*) \
	  VIEW_LIBS="$(VIEW_LIBS_$(call view_word,4,$*))" VIEW_SRAM_LIB=$(VIEW_SRAM_LIB) \
	  VIEW_TILE_NETLIST=$(VIEW_TILE_NETLIST) VIEW_TILE_SPEF=$(VIEW_TILE_SPEF) \
	  VIEW_TOP_NETLIST=$(VIEW_TOP_NETLIST) VIEW_TOP_SPEF=$(VIEW_TOP_SPEF) \
	  VIEW_TILE_LIB=$(call view_tile_lib,$(call view_word,3,$*),$(call view_word,4,$*),$(call view_word,5,$*)) \
	  VIEW_TOP_LIB=$(call view_top_lib,$(call view_word,3,$*),$(call view_word,4,$*)) \
	  VIEW_SDC=$(VIEW_SDC_$(call view_word,3,$*)) VIEW_WORK=$(abspath $(VIEW_WORK)) VIEW_OUT=$(abspath $(VIEW_WORK))/$*.tsv \
	  $(VIEW_STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit $(VIEW_WORK)/view_timing.tcl > $(VIEW_WORK)/$*.log 2>&1; \
	  echo "status $$? seconds $$(( $$(date +%s) - started ))" > $@

# The top's view with the setup time of fe_valid[0] cut by 30 ps, in the
# functional mode at SS
VIEW_CASE ?= build/scripts/view_timing/arc_case
VIEW_CASE_SHIFT_PS ?= 30

view-check-fails:
	@rm -rf $(VIEW_CASE) && mkdir -p $(VIEW_CASE)
	tclsh tests/cases/view_shift_arc.tcl $(VIEW_TOP_LIB_ss) 'fe_valid[0]' dclk setup_rising -$(VIEW_CASE_SHIFT_PS) $(VIEW_CASE)/dfe_top_SS.lib
	@if $(MAKE) --no-print-directory -f $(VIEW_CHECKS_MAKEFILE) view-check VIEW_WORK=$(VIEW_CASE)/run VIEW_SESSIONS=dfe_top_func_ss \
	  VIEW_CHECK_CORNERS=ss VIEW_CHECK_MODES=func VIEW_TOP_LIB_ss=$(VIEW_CASE)/dfe_top_SS.lib > $(VIEW_CASE)/view_check.txt 2>&1; then \
	  cat $(VIEW_CASE)/view_check.txt; echo "view-check passed a top view whose fe_valid[0] asks 30 ps less setup"; exit 1; fi
	@grep -E '^(dfe_top_func_ss:|  setup_slack|VIEW CHECK)' $(VIEW_CASE)/view_check.txt
	@awk -F'\t' -v shift=$(VIEW_CASE_SHIFT_PS) '$$1 == "dfe_top_func_ss" && $$2 == "setup_slack" && $$3 == "fe_valid[0]" \
	  { found = 1; print "beyond the bounds: " $$0; if ($$4 < shift - 5 || $$4 > shift + 5) wrong = 1 } \
	  END { exit !(found && !wrong) }' $(VIEW_CASE)/run/beyond.tsv \
	  || { echo "view-check failed, but not on fe_valid[0] by about $(VIEW_CASE_SHIFT_PS) ps"; exit 1; }
	@echo "view-check rejects the bad case, as it must"

# Missing parts: a view that is not there, a table without the raw reset
# rows, and a reported comparison without its table
	@if $(MAKE) --no-print-directory -f $(VIEW_CHECKS_MAKEFILE) view-check VIEW_WORK=$(VIEW_CASE)/no_view \
	  VIEW_TILE_SHIFT_LIB_ss=$(VIEW_CASE)/dfe_lane_shift_SS.lib > $(VIEW_CASE)/no_view.txt 2>&1; then \
	  cat $(VIEW_CASE)/no_view.txt; echo "view-check passed without the tile's shift view"; exit 1; fi
	@grep -F 'view-check: missing $(VIEW_CASE)/dfe_lane_shift_SS.lib' $(VIEW_CASE)/no_view.txt
	@mkdir -p $(VIEW_CASE)/no_reset
	@for style in view flat; do awk -F'\t' '$$1 != "drst_n"' $(VIEW_CASE)/run/dfe_top_func_ss_$$style.tsv \
	  > $(VIEW_CASE)/no_reset/dfe_top_func_ss_$$style.tsv; done
	@if tclsh scripts/view_compare.tcl $(VIEW_OPTIMISM_PS) $(VIEW_PESSIMISM_PS) $(VIEW_CASE)/no_reset dfe_top_func_ss \
	  > $(VIEW_CASE)/no_reset.txt 2>&1; then cat $(VIEW_CASE)/no_reset.txt; echo "view-check passed tables without drst_n"; exit 1; fi
	@grep -F 'no row for the raw reset drst_n' $(VIEW_CASE)/no_reset.txt
	@if tclsh scripts/view_compare.tcl $(VIEW_OPTIMISM_PS) $(VIEW_PESSIMISM_PS) $(VIEW_CASE)/no_reset dfe_top_func_ss:funcview \
	  > $(VIEW_CASE)/no_table.txt 2>&1; then cat $(VIEW_CASE)/no_table.txt; echo "view-check passed a reported comparison without its table"; exit 1; fi
	@grep -F 'missing $(VIEW_CASE)/no_reset/dfe_top_func_ss_funcview.tsv' $(VIEW_CASE)/no_table.txt
	@echo "view-check rejects missing views, rows and tables, as it must"
