# The tools behind the flow's steps: synthesis (gatesyn), layout (laypnr),
# simulation (poppy) and equivalence (eqcheck). tools/README.rst gives their
# versions. The project's Makefile uses only the variables and recipes here.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis
# ASAP7 at the slow corner (SS, 0.63 V, 100 C), every library of each Vt, RVT
# first. The first file gives the units (ps, fF).
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
SYNTH_LEAK_PRICE ?= 0.04

# $(call synthesize,TOP,RTL FILES,SDC,OUT DIR,NETLIST)
# Also writes OUT DIR/log.txt, results, cell usage, paths, the stages for the
# equivalence check, and counts.txt with cells by threshold.
define synthesize
	@mkdir -p $(4)
	DESIGN_TOP=$(1) RTL_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) \
	  SYNTH_DIR=$(abspath $(4)) SYNTH_NETLIST=$(abspath $(5)) NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTH_EXE) tools/synth.tcl > $(4)/log.txt 2>&1 || { tail -20 $(4)/log.txt; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(4)/log.txt || true
	@awk '$$3 ~ /_ASAP7_75t_/ { n[substr($$3, index($$3, "75t_") + 4)] += $$1; total += $$1; area += $$2 } \
	  END { printf "cells %d\narea_um2 %.1f\n", total, area; \
	        for (vt in n) printf "cells_%s %d %.1f%%\n", vt, n[vt], 100 * n[vt] / total }' \
	  $(4)/cells.txt | sort > $(4)/counts.txt
	@cat $(4)/counts.txt
endef

# Layout
# The stock flow runs its steps in laypnr, which takes OpenROAD's commands;
# its own settings are in tools/hooks (TOOL_HOOKS).
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) TOOL_HOOKS=$(abspath tools/hooks)

# Equivalence
# The reference is the RTL with its scan outputs taken off, since the RTL
# ties them to 0 and the layout stitches the chains to them; scan_en is held
# at 0. eqcheck refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs one folder below.
# $(call equivalence,TOP,RTL FILES,NETLIST,STAGES DIR,WORK DIR,CLOCKS)
define equivalence
	@rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail $(5)/ref.log; exit 1; }
	cp $(3) $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(foreach lib,$(SYNTH_LIBS),'$(lib)',) ]" | sed 's/, \]/]/'; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_CORES)"; \
	   echo "budget_wall_s: 1200"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV_EXE) --config job.yaml > run.txt 2>&1; \
	  status=$$?; tail -5 run.txt; exit $$status
endef
