#!/usr/bin/env bash
# Stamp counter unit test, run past 2^25 core cycles
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/stamp_counter}
sim=${SIM_RUN:-$root/tools/sim_run.sh}
export SIM_THREADS=${SIM_THREADS:-1}

test -f "$rtl/stamp_counter.sv" || { echo "FAIL: no $rtl/stamp_counter.sv"; exit 1; }
mkdir -p "$build"

# list the sources
cat > "$build/files.f" <<LIST
$rtl/stamp_counter.sv
$here/stamp_counter_tb.sv
LIST

echo "stamp counter: simulating in $build"
start=$(date +%s)
bash "$sim" stamp_counter_tb "$build/files.f" "$build/sim.log"
status=$?
grep -E '^(stamp counter|count |checked|FAIL|PASS)' "$build/sim.log" | sed 's/^/  /'
if [ $status -ne 0 ] || ! grep -q '^PASS' "$build/sim.log"; then
  echo "stamp counter unit test FAILED (exit $status, log in $build/sim.log)"
  exit 1
fi
echo "stamp counter unit test passed in $(( $(date +%s) - start )) s"
