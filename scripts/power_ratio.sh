#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# Exit codes: 0 pass, 1 ratio above the limit, 2 the check could not be made.
fail() {
  echo "ERROR: $*" >&2
  exit 2
}

usage() {
  echo "usage: $0 [--top-netlist FILE] [--lane-netlist FILE] [--top-spef FILE|none] [--lane-spef FILE|none]" \
    "[--out DIR] [--verilator DIR] [--swap-windows] [--simulate-rtl]" >&2
  exit 2
}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TOP_RESULTS=build/volcano_ppu/results/asap7/volcano_ppu/base
LANE_RESULTS=build/ppu_lane/results/asap7/ppu_lane/base

top_netlist=$TOP_RESULTS/6_final.v
lane_netlist=$LANE_RESULTS/6_final.v
top_spef=$TOP_RESULTS/6_final.spef
lane_spef=$LANE_RESULTS/6_final.spef
out=build/h_power/final
verilator_dir=
swap_windows=0
simulate_rtl=0

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --lane-spef) lane_spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --verilator) verilator_dir=$2; shift 2 ;;
    --swap-windows) swap_windows=1; shift ;;
    --simulate-rtl) simulate_rtl=1; shift ;;
    *) usage ;;
  esac
done
verilator_dir=${verilator_dir:-$out/verilator}

PERIOD_NS=0.943
COVERAGE_MIN_PCT=98
RATIO_LIMIT_PCT=15
JOBS=2
export TMPDIR=/tmp

# INPUTS
platform=$FLOW_HOME/platforms/asap7
cells=$platform/verilog/stdcell
cell_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/dff.v $cells/empty.v
  sim/ICGx1_ASAP7_75t_R.sv tb/power_cells.sv"
macro_models="sim/fakeram7_64x256.sv sim/fakeram_256x64.sv"
bench="tb/volcano_ppu_tb.sv tb/power_window.cpp"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json gives no RTL file list"

for file in $top_netlist $lane_netlist $cell_models $macro_models $bench $rtl scripts/power_ratio.py \
  scripts/power_ratio.tcl; do
  [ -f "$file" ] || fail "$file is missing"
done
for spef in $top_spef $lane_spef; do
  [ "$spef" = none ] || [ -f "$spef" ] || fail "$spef is missing (give --top-spef none and --lane-spef none for a netlist without parasitics)"
done
for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# The typical libraries are the platform's TC_NLDM_LIB_FILES template in each flavour the flow
# maps to, and the fakeram views.
templates=$(sed -n '/^export TC_NLDM_LIB_FILES_T/,/[^\\]$/p' $platform/config.mk |
  sed 's/^export TC_NLDM_LIB_FILES_T *= *//; s/\\$//' | tr -s ' \t' '\n' | grep 'lib' || true)
[ -n "$templates" ] || fail "no TC_NLDM_LIB_FILES_T in $platform/config.mk"
libraries=
for flavour in L R SL; do
  for template in $templates; do
    library=${template//\$(LIB_DIR)/$platform/lib/NLDM}
    library=${library//PLACEHOLDER/$flavour}
    [ -f "$library" ] || fail "$library is missing"
    libraries="$libraries $library"
  done
done
for macro in fakeram7_64x256 fakeram_256x64; do
  [ -f $platform/lib/NLDM/$macro.lib ] || fail "$platform/lib/NLDM/$macro.lib is missing"
  libraries="$libraries $platform/lib/NLDM/$macro.lib"
done

mkdir -p "$out" "$verilator_dir"
rm -f "$out"/*.saif "$out"/*.saif.start "$out"/*.json "$out"/*.log "$out"/*.txt

echo "top netlist $top_netlist, spef $top_spef"
echo "lane netlist $lane_netlist, spef $lane_spef"

# SIMULATION NETLISTS
# The kit's models exist in the R flavour only, and the flavours share their logic, so the copies
# simulated name every cell in R. Instance and pin names are kept for the annotation.
mkdir -p "$verilator_dir/netlist"
for level in top lane; do
  netlist=${level}_netlist
  sed -E 's/^(\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "${!netlist}" > "$verilator_dir/netlist/$level.v"
done
python3 scripts/power_ratio.py cells --netlist "$verilator_dir/netlist/top.v" "$verilator_dir/netlist/lane.v" \
  --models $cell_models $macro_models --top volcano_ppu --design ppu_lane || fail "the netlists cannot be simulated"

# BUILD
# Only the nets of the netlists and the bench are traced, and the script moves each net's activity
# onto the cell pins. Tracing every cell port as well made about 830 MB of trace code for the
# eight lanes, a third of which had compiled after 35 minutes on two jobs. The bench stays
# traced, since tracing_off on a file also drops every instance below it.
config=$verilator_dir/tracing.vlt
{
  echo '`verilator_config'
  for file in $cell_models $macro_models; do
    echo "tracing_off -file \"*/${file##*/}\""
  done
} > "$config"
if [ $simulate_rtl = 1 ]; then
  sources="$rtl sim/ICGx1_ASAP7_75t_R.sv $macro_models"
else
  sources="rtl/ppu_pkg.sv $cell_models $macro_models $verilator_dir/netlist/lane.v $verilator_dir/netlist/top.v"
fi
sources="$config $sources $bench"
# Code that runs once (declarations, the first dump) is compiled without optimization.
flags="--cc --exe --build --timing --trace-saif --trace-underscore -j $JOBS --build-jobs $JOBS
  -MAKEFLAGS OPT_SLOW=-O0 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
  --top-module volcano_ppu_tb"
stamp=$({ sha256sum $sources; echo "$flags"; verilator --version; } | sha256sum | cut -d' ' -f1)
simulator=$verilator_dir/obj/volcano_ppu_sim
if [ -x "$simulator" ] && [ "$(cat "$verilator_dir/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "simulator $simulator is up to date"
else
  rm -rf "$verilator_dir/obj" "$verilator_dir/stamp"
  echo "building $simulator (verilator.log)"
  if ! /usr/bin/time -f "build wall %e s, peak memory %M kB" -o "$verilator_dir/build_time.txt" \
    verilator $flags --Mdir "$verilator_dir/obj" -o volcano_ppu_sim $sources > "$verilator_dir/verilator.log" 2>&1; then
    tail -20 "$verilator_dir/verilator.log"
    fail "the simulator did not build"
  fi
  echo "$stamp" > "$verilator_dir/stamp"
fi
cat "$verilator_dir/build_time.txt"

# WINDOWS
# The RTL starts from zeros, as in the bench's own runs. With random initial values the checks in
# lane_sort can fire at time 0, before the lane's reset stage has been cleared.
initial_values=+verilator+rand+reset+2
[ $simulate_rtl = 0 ] || initial_values=+verilator+rand+reset+0
run_bench() {
  local log=$1
  shift
  /usr/bin/time -f "run wall %e s, peak memory %M kB" "$simulator" +test=workload +period_ns=$PERIOD_NS \
    $initial_values "$@" > "$log" 2>&1
}

run_bench "$out/figures.log" || fail "the bench run failed (figures.log)"
grep -q "^BENCH PASS" "$out/figures.log" || fail "the bench did not pass (figures.log)"
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2")
  [ -n "$value" ] || fail "FIGURE $1 is missing from $2"
  echo "$value"
}
busy_start=$(figure busy_start_ns "$out/figures.log")
busy_end=$(figure busy_end_ns "$out/figures.log")
idle_start=$(figure idle_start_ns "$out/figures.log")
idle_end=$(figure idle_end_ns "$out/figures.log")
busy_window=$busy_start:$busy_end
idle_window=$idle_start:$idle_end
echo "busy window ${busy_window/:/ to } ns, idle window ${idle_window/:/ to } ns"
if [ $swap_windows = 1 ]; then
  echo "windows swapped: the idle figure is taken from the busy window"
  read -r busy_window idle_window <<< "$idle_window $busy_window"
fi

# The two windows are recorded in runs of their own, side by side, since a window may overlap the
# other one. Each run must repeat the figures of the first.
run_bench "$out/busy.log" +power_window_ns=$busy_window +power_saif="$out/busy.raw.saif" &
busy_run=$!
run_bench "$out/idle.log" +power_window_ns=$idle_window +power_saif="$out/idle.raw.saif" &
idle_run=$!
status=0
wait $busy_run || status=$?
wait $idle_run || status=$?
for window in busy idle; do
  log=$out/$window.log
  grep "^POWER\|^run wall" "$log" | sed "s/^/$window: /"
  [ $status = 0 ] || fail "a window run failed ($log)"
  grep -q "^BENCH PASS" "$log" || fail "the bench did not pass in the $window run ($log)"
  grep -q "^POWER window closed" "$log" || fail "the $window window was not recorded ($log)"
  diff <(grep "^FIGURE" "$out/figures.log") <(grep "^FIGURE" "$log") > /dev/null ||
    fail "the $window run gave other figures than figures.log"
  python3 scripts/power_ratio.py saif --window "$out/$window.raw.saif" --start "$out/$window.raw.saif.start" \
    --netlist "$top_netlist" "$lane_netlist" --top volcano_ppu --scope volcano_ppu_tb/dut --out "$out/$window.saif" ||
    fail "the $window activity cannot be written for OpenSTA"
  rm -f "$out/$window.raw.saif" "$out/$window.raw.saif.start"
done

# POWER
power() {
  POWER_LIBRARIES="$libraries" POWER_TOP_NETLIST=$top_netlist POWER_LANE_NETLIST=$lane_netlist \
    POWER_TOP_SPEF=$top_spef POWER_LANE_SPEF=$lane_spef POWER_PERIOD_NS=$PERIOD_NS \
    POWER_SAIF=$out/$1.saif POWER_SCOPE=volcano_ppu_tb/dut POWER_OUT=$out/$1 \
    /usr/bin/time -f "power wall %e s, peak memory %M kB" \
    sta -no_init -no_splash -exit scripts/power_ratio.tcl > "$out/$1_power.log" 2>&1
}
power busy &
busy_power=$!
power idle &
idle_power=$!
status=0
wait $busy_power || status=$?
wait $idle_power || status=$?
for window in busy idle; do
  tail -1 "$out/${window}_power.log" | sed "s/^/$window: /"
done
[ $status = 0 ] || fail "report_power failed (busy_power.log, idle_power.log)"

note=
if [ "$top_spef" = none ] || [ "$lane_spef" = none ] || [ $simulate_rtl = 1 ] ||
  [ "$top_netlist" != $TOP_RESULTS/6_final.v ] || [ "$lane_netlist" != $LANE_RESULTS/6_final.v ]; then
  note="--not-signoff"
fi
python3 scripts/power_ratio.py report --busy "$out/busy" --idle "$out/idle" --limit $RATIO_LIMIT_PCT \
  --coverage-min $COVERAGE_MIN_PCT $note | tee "$out/power_ratio.txt"
exit "${PIPESTATUS[0]}"
