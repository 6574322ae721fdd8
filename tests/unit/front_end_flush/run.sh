#!/usr/bin/env bash
# Lane front end unit test: no words offered while the elastic buffer flushes
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/front_end_flush}
sim=${SIM_RUN:-$root/tools/sim_run.sh}
export SIM_THREADS=${SIM_THREADS:-1}

for file in woldgate_pkg.sv lane_front_end.sv; do
  test -f "$rtl/$file" || { echo "FAIL: no $rtl/$file"; exit 1; }
done
mkdir -p "$build"

status=0
for seed in 1 2 3; do
  work="$build/seed$seed"
  mkdir -p "$work"
  cat > "$work/files.f" <<LIST
$rtl/woldgate_pkg.sv
$rtl/lane_front_end.sv
$here/front_end_flush_tb.sv
+seed=$seed
LIST
  echo "front end flush, seed $seed"
  bash "$sim" front_end_flush_tb "$work/files.f" "$work/sim.log"
  result=$?
  grep -E '^(front end|forwarding|[0-9]+ words|FAIL|PASS)' "$work/sim.log" | head -n 12 | sed 's/^/  /'
  if [ $result -ne 0 ] || ! grep -q '^PASS' "$work/sim.log"; then
    echo "  FAIL: seed $seed (log in $work/sim.log)"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "front end flush unit test FAILED"
  exit 1
fi
echo "front end flush unit test passed"
