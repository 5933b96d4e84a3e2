# STEP reset value ECO: source
#
#   make step-source | step-source-fails              the patched copy in build/step/src
#   make step-bench [STEP_BENCH_LEVELS=lane|top]      every bench run of the copy, in the simulator
#   make step-bench-fails                             the new runs on two bad inputs, which must fail
#   make step-settle-default | step-settle-default-fails
#   make step-function                                sign-off's function checks on the copy
#
# Release 1.1 changes the reset value of STEP on the frozen layouts. The
# frozen RTL, models, benches and tests stay as release 1.0 has them; the copy
# takes rtl/, model/, tb/ and tests/ and applies the patches of eco/step in
# the order below, each with patch -p1. Every eco/step/*.patch must be in that
# order, every hunk must apply exactly, and every patch must change the copy.

ifndef check_simulate
include tools/checks_tools.mk
endif

STEP_ROOT ?= build/step
STEP_SRC ?= $(STEP_ROOT)/src
STEP_SOURCE_TREES := rtl model tb tests
STEP_PATCH_ORDER := rtl model tb
STEP_PATCHES := $(strip $(foreach name,$(STEP_PATCH_ORDER),$(wildcard eco/step/$(name).patch)))
STEP_PATCHES_FOUND := $(sort $(wildcard eco/step/*.patch))
STEP_SOURCE_INPUTS = $(sort $(shell find $(STEP_SOURCE_TREES) -type f)) $(STEP_PATCHES_FOUND) eco/step/source.mk
STEP_SOURCE_DONE := $(STEP_SRC)/applied.txt

.PHONY: step-source
step-source: $(STEP_SOURCE_DONE)

# The stamp holds the content of every input, so the copy is made again only
# when a file of the trees, a patch or this file changes. The copy is made in
# a folder of its own and then takes the place of the old one tree by tree.
$(STEP_SRC)/source.stamp: FORCE
	$(call update_stamp,$(STEP_SOURCE_INPUTS),$(STEP_PATCH_ORDER))

# $(call step_tree_sum,DIR): one checksum over the names and content of the
# copied trees
step_tree_sum = (cd $(1) && find $(STEP_SOURCE_TREES) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum)

# $(call step_copy_patch,DIR,PATCHES): one shell command that copies the trees
# to DIR and applies PATCHES there in their order. It fails, and leaves no
# trees, when a hunk does not apply exactly or a patch changes nothing.
step_copy_patch = status=0; \
  rm -rf $(addprefix $(1)/,$(STEP_SOURCE_TREES)) && mkdir -p $(1) && cp -a $(STEP_SOURCE_TREES) $(1)/ || status=1; \
  for patch in $(2); do \
    [ $$status -eq 0 ] || break; \
    before=$$( $(call step_tree_sum,$(1))); \
    echo "patch -p1 < $$patch"; \
    if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d $(1) -i "$$PWD/$$patch"; then \
      echo "step-source: $$patch does not apply"; status=1; break; fi; \
    after=$$( $(call step_tree_sum,$(1))); \
    if [ "$$before" = "$$after" ]; then echo "step-source: $$patch changes nothing"; status=1; break; fi; \
  done; \
  if [ $$status -eq 0 ] && find $(1) -name '*.orig' -o -name '*.rej' | grep -q .; then \
    echo "step-source: patch left .orig or .rej files"; status=1; fi; \
  if [ $$status -ne 0 ]; then rm -rf $(addprefix $(1)/,$(STEP_SOURCE_TREES)); fi; \
  [ $$status -eq 0 ]

$(STEP_SOURCE_DONE): $(STEP_SRC)/source.stamp
	@test "$(STEP_PATCHES)" = "$(STEP_PATCHES_FOUND)" || { \
	  echo "step-source: eco/step holds $(STEP_PATCHES_FOUND), the order names $(STEP_PATCHES)"; exit 1; }
	@test -n "$(STEP_PATCHES)" || { echo "step-source: no patch in eco/step"; exit 1; }
	rm -f $@
	@$(call step_copy_patch,$(STEP_SRC)/.work,$(STEP_PATCHES))
	@for tree in $(STEP_SOURCE_TREES); do \
	  rm -rf $(STEP_SRC)/$$tree && mv $(STEP_SRC)/.work/$$tree $(STEP_SRC)/$$tree || exit 1; done; rmdir $(STEP_SRC)/.work
	@{ for patch in $(STEP_PATCHES); do sha256sum $$patch; done; \
	  $(call step_tree_sum,$(STEP_SRC)); } > $@.new
	mv $@.new $@
	@diff -r rtl $(STEP_SRC)/rtl | grep '^[<>]' || true

# The copy must fail on a patch with a hunk that does not apply and on one
# that changes nothing. Both are made from the first patch, and each is
# applied alone to a copy in a folder of its own.
STEP_SOURCE_FAILS := build/spec_step/source_fails
STEP_FIRST_PATCH := $(firstword $(STEP_PATCHES))

.PHONY: step-source-fails
step-source-fails:
	@rm -rf $(STEP_SOURCE_FAILS) && mkdir -p $(STEP_SOURCE_FAILS)
	@test -n "$(STEP_FIRST_PATCH)" || { echo "step-source-fails: no patch to start from"; exit 1; }
	sed '/^-[^-]/s/$$/ \/\/ not in the file/' $(STEP_FIRST_PATCH) > $(STEP_SOURCE_FAILS)/stale.patch
	awk '/^-[^-]/ { removed = substr($$0, 2) } /^\+[^+]/ { $$0 = "+" removed } { print }' \
	  $(STEP_FIRST_PATCH) > $(STEP_SOURCE_FAILS)/no_change.patch
	@! cmp -s $(STEP_FIRST_PATCH) $(STEP_SOURCE_FAILS)/stale.patch \
	  && ! cmp -s $(STEP_FIRST_PATCH) $(STEP_SOURCE_FAILS)/no_change.patch \
	  || { echo "step-source-fails: the bad patches were not made"; exit 1; }
	@status=0; \
	for case in stale:'does not apply' no_change:'changes nothing'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if ( $(call step_copy_patch,$(STEP_SOURCE_FAILS)/$$name,$(STEP_SOURCE_FAILS)/$$name.patch) ) \
	    > $(STEP_SOURCE_FAILS)/$$name.txt 2>&1; then \
	    echo "step-source took the $$name patch"; status=1; \
	  elif grep "$$name.patch $$message" $(STEP_SOURCE_FAILS)/$$name.txt \
	    && ! test -e $(STEP_SOURCE_FAILS)/$$name/rtl; then :; \
	  else cat $(STEP_SOURCE_FAILS)/$$name.txt; echo "step-source failed on the $$name patch, but not as it must"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "step-source rejects both bad patches, as it must"; fi; exit $$status

# Bench runs of the copy in the simulator, one run a test, as sign-off's bench
# check names them in designs/dfe_LEVEL_step.json. STEP_TESTS_lane and
# STEP_TESTS_top choose the runs; a run passes when its last line is
# BENCH PASS.
STEP_BENCH_OUT := build/spec_step/bench
STEP_BENCH_LEVELS ?= lane top
STEP_TESTS_lane ?= workload resets reload gaps delay_range fraction negative_tap saturate ring disable force \
  default_step
STEP_TESTS_top ?= workload capture resets ring gaps disable default_step default_step_noise \
  default_step_reflection step_resets
STEP_BENCH_THREADS ?= 2
STEP_CELLS := $(addprefix $(STEP_SRC)/tb/models/,AO22x1_ASAP7_75t_R.v ICGx1_ASAP7_75t_R.v INVx1_ASAP7_75t_R.v)
STEP_BENCH_PKG ?= $(STEP_SRC)/rtl/dfe_pkg.sv
STEP_BENCH_NODE ?= $(STEP_SRC)/rtl/lane_node.sv
STEP_RTL_top := $(STEP_BENCH_PKG) $(patsubst $(STEP_SRC)/rtl/lane_node.sv,$(STEP_BENCH_NODE),\
  $(filter-out $(STEP_SRC)/rtl/dfe_pkg.sv,$(addprefix $(STEP_SRC)/,$(RING_RTL))))
STEP_RTL_lane := $(filter-out $(addprefix $(STEP_SRC)/,$(RING_TOP_ONLY)),$(STEP_RTL_top))
STEP_BENCH_lane := $(STEP_CELLS) $(STEP_RTL_lane) $(STEP_SRC)/model/dfe_lane_model.sv $(STEP_SRC)/tb/dfe_lane_tb.sv
STEP_BENCH_top := $(STEP_CELLS) $(STEP_SRC)/tb/models/fakeram_256x128.v $(STEP_RTL_top) \
  $(addprefix $(STEP_SRC)/model/,dfe_lane_model.sv top_root_model.sv dfe_top_model.sv) \
  $(STEP_SRC)/tb/top_channel.sv $(STEP_SRC)/tb/dfe_top_tb.sv

.PHONY: step-bench step-bench-lane step-bench-top
step-bench: $(addprefix step-bench-,$(STEP_BENCH_LEVELS))

step-bench-lane step-bench-top: CHECK_SIM_THREADS = $(STEP_BENCH_THREADS)
step-bench-lane step-bench-top: step-bench-%: $(STEP_SOURCE_DONE)
	@mkdir -p $(STEP_BENCH_OUT)/$*
	@printf '%s\n' $(abspath $(STEP_BENCH_$*)) > $(STEP_BENCH_OUT)/$*/files.f
	@status=0; \
	for test in $(STEP_TESTS_$*); do \
	  log=$(STEP_BENCH_OUT)/$*/$$test.log; \
	  if $(call check_simulate,$(STEP_BENCH_OUT)/$*/files.f,dfe_$*_tb,$$log,,+test=$$test +period_ns=0.941) \
	    && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "step-bench $* $$test PASS"; \
	  else tail -3 $$log; echo "step-bench $* $$test FAIL"; status=1; fi; \
	done; exit $$status

# The new runs must fail on two bad inputs. On the release's package, whose
# STEP (0xA888) lets no tap settle, each level's default_step run must end in
# BENCH FAIL with a tap that has not settled. On a copy of the tiles' ring
# node whose STEP register resets to another value than the package's (bit 8
# inverted, 0x9476), the tile's default_step run and the top's step_resets
# run must fail where that value shows at a port.
STEP_BENCH_FAILS := build/spec_step/bench_fails
STEP_BAD_NODE := $(STEP_BENCH_FAILS)/lane_node.sv

.PHONY: step-bench-fails
step-bench-fails: $(STEP_SOURCE_DONE)
	@rm -rf $(STEP_BENCH_FAILS) && mkdir -p $(STEP_BENCH_FAILS)
	sed 's/\.RESET  (STEP_DEFAULT)/.RESET  (STEP_DEFAULT ^ 16'"'"'h0100)/' $(STEP_SRC)/rtl/lane_node.sv > $(STEP_BAD_NODE)
	@! cmp -s $(STEP_SRC)/rtl/lane_node.sv $(STEP_BAD_NODE) || { echo "step-bench-fails: the node was not changed"; exit 1; }
	@status=0; \
	for case in release:default_step:default_step:not_settled node:default_step:step_resets:9476; do \
	  name=$${case%%:*}; rest=$${case#*:}; lane_test=$${rest%%:*}; rest=$${rest#*:}; \
	  top_test=$${rest%%:*}; message=$${rest#*:}; \
	  if [ $$name = release ]; then vars="STEP_BENCH_PKG=rtl/dfe_pkg.sv"; else vars="STEP_BENCH_NODE=$(STEP_BAD_NODE)"; fi; \
	  if $(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) step-bench $$vars \
	    STEP_BENCH_OUT=$(STEP_BENCH_FAILS)/$$name STEP_TESTS_lane=$$lane_test STEP_TESTS_top=$$top_test \
	    > $(STEP_BENCH_FAILS)/$$name.txt 2>&1; then \
	    cat $(STEP_BENCH_FAILS)/$$name.txt; echo "$$name: the runs passed on the bad input"; status=1; continue; fi; \
	  for level in lane top; do \
	    if [ $$level = lane ]; then test=$$lane_test; else test=$$top_test; fi; \
	    log=$(STEP_BENCH_FAILS)/$$name/$$level/$$test.log; \
	    if grep -qx 'BENCH FAIL' $$log && grep -q "$$message" $$log; then \
	      echo "$$name, $$level $$test: $$(grep -m1 "$$message" $$log)"; \
	    else tail -3 $$log; echo "$$name: the $$level run did not fail on '$$message'"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "the runs reject both bad inputs, as they must"; fi; exit $$status

# Amplitude step sweep on the copy
# The sweep of scripts/spec_checks.mk, from the copy's package, bench and
# judge. The judge takes the reset value of STEP from the copy's package and
# must find that it settles on every seed of every line; on the release's
# package the same judge must refuse the release's value.
STEP_SPEC_OUT := build/spec_step
STEP_SETTLE_COPY := $(addprefix $(STEP_SRC)/,$(STEP_SETTLE_FILES))
STEP_SETTLE_JUDGE := $(STEP_SRC)/tests/step_settle.py
STEP_SETTLE_COPY_LOGS := $(foreach line,$(STEP_SETTLE_LINES),$(STEP_SPEC_OUT)/step_settle/$(line).log)

# $(call step_default_of,PACKAGE): a shell command that prints the package's
# STEP_DEFAULT in four lower-case hex digits, and fails unless it finds one
step_default_of = { value=$$(sed -n "s/^ *parameter logic \[15:0\] STEP_DEFAULT = 16'h\([0-9A-Fa-f]\{4\}\);.*/\1/p" $(1) \
  | tr 'A-F' 'a-f'); if [ "$$(printf '%s\n' $$value | grep -c .)" != 1 ]; then \
  echo "no single STEP_DEFAULT in $(1)" >&2; false; else echo $$value; fi; }

.PHONY: step-settle-default step-settle-default-fails
step-settle-default: $(STEP_SETTLE_COPY_LOGS)
	@step=$$($(call step_default_of,$(STEP_SRC)/rtl/dfe_pkg.sv)) || exit 1; \
	echo "STEP_DEFAULT of the patched package: $$step"; \
	python3 $(STEP_SETTLE_JUDGE) --settles $$step $^ > $(STEP_SPEC_OUT)/step_settle/table.txt; \
	  status=$$?; cat $(STEP_SPEC_OUT)/step_settle/table.txt; exit $$status

$(STEP_SPEC_OUT)/step_settle/%.log: CHECK_SIM_THREADS = $(SPEC_THREADS)
$(STEP_SPEC_OUT)/step_settle/%.log: $(STEP_SOURCE_DONE)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(STEP_SETTLE_COPY)) > $(@D)/files.f
	$(call check_simulate,$(@D)/files.f,step_settle_tb,$@.tmp,,$(STEP_SETTLE_ARGS_$*))
	mv $@.tmp $@

# The same judge on the same logs must refuse the release package's value
step-settle-default-fails: $(STEP_SETTLE_COPY_LOGS)
	@step=$$($(call step_default_of,rtl/dfe_pkg.sv)) || exit 1; \
	echo "STEP_DEFAULT of the release package: $$step"; \
	if python3 $(STEP_SETTLE_JUDGE) --settles $$step $^ > $(STEP_SPEC_OUT)/step_settle/fails.txt 2>&1; then \
	  cat $(STEP_SPEC_OUT)/step_settle/fails.txt; echo "step-settle-default accepted the release's STEP $$step"; exit 1; fi; \
	grep "STEP $$step does not settle" $(STEP_SPEC_OUT)/step_settle/fails.txt \
	  || { cat $(STEP_SPEC_OUT)/step_settle/fails.txt; echo "the judge failed, but not on STEP $$step"; exit 1; }
	@echo "step-settle-default rejects the release's STEP, as it must"

# Sign-off's function checks on the copy, each level in its own folder
STEP_FUNCTION_CORES ?= 6

.PHONY: step-function
step-function: $(STEP_SOURCE_DONE)
	$(SIGNOFF) run signoff/dfe_lane_step.toml -j $(STEP_FUNCTION_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/dfe_lane_step_function
	$(SIGNOFF) run signoff/dfe_top_step.toml -j $(STEP_FUNCTION_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/dfe_top_step_function
