#!/usr/bin/env bash
# Lane link unit tests
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$repo/build/lanelink}"
rtl="${RTL_DIR:-$repo/rtl}"

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL: verilator not found" >&2
  exit 1
fi

sources=(
  "$rtl/woldgate_pkg.sv"
  "$rtl/synchronizer.sv"
  "$rtl/reset_sync.sv"
  "$rtl/stamp_counter.sv"
  "$rtl/settings_sender.sv"
  "$rtl/settings_receiver.sv"
  "$rtl/elastic_buffer.sv"
  "$rtl/lane_front_end.sv"
  "$rtl/lane_link.sv"
  "$here/lane_link_tb.sv"
)

# build the bench
echo "building the lane link bench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_link_tb -Mdir "$build/obj" -o lane_link_tb \
  "${sources[@]}" > "$build/verilator.log" 2>&1 || {
  tail -n 30 "$build/verilator.log"
  echo "FAIL: build"
  exit 1
}

# run each clock setting
status=0
while read -r name period lane_phase core_phase seed; do
  echo "run $name: lane period $period ps"
  if "$build/obj/lane_link_tb" "+lane_period=$period" "+lane_phase=$lane_phase" \
      "+core_phase=$core_phase" "+seed=$seed" > "$build/$name.log" 2>&1 \
      && grep -q '^PASS' "$build/$name.log"; then
    grep -E '^(checked|window|stand-in writer: [0-9]|PASS)' "$build/$name.log" | sed 's/^/  /'
  else
    grep -E 'FAIL|Error|fatal' "$build/$name.log" | head -n 20 | sed 's/^/  /'
    echo "  FAIL: $name (log in $build/$name.log)"
    status=1
  fi
done <<'RUNS'
fast 3998.8 1234.5 0.0 1
slow 4001.2 321.7 250.3 2
nominal 4000.0 2999.9 77.7 3
RUNS

if [ "$status" -ne 0 ]; then
  echo "lane link unit tests FAILED"
  exit 1
fi
echo "lane link unit tests passed"
