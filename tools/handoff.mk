# The layout tool's command line for the hand-off views (scripts/handoff.mk):
# laypnr runs the OpenROAD scripts scripts/handoff_layout.tcl and
# scripts/handoff_views.tcl on a routed DEF, one session a view.

HANDOFF_PNR_EXE ?= $(or $(PNR_EXE),$(shell command -v laypnr))
HANDOFF_THREADS ?= 2
HANDOFF_PIN = taskset -c 0-$(shell expr $(HANDOFF_THREADS) - 1)

# $(call handoff_layout_tool,SCRIPT,LOG,ENVIRONMENT)
# Fails, and shows the log's tail, when the tool is missing, when the run
# fails or when its log holds an error.
define handoff_layout_tool
	@test -x "$(HANDOFF_PNR_EXE)" || { echo "handoff: the layout tool (laypnr) is not installed"; exit 1; }
	@mkdir -p $(dir $(2))
	env $(3) $(HANDOFF_PIN) $(HANDOFF_PNR_EXE) -no_init -no_splash -threads 1 -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); echo "handoff: laypnr failed, see $(2)"; exit 1; }
	@if grep -q '^\[ERROR' $(2); then grep '^\[ERROR' $(2) | head -5; echo "handoff: laypnr reported errors, see $(2)"; exit 1; fi
endef
