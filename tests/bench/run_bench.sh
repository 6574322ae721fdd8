#!/usr/bin/env bash
# Build the top-level testbench and run some or all of its runs
#
# usage: tests/bench/run_bench.sh [-s SYMBOLS] [-t TOP_FILE] [-j JOBS] [RUN ...]
#   -s 2|3|4   build with that SYMBOLS_PER_CYCLE default (a copy of the RTL under build/)
#   -t FILE    use FILE in place of rtl/woldgate_tap.sv (for example a stand-in top)
#   -m FILE    add a model file to the build (repeatable)
#   -j JOBS    runs at a time (default 4)
#   RUN        workload latency deskew resets config errors review cable_skew lane_stop (default: all)

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

symbols=4
top_file=""
jobs=4
extra_models=()
while getopts "s:t:m:j:" option; do
  case $option in
    s) symbols=$OPTARG ;;
    t) top_file=$OPTARG ;;
    m) extra_models+=("$OPTARG") ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload latency deskew resets config errors review cable_skew lane_stop)
fi

case $symbols in
  2|3|4) ;;
  *) echo "SYMBOLS_PER_CYCLE must be 2, 3 or 4" >&2; exit 2 ;;
esac

work=build/tb/s$symbols
mkdir -p "$work"

# copy the RTL, changing only the top's parameter default when asked
echo "== preparing RTL for SYMBOLS_PER_CYCLE = $symbols"
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
if [ -n "$top_file" ]; then
  cp "$top_file" "$work/rtl/woldgate_tap.sv"
fi
if [ "$symbols" != 4 ]; then
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+SYMBOLS_PER_CYCLE[[:space:]]*=[[:space:]]*)4/\1$symbols/" \
    "$work/rtl/woldgate_tap.sv"
  if ! grep -Eq "SYMBOLS_PER_CYCLE[[:space:]]*=[[:space:]]*$symbols" "$work/rtl/woldgate_tap.sv"; then
    echo "could not set SYMBOLS_PER_CYCLE in the copy of woldgate_tap.sv" >&2
    exit 1
  fi
fi

# package first, then the rest of the RTL, the macro models and the testbench
sources=("$work/rtl/woldgate_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$file" = "$work/rtl/woldgate_pkg.sv" ] || sources+=("$file")
done
sources+=(models/*.sv "${extra_models[@]}" tb/woldgate_tb_lane.sv tb/elastic_buffer_check.sv tb/woldgate_tap_tb.sv)

echo "== building with Verilator"
build_start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module woldgate_tap_tb \
  -Mdir "$work/obj" -j 4 -o woldgate_tap_tb "${sources[@]}" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "build failed, see $work/build.log" >&2
  exit 1
}
echo "   built in $(( $(date +%s) - build_start )) s"

# Verilator's runtime adds its own report lines, starting with "- ", after the bench's last line.
verdict_of() {
  grep -v '^- ' "$1" | tail -1
}

# run, a few at a time
run_one() {
  local run=$1
  local log=$work/$run.log
  local start
  start=$(date +%s.%N)
  "$work/obj/woldgate_tap_tb" "+test=$run" "+period_ns=0.6779" > "$log" 2>&1 || true
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict
  verdict=$(verdict_of "$log")
  printf "%-10s %-11s %6.1f s  %s\n" "$run" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
}

echo "== running ${runs[*]}"
pids=()
for run in "${runs[@]}"; do
  run_one "$run" &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done
wait

status=0
for run in "${runs[@]}"; do
  grep "elastic buffer of link .*: fill" "$work/$run.log" | sed "s/^/$run: /" || true
  if [ "$(verdict_of "$work/$run.log")" != "BENCH PASS" ]; then
    status=1
    echo "-- $run failed, first errors from $work/$run.log:"
    grep -m 8 "ERROR" "$work/$run.log" || tail -5 "$work/$run.log"
  fi
done
exit $status
