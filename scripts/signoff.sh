#!/bin/bash
# Sign-off of both levels from RTL: the lane's build, then the lane's signoff run beside the top's
# build, then the top's signoff run beside the project's own checks. Every step runs, and the
# summary lists each result. Thread counts are fixed, so that a rebuild can repeat the recorded
# one: the flow at NUM_CORES (8), the lane's run at 6 beside it, the top's run at 10 beside the own
# checks (one to two threads each).
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
rm -rf "$out"
mkdir -p "$out"
failed=()
passed=()

step() {
  local name=$1
  shift
  echo "RUN  $name: $*  ($(date -u +%H:%M:%S))"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name  ($(date -u +%H:%M:%S))"
    return 0
  else
    echo "FAIL $name (see $out/$name.log)  ($(date -u +%H:%M:%S))"
    tail -5 "$out/$name.log"
    return 1
  fi
}

# A step in the foreground records its own result; one in the background is read back after wait.
record() {
  if [ "$2" -eq 0 ]; then passed+=("$1"); else failed+=("$1"); fi
}

# LANE BUILD
step build_lane make --no-print-directory lane-final lane-abstract
record build_lane $?

# LANE SIGNOFF BESIDE THE TOP BUILD
# SIGNOFF OPEN exits 0 with every miss on the pending list; the verdict line is kept.
step signoff_lane signoff run signoff/ppu_lane.toml -j "${SIGNOFF_LANE_CORES:-6}" &
lane_pid=$!
step build_top make --no-print-directory top-final
record build_top $?
wait $lane_pid
record signoff_lane $?

# TOP SIGNOFF BESIDE THE OWN CHECKS
# The top's levels check reads the lane's run, so the top's run starts after it.
step signoff_top signoff run signoff/volcano_ppu.toml -j "${SIGNOFF_TOP_CORES:-10}" &
top_pid=$!
for target in fourstate scan-shift-lane scan-shift-top check-cells check-shape flat-timing power-ratio \
  views check-views pictures; do
  step "$target" make --no-print-directory "$target"
  record "$target" $?
done
wait $top_pid
record signoff_top $?

for name in signoff_lane signoff_top; do
  grep "^SIGNOFF" "$out/$name.log" || echo "$name: no verdict line"
done
for name in "${passed[@]}"; do echo "passed: $name"; done
for name in "${failed[@]}"; do echo "failed: $name"; done
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
