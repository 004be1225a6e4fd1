#!/bin/bash
# Checks run on every landing: function at both levels, the lane through placement, early sign-off.
# The top is synthesised from the routed lane's views, so its flow is left to make signoff.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
failed=()
passed=()

# A step passes when its command exits 0; signoff exits 1 on FAIL and 2 on ERROR.
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed+=("$name")
    echo "PASS $name"
  else
    failed+=("$name")
    echo "FAIL $name (see $out/$name.log)"
    tail -20 "$out/$name.log"
  fi
}

# FUNCTION AND FLOW, SIDE BY SIDE
step lane_function signoff run signoff/ppu_lane.toml --only lock,design,bench,coverage,mutants -j 5 --out "$out/signoff_lane" &
lane_function=$!
step top_function signoff run signoff/volcano_ppu.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_top" &
top_function=$!
step flow make --no-print-directory ci-flow NUM_CORES=4
wait $lane_function $top_function

# The background steps ran in subshells, so their verdicts are read from their logs.
for name in lane_function top_function; do
  if grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$out/$name.log"; then passed+=("$name"); else failed+=("$name"); fi
done

# EARLY SIGN-OFF
step lane_early signoff run signoff/ppu_lane.toml --early build/ppu_lane/results/asap7/ppu_lane/base/3_place.odb -j 4 --out "$out/early_lane"

for name in "${passed[@]}"; do echo "passed: $name"; done
for name in "${failed[@]}"; do echo "failed: $name"; done
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
