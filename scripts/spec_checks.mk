# Checks of the specification's statements in the simulator
#
#   make step-settle | step-settle-fails
#   make ring-bench | ring-bench-fails
#   make fetch-bench | fetch-bench-fails
#   make taps-bench | taps-bench-fails

ifndef check_simulate
include tools/checks_tools.mk
endif

SPEC_OUT ?= build/spec
SPEC_THREADS ?= 2

# Amplitude step sweep
# The lane model on the top testbench's line as drawn, with noise, and with an
# 8 LSB reflection.
STEP_SETTLE_FILES := rtl/dfe_pkg.sv tb/top_channel.sv model/dfe_lane_model.sv tests/step_settle_tb.sv
STEP_SETTLE_LINES := bench noise16 reflection8
STEP_SETTLE_ARGS_bench :=
STEP_SETTLE_ARGS_noise16 := +noise=16
STEP_SETTLE_ARGS_reflection8 := +reflection=8
STEP_SETTLE_LOGS := $(foreach line,$(STEP_SETTLE_LINES),$(SPEC_OUT)/step_settle/$(line).log)
STEP_SETTLE_CLAIMS := --settles 9576 --rings a888

.PHONY: step-settle step-settle-fails
step-settle: $(STEP_SETTLE_LOGS)
	python3 tests/step_settle.py $(STEP_SETTLE_CLAIMS) $^ > $(SPEC_OUT)/step_settle/table.txt; \
	  status=$$?; cat $(SPEC_OUT)/step_settle/table.txt; exit $$status

$(SPEC_OUT)/step_settle/%.log: CHECK_SIM_THREADS = $(SPEC_THREADS)
$(SPEC_OUT)/step_settle/%.log: $(STEP_SETTLE_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(STEP_SETTLE_FILES)) > $(@D)/files.f
	$(call check_simulate,$(@D)/files.f,step_settle_tb,$@.tmp,,$(STEP_SETTLE_ARGS_$*))
	mv $@.tmp $@

# The judge must refuse a claim that the sweep contradicts
step-settle-fails: $(STEP_SETTLE_LOGS)
	@if python3 tests/step_settle.py --settles a888 $^ > $(SPEC_OUT)/step_settle/fails.txt 2>&1; then \
	  cat $(SPEC_OUT)/step_settle/fails.txt; echo "step-settle accepted a STEP that rings"; exit 1; fi
	@grep 'STEP a888 does not settle' $(SPEC_OUT)/step_settle/fails.txt
	@echo "step-settle rejects the bad claim, as it must"

# Ring runs of both testbenches
# Invalid frames and bad hop counts against the reference models, in the
# simulator as well as in the sign-off bench.
RING_MODEL ?= model/dfe_lane_model.sv
RING_CELLS := $(addprefix tb/models/,AO22x1_ASAP7_75t_R.v ICGx1_ASAP7_75t_R.v INVx1_ASAP7_75t_R.v)
RING_TOP_ONLY := rtl/dfe_top.sv rtl/capture_buffer.sv rtl/root_node.sv rtl/sram_256x128.sv $(wildcard rtl/top_*.sv)
RING_RTL := rtl/dfe_pkg.sv $(filter-out rtl/dfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RING_BENCH_lane := $(RING_CELLS) $(filter-out $(RING_TOP_ONLY),$(RING_RTL)) $(RING_MODEL) tb/dfe_lane_tb.sv
RING_BENCH_top := $(RING_CELLS) tb/models/fakeram_256x128.v $(RING_RTL) $(RING_MODEL) model/top_root_model.sv \
  model/dfe_top_model.sv tb/top_channel.sv tb/dfe_top_tb.sv

.PHONY: ring-bench ring-bench-lane ring-bench-top ring-bench-fails
ring-bench: ring-bench-lane ring-bench-top

ring-bench-lane ring-bench-top: CHECK_SIM_THREADS = $(SPEC_THREADS)
ring-bench-lane ring-bench-top: ring-bench-%:
	@mkdir -p $(SPEC_OUT)/ring/$*
	@printf '%s\n' $(abspath $(RING_BENCH_$*)) > $(SPEC_OUT)/ring/$*/files.f
	$(call check_simulate,$(SPEC_OUT)/ring/$*/files.f,dfe_$*_tb,$(SPEC_OUT)/ring/$*/sim.log,,+test=ring)
	@tail -1 $(SPEC_OUT)/ring/$*/sim.log | grep -qx 'BENCH PASS' \
	  || { tail -5 $(SPEC_OUT)/ring/$*/sim.log; echo "ring-bench $* FAIL"; exit 1; }
	@echo "ring-bench $* PASS"

# The same runs on a lane model that passes a frame without its valid bit
# unchanged, as the model once did: both must fail on the ring data.
RING_BAD_MODEL := $(SPEC_OUT)/ring/bad/dfe_lane_model.sv

ring-bench-fails:
	@mkdir -p $(dir $(RING_BAD_MODEL))
	sed 's/      if (!frame\[F_RESP\]) begin/      if (ring_in_valid \&\& !frame[F_RESP]) begin/' \
	  model/dfe_lane_model.sv > $(RING_BAD_MODEL)
	@! cmp -s model/dfe_lane_model.sv $(RING_BAD_MODEL) \
	  || { echo "ring-bench-fails: the model was not changed"; exit 1; }
	@status=0; \
	for level in lane top; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ring-bench-$$level \
	    SPEC_OUT=$(SPEC_OUT)/ring/bad RING_MODEL=$(RING_BAD_MODEL) > $(SPEC_OUT)/ring/bad/$$level.txt 2>&1; then \
	    echo "the $$level ring run passed on the bad model"; status=1; \
	  elif grep -q 'ring_out_data' $(SPEC_OUT)/ring/bad/ring/$$level/sim.log; then \
	    grep -m1 'ring_out_data' $(SPEC_OUT)/ring/bad/ring/$$level/sim.log; \
	  else echo "the $$level ring run failed, but not on ring_out_data"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "ring-bench rejects the bad model, as it must"; fi; exit $$status

# Snapshots and fetches across a dclk reset
# The sign-off bench runs round 0 of the top's fetch_resets; the other rounds
# take the remaining rclk cycles and dclk phases, here in the simulator.
FETCH_ROUNDS := 1 2 3
FETCH_RTL ?= $(RING_RTL)
FETCH_BENCH = $(RING_CELLS) tb/models/fakeram_256x128.v $(FETCH_RTL) model/dfe_lane_model.sv \
  model/top_root_model.sv model/dfe_top_model.sv tb/top_channel.sv tb/dfe_top_tb.sv
FETCH_LOGS = $(foreach round,$(FETCH_ROUNDS),$(SPEC_OUT)/fetch/round$(round).log)

.PHONY: fetch-bench fetch-bench-fails
fetch-bench:
	@mkdir -p $(SPEC_OUT)/fetch
	@printf '%s\n' $(abspath $(FETCH_BENCH)) > $(SPEC_OUT)/fetch/files.f
	@status=0; \
	for round in $(FETCH_ROUNDS); do \
	  log=$(SPEC_OUT)/fetch/round$$round.log; \
	  if $(call check_simulate,$(SPEC_OUT)/fetch/files.f,dfe_top_tb,$$log,,+test=fetch_resets +round=$$round +period_ns=0.941) \
	    && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "fetch-bench round $$round PASS"; \
	  else tail -3 $$log; echo "fetch-bench round $$round FAIL"; status=1; fi; \
	done; exit $$status

# The same rounds on a capture buffer whose fetch register clears in a dclk
# reset, as before the reset mend: at least one round must fail on a fetched
# word.
FETCH_BAD_BUFFER := $(SPEC_OUT)/fetch/bad/capture_buffer.sv

fetch-bench-fails:
	@mkdir -p $(dir $(FETCH_BAD_BUFFER))
	sed -e 's/(fetch_take & d_rst_n)/(fetch_take | !d_rst_n)/' \
	  -e 's/^    if (read_high) begin$$/    if (!d_rst_n) begin\n      fetch_word <= '"'"'0;\n    end else if (read_high) begin/' \
	  rtl/capture_buffer.sv > $(FETCH_BAD_BUFFER)
	@grep -q "fetch_word <= '0" $(FETCH_BAD_BUFFER) && grep -q 'fetch_take | !d_rst_n' $(FETCH_BAD_BUFFER) \
	  || { echo "fetch-bench-fails: the capture buffer was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fetch-bench SPEC_OUT=$(SPEC_OUT)/fetch/bad \
	  FETCH_RTL="$(patsubst rtl/capture_buffer.sv,$(FETCH_BAD_BUFFER),$(RING_RTL))" > $(SPEC_OUT)/fetch/bad.txt 2>&1; then \
	  cat $(SPEC_OUT)/fetch/bad.txt; echo "fetch-bench passed on the bad capture buffer"; exit 1; fi
	@grep -h -m1 'capture word\|ring_out_data' $(SPEC_OUT)/fetch/bad/fetch/round*.log \
	  || { cat $(SPEC_OUT)/fetch/bad.txt; echo "fetch-bench failed, but not on a fetched word"; exit 1; }
	@echo "fetch-bench rejects the bad capture buffer, as it must"

# The reset runs with three floating taps
# Sign-off's bench and the runs above take the package as it stands, with
# one floating tap. These take a copy of it with NUM_TAPS = 3: the tile's
# resets run, the top's reset_phases in two halves (rounds 1 and 2; with
# three taps both halves don't fit in one run's 7.4 us) and the four rounds
# of fetch_resets.
TAPS_PKG := $(SPEC_OUT)/taps3/dfe_pkg.sv
TAPS_RTL ?= $(RING_RTL)
TAPS_RUNS := lane:resets top:reset_phases:1 top:reset_phases:2 $(foreach round,0 1 2 3,top:fetch_resets:$(round))

.PHONY: taps-bench taps-bench-fails
taps-bench:
	@mkdir -p $(SPEC_OUT)/taps3
	sed 's/parameter int NUM_TAPS = [0-9]*;/parameter int NUM_TAPS = 3;/' rtl/dfe_pkg.sv > $(TAPS_PKG)
	@grep -q 'parameter int NUM_TAPS = 3;' $(TAPS_PKG) || { echo "taps-bench: the package copy has no NUM_TAPS = 3"; exit 1; }
	@printf '%s\n' $(abspath $(patsubst rtl/dfe_pkg.sv,$(TAPS_PKG),$(RING_CELLS) $(filter-out $(RING_TOP_ONLY),$(TAPS_RTL)) \
	  model/dfe_lane_model.sv tb/dfe_lane_tb.sv)) > $(SPEC_OUT)/taps3/lane.f
	@printf '%s\n' $(abspath $(patsubst rtl/dfe_pkg.sv,$(TAPS_PKG),$(RING_CELLS) tb/models/fakeram_256x128.v $(TAPS_RTL) \
	  model/dfe_lane_model.sv model/top_root_model.sv model/dfe_top_model.sv tb/top_channel.sv tb/dfe_top_tb.sv)) \
	  > $(SPEC_OUT)/taps3/top.f
	@for list in lane top; do grep -q '/taps3/dfe_pkg.sv$$' $(SPEC_OUT)/taps3/$$list.f && ! grep -q '/rtl/dfe_pkg.sv$$' $(SPEC_OUT)/taps3/$$list.f \
	  || { echo "taps-bench: the $$list file list does not take the package copy"; exit 1; }; done
	@status=0; \
	for run in $(TAPS_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; round=$${rest#$$test}; round=$${round#:}; \
	  log=$(SPEC_OUT)/taps3/$$level-$$test$$round.log; \
	  if $(call check_simulate,$(SPEC_OUT)/taps3/$$level.f,dfe_$${level}_tb,$$log,,+test=$$test $${round:++round=$$round} +period_ns=0.941) \
	    && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "taps-bench $$level $$test$${round:+ round $$round} PASS"; \
	  else tail -3 $$log; echo "taps-bench $$level $$test$${round:+ round $$round} FAIL"; status=1; fi; \
	done; exit $$status

# The same runs on the capture buffer of fetch-bench-fails: a fetch round
# must fail on a fetched word.
taps-bench-fails:
	@mkdir -p $(dir $(FETCH_BAD_BUFFER))
	sed -e 's/(fetch_take & d_rst_n)/(fetch_take | !d_rst_n)/' \
	  -e 's/^    if (read_high) begin$$/    if (!d_rst_n) begin\n      fetch_word <= '"'"'0;\n    end else if (read_high) begin/' \
	  rtl/capture_buffer.sv > $(FETCH_BAD_BUFFER)
	@grep -q "fetch_word <= '0" $(FETCH_BAD_BUFFER) && grep -q 'fetch_take | !d_rst_n' $(FETCH_BAD_BUFFER) \
	  || { echo "taps-bench-fails: the capture buffer was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) taps-bench SPEC_OUT=$(SPEC_OUT)/taps3/bad \
	  TAPS_RTL="$(patsubst rtl/capture_buffer.sv,$(FETCH_BAD_BUFFER),$(RING_RTL))" > $(SPEC_OUT)/taps3/bad.txt 2>&1; then \
	  cat $(SPEC_OUT)/taps3/bad.txt; echo "taps-bench passed on the bad capture buffer"; exit 1; fi
	@grep -h -m1 'capture word\|ring_out_data' $(SPEC_OUT)/taps3/bad/taps3/top-fetch_resets*.log \
	  || { cat $(SPEC_OUT)/taps3/bad.txt; echo "taps-bench failed, but not on a fetched word"; exit 1; }
	@echo "taps-bench rejects the bad capture buffer, as it must"
