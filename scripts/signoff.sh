#!/bin/bash
# Sign-off of both levels from the routed databases: the signoff command at the lane, then at the
# top, then the project's own checks. Every step runs, and the summary lists each result.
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
  echo "RUN  $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed+=("$name")
    echo "PASS $name"
  else
    failed+=("$name")
    echo "FAIL $name (see $out/$name.log)"
    tail -5 "$out/$name.log"
  fi
}

# SIGNOFF COMMAND
# SIGNOFF OPEN exits 0 with every miss on the pending list; the verdict line is kept.
step signoff_lane signoff run signoff/ppu_lane.toml -j "${SIGNOFF_CORES:-8}"
step signoff_top signoff run signoff/volcano_ppu.toml -j "${SIGNOFF_CORES:-8}"
for name in signoff_lane signoff_top; do
  grep "^SIGNOFF" "$out/$name.log" || true
done

# OWN CHECKS
for target in fourstate scan-shift-lane scan-shift-top check-cells check-shape flat-timing power-ratio; do
  step "$target" make --no-print-directory "$target"
done

for name in "${passed[@]}"; do echo "passed: $name"; done
for name in "${failed[@]}"; do echo "failed: $name"; done
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
