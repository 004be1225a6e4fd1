#!/bin/bash
# The bench on the design built with another CHANNELS_PER_CYCLE (the specification allows 4 to 8):
# a copy of the sources under the output folder with only the package value changed, every other
# file as it is, run by the signoff command's bench check. Usage: channels_bench.sh N OUT [SRC]
# SRC is the tree to copy (the checkout by default). The line "CHANNELS N PASS" or
# "CHANNELS N FAIL" ends the output, and the exit status follows it.
set -uo pipefail
channels=$1
out=$2
src=${3:-$(cd "$(dirname "$0")/.." && pwd)}
jobs=${CHANNELS_BENCH_JOBS:-4}

rm -rf "$out"
mkdir -p "$out/tree"
out=$(cd "$out" && pwd)
for item in design.json rtl sim tb tests model doc signoff constraints; do
  cp -r "$src/$item" "$out/tree/" || { echo "CHANNELS $channels FAIL: cannot copy $item"; exit 1; }
done

package=$out/tree/rtl/ppu_pkg.sv
pattern='^\(  localparam int CHANNELS_PER_CYCLE = \)[0-9]\+;'
if [ "$(grep -c "$pattern" "$package")" != 1 ]; then
  echo "CHANNELS $channels FAIL: no single CHANNELS_PER_CYCLE line in the package"
  exit 1
fi
sed -i "s/$pattern/\1$channels;/" "$package"
grep -q "^  localparam int CHANNELS_PER_CYCLE = $channels;" "$package" || {
  echo "CHANNELS $channels FAIL: the package value was not changed"; exit 1; }
diff -r -q "$src/rtl" "$out/tree/rtl" | grep -v "ppu_pkg.sv" && {
  echo "CHANNELS $channels FAIL: the copy differs in another file"; exit 1; }

cd "$out/tree"
signoff run signoff/volcano_ppu.toml --only bench -j "$jobs" --out "$out/signoff" > "$out/signoff.log" 2>&1
status=$?
tail -30 "$out/signoff.log"
if [ $status -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|PASS\)" "$out/signoff.log" \
   && ! grep -q "^SIGNOFF \(FAIL\|ERROR\|OPEN\)" "$out/signoff.log"; then
  echo "CHANNELS $channels PASS"
  exit 0
fi
echo "CHANNELS $channels FAIL (exit $status, log $out/signoff.log)"
exit 1
