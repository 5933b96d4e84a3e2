#!/bin/bash
# The recovery ECO's routed attempts
#
# Each attempt removes the chosen hold cells from the start layout
# (patch.tcl), routes the joined nets alone in a scratch run and splices
# their wiring into the patched layout (eco/step/splice.py), reads the result
# afresh (final.tcl), extracts it as sign-off does (extract.tcl), and times
# it in both modes at FF and SS (timing.tcl). restore.py then gives back the
# removals that an endpoint below its hold floor at FF refuses. An attempt
# that gives nothing back, and keeps setup at SS on its floor in both modes,
# is the result; otherwise the next attempt starts from what was kept.
#
# Inputs (environment):
#   REC_WORK        folder of the attempts
#   REC_REMOVED     the chosen removals (choose.py)
#   REC_ATTEMPTS    attempts at most
#   REC_START_DEF, REC_START_NETLIST, REC_START_SPEF
#                   the start layout, its netlist and its extraction
#   REC_START_ENDS  MODE=ENDS of the start at FF as the ECO judges it
#                   (timing.tcl's .judged), for both modes
#   REC_RING_LEAD_PS the ring inputs' lead in the functional mode
#   REC_LEFS        technology, cell and macro LEFs
#   REC_LIBS_FF, REC_LIBS_SS   Liberty files of each corner
#   REC_SDC_func, REC_SDC_shift
#   REC_LAYERS      signal routing layers, such as M2-M7
#   REC_SET_RC, REC_RULES      the platform's RC settings and extraction rules
#   REC_HOLD_MARGIN_PS, REC_SETUP_FLOOR_PS, REC_COUPLING_TOLERANCE_PS
#   REC_PNR         the layout tool; REC_TIMER the timer (OpenSTA in OpenROAD)
#   REC_THREADS     threads of the timing, REC_ROUTE_THREADS of the router,
#                   which routes alike only at a fixed count
#   REC_PYTHON
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
fail() { echo "RECOVERY ERROR: $*"; exit 1; }
log_fail() { tail -20 "$1"; fail "$2, see $1"; }

removed=$REC_REMOVED
for attempt in $(seq 1 "$REC_ATTEMPTS"); do
  work=$REC_WORK/attempt$attempt
  rm -rf "$work" && mkdir -p "$work/patch" "$work/final" "$work/timing"
  echo "recovery: attempt $attempt with $(grep -c . "$removed") removals"

  REC_LEFS="$REC_LEFS" REC_DEF=$REC_START_DEF REC_REMOVED=$removed REC_LAYERS=$REC_LAYERS \
    REC_OUT=$work/patch "$REC_PNR" -no_init -threads "$REC_ROUTE_THREADS" -exit "$here/patch.tcl" \
    > "$work/patch.log" 2>&1 || log_fail "$work/patch.log" "the patch failed"
  grep -q "RECOVERY ERROR" "$work/patch.log" && log_fail "$work/patch.log" "the patch failed"
  "$REC_PYTHON" "$here/../step/splice.py" --patched "$work/patch/patched.def" --scratch "$work/patch/scratch.def" \
    --nets "$work/patch/reroute.txt" --out "$work/patch/spliced.def"

  REC_LEFS="$REC_LEFS" REC_SPLICED_DEF=$work/patch/spliced.def REC_LAYERS=$REC_LAYERS \
    REC_SET_RC=$REC_SET_RC REC_RCX_RULES=$REC_RULES REC_OUT=$work/final \
    "$REC_PNR" -no_init -threads "$REC_ROUTE_THREADS" -exit "$here/final.tcl" \
    > "$work/final.log" 2>&1 || log_fail "$work/final.log" "reading the result failed"
  grep -q "RECOVERY ERROR" "$work/final.log" && log_fail "$work/final.log" "reading the result failed"

  REC_LEFS="$REC_LEFS" REC_DEF=$work/final/final.def REC_RULES=$REC_RULES REC_SET_RC=$REC_SET_RC \
    REC_SPEF=$work/final/signoff.spef "$REC_TIMER" -no_init -threads "$REC_THREADS" -exit "$here/extract.tcl" \
    > "$work/extract.log" 2>&1 || log_fail "$work/extract.log" "the extraction failed"
  grep -q "RECOVERY ERROR" "$work/extract.log" && log_fail "$work/extract.log" "the extraction failed"

  # Four sessions side by side, their threads within REC_THREADS
  each=$(( REC_THREADS / 4 > 0 ? REC_THREADS / 4 : 1 ))
  pids=()
  for mode in func shift; do
    sdc_var=REC_SDC_$mode
    for corner in FF SS; do
      libs_var=REC_LIBS_$corner
      REC_LIBS="${!libs_var}" REC_LEFS="$REC_LEFS" REC_DEF=$work/final/final.def \
        REC_SPEF=$work/final/signoff.spef REC_SDC=${!sdc_var} REC_OUT=$work/timing \
        REC_TAG=${mode}_$corner REC_PATH_PS=$REC_HOLD_MARGIN_PS REC_REMOVED= REC_CELLS= \
        REC_RING_LEAD_PS=$([ "$mode" = func ] && echo "$REC_RING_LEAD_PS") \
        "$REC_TIMER" -no_init -no_splash -threads "$each" -exit "$here/timing.tcl" \
        > "$work/timing/${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do wait "$pid" || fail "a timing session of attempt $attempt failed, see $work/timing"; done
  for mode in func shift; do
    for corner in FF SS; do
      test -s "$work/timing/${mode}_$corner.worst" || fail "no slack from $work/timing/${mode}_$corner.log"
      grep -q "RECOVERY ERROR" "$work/timing/${mode}_$corner.log" && fail "see $work/timing/${mode}_$corner.log"
    done
  done
  cat "$work"/timing/*.worst

  # shellcheck disable=SC2086
  "$REC_PYTHON" "$here/restore.py" --netlist "$REC_START_NETLIST" --lef $REC_LEFS --removed "$removed" \
    --before $REC_START_ENDS \
    --after func="$work/timing/func_FF.judged" shift="$work/timing/shift_FF.judged" \
    --paths func="$work/timing/func_FF.paths" shift="$work/timing/shift_FF.paths" \
    --spef-before "$REC_START_SPEF" --spef-after "$work/final/signoff.spef" \
    --margin "$REC_HOLD_MARGIN_PS" --tolerance "$REC_COUPLING_TOLERANCE_PS" \
    --out "$work/kept.txt" --report "$work/restore.txt"

  setup_ok=1
  for mode in func shift; do
    awk -v floor="$REC_SETUP_FLOOR_PS" '$1 == "setup" { exit !($2 >= floor) }' "$work/timing/${mode}_SS.worst" \
      || { setup_ok=0; echo "recovery: attempt $attempt: setup at SS in $mode below $REC_SETUP_FLOOR_PS ps"; }
  done
  given=$(awk '$1 == "given_back" { print $2 }' "$work/restore.txt")
  if [ "$given" = 0 ] && [ "$(awk '$1 == "below_floor" { print $2 }' "$work/restore.txt")" = 0 ] && [ $setup_ok = 1 ]; then
    echo "recovery: attempt $attempt holds every floor"
    echo "$attempt" > "$REC_WORK/accepted.txt"
    exit 0
  fi
  [ $setup_ok = 1 ] || fail "setup fell below its floor, which giving back hold cells does not mend"
  [ "$given" != 0 ] || fail "attempt $attempt left endpoints below their floor with nothing to give back, see $work/restore.txt"
  removed=$work/kept.txt
done
fail "no attempt of $REC_ATTEMPTS held every floor"
