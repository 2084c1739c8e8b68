#!/usr/bin/env bash
# Flat timing of relayout_engine in both modes at every corner, one sta session each
#
# flow/flat_timing.sh [--placed] [OUT_DIR]
#
# The netlists and SPEF files are the final ones of both levels unless
# FLAT_ENGINE_V, FLAT_SLICE_V, FLAT_ENGINE_SPEF and FLAT_SLICE_SPEF name
# others. --placed times netlists without a tree: clocks stay ideal, and
# SPEF is read only where both SPEF variables name files.

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
clocks=propagated
if [[ ${1:-} == --placed ]]; then
  clocks=ideal
  shift
fi
out=${1:-$repo/build/flat_timing}
mkdir -p "$out"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$repo/build/flow/platform/asap7}
jobs=${FLAT_JOBS:-3}
slice_results=$repo/build/flow/slice/results/asap7/relayout_slice/base
engine_results=$repo/build/flow/engine/results/asap7/relayout_engine/base

export FLAT_ENGINE_V=${FLAT_ENGINE_V:-$engine_results/6_final.v}
export FLAT_SLICE_V=${FLAT_SLICE_V:-$slice_results/6_final.v}
if [[ $clocks == propagated ]]; then
  export FLAT_ENGINE_SPEF=${FLAT_ENGINE_SPEF:-$engine_results/6_final.spef}
  export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-$slice_results/6_final.spef}
else
  export FLAT_ENGINE_SPEF=${FLAT_ENGINE_SPEF:-} FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-}
fi
if [[ -n $FLAT_ENGINE_SPEF && -z $FLAT_SLICE_SPEF || -z $FLAT_ENGINE_SPEF && -n $FLAT_SLICE_SPEF ]]; then
  echo "FAIL flat_timing: SPEF for one level only"
  exit 2
fi
export FLAT_SDC=$repo/constraints/relayout_engine.sdc
export FLAT_SLICE_SDC=$repo/constraints/relayout_slice.sdc
export FLAT_CLOCKS=$clocks
export FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-16}

for file in "$FLAT_ENGINE_V" "$FLAT_SLICE_V" "$FLAT_SDC" "$FLAT_SLICE_SDC" ${FLAT_ENGINE_SPEF:+"$FLAT_ENGINE_SPEF"} \
    ${FLAT_SLICE_SPEF:+"$FLAT_SLICE_SPEF"}; do
  if [[ ! -r $file ]]; then
    echo "FAIL flat_timing: cannot read $file"
    exit 2
  fi
done

# Kit and SRAM Liberty of each corner, as the slice's flow reads them
# The slice's settings are read because the engine's add the slice's views.
for corner in slow typical fast; do
  variable=${corner^^}_LIB_FILES
  libraries=$(make --no-print-directory -s -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
    PLATFORM_DIR="$platform" DESIGN_CONFIG="$repo/flow/slice/config.mk" \
    WORK_HOME="$out/orfs" "print-$variable" | sed -n "s/^$variable: //p")
  if [[ -z $libraries ]]; then
    echo "FAIL flat_timing: no $variable from the slice's flow settings"
    exit 2
  fi
  declare "libraries_$corner=$libraries"
done

# Sessions
run_session() {
  local mode=$1 corner=$2
  local variable=libraries_$corner status=0
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=${!variable} \
    sta -no_init -no_splash -exit "$repo/flow/scripts/flat_timing.tcl" \
    > "$out/$mode-$corner.log" 2>&1 || status=$?
  echo $status > "$out/$mode-$corner.status"
}

sessions=()
for mode in func shift; do
  for corner in slow fast typical; do
    sessions+=("$mode $corner")
  done
done
running=0
for session in "${sessions[@]}"; do
  rm -f "$out/${session/ /-}.status"
  run_session $session &
  running=$((running + 1))
  if (( running >= jobs )); then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true

# Table and verdict
failures=0
fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}
result() {
  sed -n "s/^RESULT $1 //p" "$2" | head -n 1
}

printf '%-6s %-8s %12s %12s %12s %12s %14s %14s %12s %12s %12s\n' mode corner setup_wns setup_tns hold_wns hold_tns \
  crossing_setup crossing_hold sram_setup sram_hold unannotated
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/$mode-$corner.log
  status=$(cat "$out/$mode-$corner.status" 2>/dev/null || echo missing)
  if [[ $status != 0 ]] || ! grep -qx 'RESULT done' "$log"; then
    fail "flat_${mode}_$corner: session ended with status $status before its last result, see $log"
    grep -m 3 -E '^(Error|Warning)' "$log" || true
    continue
  fi
  read -r setup_wns setup_tns <<< "$(result setup "$log")"
  read -r hold_wns hold_tns <<< "$(result hold "$log")"
  crossing_setup=$(result crossing_setup "$log" | cut -d' ' -f1)
  crossing_hold=$(result crossing_hold "$log" | cut -d' ' -f1)
  sram_setup=$(result sram_setup "$log" | cut -d' ' -f1)
  sram_hold=$(result sram_hold "$log" | cut -d' ' -f1)
  unannotated=$(result unannotated "$log")
  printf '%-6s %-8s %12s %12s %12s %12s %14s %14s %12s %12s %12s\n' "$mode" "$corner" "$setup_wns" "$setup_tns" \
    "$hold_wns" "$hold_tns" "$crossing_setup" "$crossing_hold" "$sram_setup" "$sram_hold" "$unannotated"

  # A link or read warning is a file only partly read, except the SPEF's
  # note of a slice pin that the top leaves open
  warnings=$(grep -E '^(Warning|Error)' "$log" | while read -r line; do
    if [[ $line =~ ^Warning\ 1655:\ .*\ not\ connected\ to\ net\ (.+)\.$ ]] \
        && grep -qxF "OPEN_PIN ${BASH_REMATCH[1]}" "$log"; then
      continue
    fi
    echo "$line"
  done)
  if [[ -n $warnings ]]; then
    fail "flat_${mode}_$corner: $(wc -l <<< "$warnings") warnings while reading, first: $(head -n 1 <<< "$warnings")"
  fi
  if [[ -n $FLAT_ENGINE_SPEF ]]; then
    if [[ ! $unannotated =~ ^[0-9]+$ ]] || (( unannotated > FLAT_UNANNOTATED_LIMIT )); then
      fail "flat_${mode}_$corner: $unannotated unannotated drivers with loads, limit $FLAT_UNANNOTATED_LIMIT,\
 listed in $log"
    fi
  fi
  for check in setup hold; do
    variable=${check}_wns
    if ! awk -v slack="${!variable}" 'BEGIN { exit !(slack + 0 >= 0 && slack ~ /^-?[0-9.]+$/) }'; then
      fail "flat_${mode}_$corner: $check WNS ${!variable} ps"
    fi
  done
  if [[ $mode == func && $clocks == propagated ]]; then
    read -r count mean low high untimed <<< "$(result clk_flat "$log")"
    skew=$(awk -v high="$high" -v low="$low" 'BEGIN { printf "%.1f", high - low }')
    detail="clk flat over $count sinks: mean $mean ps, max $high ps, skew $skew ps, $untimed untimed, limits 410 and 50 ps"
    if awk -v high="$high" -v skew="$skew" -v untimed="$untimed" \
        'BEGIN { exit !(high + 0 > 0 && high <= 410 && skew <= 50 && untimed == 0) }'; then
      echo "PASS clk_flat_$corner: $detail"
    else
      fail "clk_flat_$corner: $detail"
    fi
  fi
done

if [[ $clocks == ideal ]]; then
  echo "NOTE ideal clocks: placed netlists, so clock figures are not judged"
fi
if [[ -z $FLAT_ENGINE_SPEF ]]; then
  echo "NOTE no SPEF: wire loads are left out and annotation is not judged"
fi
if (( failures )); then
  echo "Flat timing: $failures failed (logs in $out)"
  exit 1
fi
echo "Flat timing: all passed (logs in $out)"
