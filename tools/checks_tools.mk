# Simulator command lines of the project's own checks (scripts/checks.mk):
# the scan shift simulation and the four-state reset check, both in poppy.

CHECK_SIM_EXE ?= $(or $(SIM_EXE),poppy)
CHECK_SIM_THREADS ?= 4

# Netlists run from X with the kit's cell models, without their specify
# blocks, so every cell is a zero-delay four-state model.
CHECK_SIM_NETLIST_OPTIONS := -nospecify

# $(call check_simulate,FILE LIST,TOP,LOG,DEFINES,OPTIONS)
# One shell command, false when the run fails: on a compile error, on $error
# or $fatal, or on a failed assertion. The log keeps all that the run printed.
check_simulate = $(CHECK_SIM_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps \
  --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
  $(foreach name,$(4),-D $(name)) $(5) > $(3) 2>&1 \
  || { tail -20 $(3); echo "simulation failed, see $(3)"; false; }
