#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

FIGURES="setup_wns setup_tns hold_wns hold_tns clock_insertion_max lane_skew top_clock_spread clock_slew_max"

die() {
  echo "flat timing: $*" >&2
  exit 1
}

setting() {
  [ -n "${!1+set}" ] || die "$1 is not set"
}

# INPUTS
# An empty SPEF setting times without parasitics, which the run reports as no sign-off figure.
check_inputs() {
  for name in FLOW_HOME FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_MACRO_LIBS \
    FLAT_INSERTION_LIMIT FLAT_SKEW_LIMIT FLAT_MODES FLAT_CORNERS FLAT_JOBS FLAT_TIMEOUT; do
    setting $name
  done
  for name in FLAT_TOP_NETLIST FLAT_LANE_NETLIST; do
    [ -n "${!name}" ] || die "$name is empty"
    [ -f "${!name}" ] || die "$name: ${!name} is missing"
  done
  for name in FLAT_TOP_SPEF FLAT_LANE_SPEF; do
    if [ -n "${!name}" ] && [ ! -f "${!name}" ]; then
      die "$name: ${!name} is missing (set $name= to time without parasitics, which gives no sign-off figure)"
    fi
  done
  for file in $FLAT_MACRO_LIBS; do
    [ -f "$file" ] || die "macro Liberty $file is missing"
  done
  command -v sta > /dev/null || die "sta is not installed"
}

# ONE RUN
# run DIR MODE CORNER SDC LANE_SDC: one corner in one sta session, its exit status in DIR/status.
run() {
  local dir=$1 mode=$2 corner=$3 sdc=$4 lane_sdc=$5
  mkdir -p "$dir"
  rm -f "$dir/status" "$dir/flat_timing.log"
  local start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_LANE_SDC=$lane_sdc FLAT_OUT=$dir \
    timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$dir/flat_timing.log" 2>&1
  echo $? > "$dir/status"
  echo $((SECONDS - start)) > "$dir/seconds"
}

# value DIR NAME: the figure's value, or nothing if the line is missing or malformed.
value() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name && $3 ~ /^-?[0-9]+(\.[0-9]+)?$/ \
    && $NF ~ /^(PASS|FAIL|REPORT)$/ { print $3; exit }' "$1/flat_timing.log" 2> /dev/null
}

verdict() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $NF; exit }' "$1/flat_timing.log" 2> /dev/null
}

# result DIR: PASS, FAIL, ERROR, TIMEOUT or UNPARSED, from the exit status and the figure lines.
result() {
  local dir=$1 status
  status=$(cat "$dir/status" 2> /dev/null) || { echo ERROR; return; }
  case $status in
    124) echo TIMEOUT; return ;;
    0 | 1) ;;
    *) echo ERROR; return ;;
  esac
  local failed=0 name
  for name in $FIGURES; do
    [ -n "$(value "$dir" "$name")" ] || { echo UNPARSED; return; }
    [ "$(verdict "$dir" "$name")" = FAIL ] && failed=1
  done
  grep -q "^FLAT TIMING .* \(PASS\|FAIL\)$" "$dir/flat_timing.log" || { echo UNPARSED; return; }
  if [ "$failed" != "$status" ]; then
    echo UNPARSED
  elif [ "$failed" = 1 ]; then
    echo FAIL
  else
    echo PASS
  fi
}

# Column widths of the summary, in the order of FIGURES.
width() {
  case $1 in
    setup_tns | hold_tns) echo 13 ;;
    setup_wns | hold_wns) echo 11 ;;
    lane_skew) echo 9 ;;
    *) echo 10 ;;
  esac
}

# EVERY MODE AND CORNER
all() {
  local out=$1 mode corner
  check_inputs
  mkdir -p "$out"
  for mode in $FLAT_MODES; do
    for corner in $FLAT_CORNERS; do
      while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do
        wait -n
      done
      echo "flat timing: $mode $corner started"
      run "$out/${mode}_$corner" "$mode" "$corner" constraints/volcano_ppu.$mode.sdc \
        constraints/ppu_lane.$mode.sdc &
    done
  done
  wait

  local failed=0 dir state name number
  {
    printf "%-6s %-6s %11s %13s %11s %13s %10s %9s %10s %10s %8s %s\n" mode corner "setup WNS" "setup TNS" \
      "hold WNS" "hold TNS" insertion "lane skew" "top spread" "clk slew" seconds result
    for mode in $FLAT_MODES; do
      for corner in $FLAT_CORNERS; do
        dir=$out/${mode}_$corner
        state=$(result "$dir")
        [ "$state" = PASS ] || failed=1
        printf "%-6s %-6s" "$mode" "$corner"
        for name in $FIGURES; do
          number=$(value "$dir" "$name")
          printf " %*s" "$(width "$name")" "${number:--}"
        done
        printf " %8s %s\n" "$(cat "$dir/seconds" 2> /dev/null || echo -)" "$state"
      done
    done
    if grep -l "^NOT A SIGN-OFF FIGURE" "$out"/*/flat_timing.log > /dev/null 2>&1; then
      echo "NOT A SIGN-OFF FIGURE: at least one run was timed without extracted parasitics"
    fi
  } > "$out/summary.txt"
  cat "$out/summary.txt"
  if [ "$failed" = 1 ]; then
    echo "flat timing: FAIL (logs in $out/MODE_CORNER/flat_timing.log)"
    exit 1
  fi
  echo "flat timing: PASS"
}

# FAILING INPUTS
# The functional SDCs with their period cut to 500 ps must fail setup by exactly the cut and leave
# hold as it was, and the top's SPEF given for the lanes must be refused for naming the wrong design.
fails() {
  local out=$1
  check_inputs
  [ -n "$FLAT_TOP_SPEF" ] || die "the wrong-SPEF case needs FLAT_TOP_SPEF"
  rm -rf "$out"
  mkdir -p "$out"
  local func=constraints/volcano_ppu.func.sdc lane_func=constraints/ppu_lane.func.sdc

  # The lane's copy is cut as well, since its clock must be the top's.
  local period cut=500 level
  period=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' $func)
  [ -n "$period" ] || die "no clock period in $func"
  for level in volcano_ppu ppu_lane; do
    sed "s/-period $period /-period $cut /" constraints/$level.func.sdc > "$out/$level.func_$cut.sdc"
    grep -q "^create_clock .*-period $cut " "$out/$level.func_$cut.sdc" || die "period of $level not cut"
  done
  run "$out/reference" func TT $func $lane_func &
  run "$out/period" func TT "$out/volcano_ppu.func_$cut.sdc" "$out/ppu_lane.func_$cut.sdc" &
  wait
  FLAT_LANE_SPEF=$FLAT_TOP_SPEF run "$out/spef" func TT $func $lane_func

  local caught=0 setup setup_cut hold hold_cut moved=""
  setup=$(value "$out/reference" setup_wns)
  setup_cut=$(value "$out/period" setup_wns)
  hold=$(value "$out/reference" hold_wns)
  hold_cut=$(value "$out/period" hold_wns)
  echo "period $period ps: setup WNS ${setup:--} ps, hold WNS ${hold:--} ps ($(result "$out/reference"))"
  echo "period $cut ps: setup WNS ${setup_cut:--} ps, hold WNS ${hold_cut:--} ps ($(result "$out/period"))"
  if [ -n "$setup" ] && [ -n "$setup_cut" ]; then
    moved=$(awk -v a="$setup_cut" -v b="$setup" 'BEGIN { printf "%.2f", a - b }')
  fi
  if [ "$(result "$out/period")" = FAIL ] && [ "$(verdict "$out/period" setup_wns)" = FAIL ] \
    && [ -n "$moved" ] && [ -n "$hold" ] && [ "$hold" = "$hold_cut" ] \
    && awk -v m="$moved" -v c=$cut -v p="$period" 'BEGIN { d = m - (c - p); exit !(d < 0.05 && d > -0.05) }'
  then
    echo "caught: the $cut ps period moves setup WNS by $moved ps to a failure and leaves hold as it was"
    caught=$((caught + 1))
  else
    echo "missed: the $cut ps period (setup WNS moved by ${moved:--} ps)"
  fi

  if [ "$(cat "$out/spef/status" 2> /dev/null)" = 2 ] \
    && grep -qx "ERROR: SPEF $FLAT_TOP_SPEF is for volcano_ppu, not ppu_lane" "$out/spef/flat_timing.log"; then
    echo "caught: the top's SPEF given for the lanes is refused"
    caught=$((caught + 1))
  else
    echo "missed: the top's SPEF given for the lanes"
  fi

  if [ "$caught" != 2 ]; then
    echo "flat timing fails: FAIL, $caught of 2 bad inputs caught (logs in $out)"
    exit 1
  fi
  echo "flat timing fails: PASS, both bad inputs caught"
}

# PLACED VIEWS
# placed ODB STEM: a netlist and a placement estimate of its parasitics, for runs before the final
# views exist. Neither gives a sign-off figure.
placed() {
  local odb=$1 stem=$2
  [ -f "$odb" ] || die "$odb is missing"
  mkdir -p "$(dirname "$stem")"
  cat > "$stem.tcl" << EOF
read_db $odb
suppress_message STA 1212
foreach library [glob $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*.lib*] {
  read_liberty \$library
}
foreach library {$FLAT_MACRO_LIBS} {
  read_liberty \$library
}
source $FLOW_HOME/platforms/asap7/setRC.tcl
write_verilog $stem.v
estimate_parasitics -placement -spef_file $stem.spef
EOF
  openroad -no_init -no_splash -threads 1 -exit "$stem.tcl" > "$stem.log" 2>&1 \
    || die "openroad failed, see $stem.log"
  [ -s "$stem.v" ] && [ -s "$stem.spef" ] || die "no netlist or SPEF written, see $stem.log"
  # The mark tells the timing run that these parasitics are no extraction.
  sed -i '1a // placement estimate' "$stem.spef"
  echo "flat timing: wrote $stem.v and $stem.spef"
}

case ${1:-} in
  all) all "${2:?output folder}" ;;
  fails) fails "${2:?output folder}" ;;
  placed) setting FLOW_HOME; setting FLAT_MACRO_LIBS; placed "${2:?odb}" "${3:?output stem}" ;;
  *) die "usage: $0 all DIR | fails DIR | placed ODB STEM" ;;
esac
