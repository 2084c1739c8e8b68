#!/usr/bin/env bash
# Slice through global placement, with the checks that CI holds it to
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-4}
report=()
failed=0

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    report+=("$(printf '%-18s %5d s  pass' "$name" $((SECONDS - start)))")
    return 0
  fi
  report+=("$(printf '%-18s %5d s  FAIL' "$name" $((SECONDS - start)))")
  failed=1
  return 1
}

# Build steps stop at the first failure, checks all run.
run_step synthesis make slice-synth &&
  run_step floorplan make slice-floorplan &&
  run_step global_placement make slice-gpl
if [ $failed -eq 0 ]; then
  run_step floorplan_check make slice-check CHECK_STAGE=2_floorplan
  run_step placement_check make slice-check CHECK_STAGE=3_3_place_gp
  run_step constraints make slice-ci-check CHECK_STAGE=3_3_place_gp
fi

echo "== slice CI, $NUM_CORES threads"
printf '%s\n' "${report[@]}"
echo "total $SECONDS s"
if [ $failed -ne 0 ]; then
  echo "slice CI: FAIL"
  exit 1
fi
echo "slice CI: pass, placed database build/slice/3_3_place_gp.odb"
