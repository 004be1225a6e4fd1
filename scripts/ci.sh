#!/bin/bash
# Checks run on every landing: function at both levels, the lane through placement, early sign-off.
# The top's flow needs the routed lane's views, so it is left to make signoff. For its early run the
# top is synthesised against views of the placed lane (mk/ci.mk).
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

# BENCH AT EVERY CHANNELS_PER_CYCLE
# The specification allows 4 to 8 channels a cycle and the layout is built at 4: the bench runs on
# a copy of the sources for each value (mk/channels.mk), all five side by side.
channel_pids=()
for channels in 4 5 6 7 8; do
  CHANNELS_BENCH_JOBS=3 step "channels_$channels" make --no-print-directory "channels-bench-$channels" &
  channel_pids+=($!)
done
wait "${channel_pids[@]}"
for channels in 4 5 6 7 8; do
  if grep -q "^CHANNELS $channels PASS" "$out/channels_$channels.log"; then
    passed+=("channels_$channels")
  else
    failed+=("channels_$channels")
  fi
done

# EARLY SIGN-OFF
# The lane's run goes beside the top's synthesis and run. The top's views of the lane come from the
# placed lane, and without them the early run takes the lane for a black box and judges less, so
# neither step is tried after the one before it failed.
has_passed() { [[ " ${passed[*]} " == *" $1 "* ]]; }

step lane_early signoff run signoff/ppu_lane.toml --early build/ppu_lane/results/asap7/ppu_lane/base/3_place.odb -j 4 --out "$out/early_lane" &
lane_early=$!
if has_passed flow; then
  step top_synth make --no-print-directory ci-top-synth NUM_CORES=4 CI_TOP_BUILD="$out/volcano_ppu"
else
  failed+=(top_synth)
  echo "FAIL top_synth (the lane was not placed)"
fi
if has_passed top_synth; then
  step top_early signoff run signoff/volcano_ppu.toml --early "$out/volcano_ppu/results/asap7/volcano_ppu/base/1_2_yosys.v" \
    -D lane_views="$out/volcano_ppu/lane_views" -j 4 --out "$out/early_top"
else
  failed+=(top_early)
  echo "FAIL top_early (no netlist of the top)"
fi
wait $lane_early
if grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$out/lane_early.log"; then passed+=(lane_early); else failed+=(lane_early); fi

for name in "${passed[@]}"; do echo "passed: $name"; done
for name in "${failed[@]}"; do echo "failed: $name"; done
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
