#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${FOURSTATE_BUILD:-build/h_fourstate}
LANE_NETLIST=${LANE_NETLIST:-build/ppu_lane/results/asap7/ppu_lane/base/1_2_yosys.v}
TOP_NETLIST=${TOP_NETLIST:-build/volcano_ppu/results/asap7/volcano_ppu/base/1_2_yosys.v}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
SIM_SECONDS=${FOURSTATE_SECONDS:-600}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# OPTIONS
run_name=fourstate
form=netlist
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --no-reset) run_name=no_reset; plusargs+=(+no_reset) ;;
    --reset-cycles)
      [[ ${2:-} =~ ^[0-9]+$ ]] || fail "--reset-cycles needs a cycle count"
      run_name=reset_$2
      plusargs+=("+reset_cycles=$2")
      shift
      ;;
    --rtl) form=rtl ;;
    *) fail "unknown option $1 (options: --no-reset, --reset-cycles N, --rtl)" ;;
  esac
  shift
done
if [ $form = rtl ]; then run_name=rtl_$run_name; fi

# TOOLS
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
case $version in
  "Icarus Verilog version 13."*) ;;
  *) fail "need Icarus Verilog 13, found: $version" ;;
esac

# SOURCES
mkdir -p "$BUILD"
sources=(tb/fourstate_tb.sv)
if [ $form = rtl ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
  sources+=("${rtl[@]}" sim/ICGx1_ASAP7_75t_R.sv)
else
  # The 1_2_yosys netlists mix L, SL and R threshold cells, and the kit has Verilog models for
  # R only. The copies here take the R cell of the same function and drive.
  mkdir -p "$BUILD/netlist"
  for pair in "ppu_lane:$LANE_NETLIST" "volcano_ppu:$TOP_NETLIST"; do
    netlist=${pair#*:}
    [ -f "$netlist" ] || fail "missing netlist $netlist (run make lane-synth and top-synth)"
    sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_S?L\b/\1_ASAP7_75t_R/g' "$netlist" > "$BUILD/netlist/${pair%%:*}.v"
  done
  sources+=("$BUILD/netlist/volcano_ppu.v" "$BUILD/netlist/ppu_lane.v")
  sources+=("$CELLS"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi
sources+=(sim/fakeram7_64x256.sv sim/fakeram_256x64.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done

# COMPILE
# Icarus reports the edge-sensitive ifnone paths of the kit's reset flops as "sorry" and drops
# them. No path delay is used, so those lines are let through and every other message stops the run.
image=$BUILD/$run_name.vvp
compile_log=$BUILD/$run_name.compile.log
sim_log=$BUILD/$run_name.log
rm -f "$image" "$sim_log"
start=$(date +%s)
if ! iverilog -g2012 -o "$image" -s fourstate_tb "${sources[@]}" > "$compile_log" 2>&1; then
  cat "$compile_log"
  fail "compile failed, see $compile_log"
fi
if grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$compile_log" | grep -q .; then
  cat "$compile_log"
  fail "unexpected compiler messages, see $compile_log"
fi
compiled=$(date +%s)

# SIMULATE
status=0
timeout "$SIM_SECONDS" vvp -n "$image" "${plusargs[@]}" > "$sim_log" 2>&1 || status=$?
finished=$(date +%s)
cat "$sim_log"
echo "form $form, compile $((compiled - start)) s, simulation $((finished - compiled)) s"

[ $status -ne 124 ] || fail "simulation timed out after $SIM_SECONDS s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -q "^FOURSTATE FAIL" "$sim_log" && exit 1
grep -q "^FOURSTATE PASS" "$sim_log" || fail "no PASS line in $sim_log"
grep -q "^FOURSTATE END$" "$sim_log" || fail "simulation did not reach its end marker"
