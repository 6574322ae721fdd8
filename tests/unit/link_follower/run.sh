#!/usr/bin/env bash
# Link follower unit test at 4, 3 and 2 symbols a cycle
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/link_follower}
sim=${SIM_RUN:-$root/tools/sim_run.sh}
seed=${SEED:-1}
export SIM_THREADS=${SIM_THREADS:-1}

for file in woldgate_pkg.sv link_follower.sv; do
  test -f "$rtl/$file" || { echo "FAIL: no $rtl/$file"; exit 1; }
done

status=0
for symbols in 4 3 2; do
  work="$build/s$symbols"
  mkdir -p "$work"
  cat > "$work/files.f" <<LIST
-GSYMBOLS_PER_CYCLE=$symbols
$rtl/woldgate_pkg.sv
$rtl/link_follower.sv
$here/link_follower_tb.sv
+seed=$seed
LIST
  echo "link follower at $symbols symbols a cycle"
  bash "$sim" link_follower_tb "$work/files.f" "$work/sim.log"
  result=$?
  grep -E '^(link follower|S=|FAIL|PASS)' "$work/sim.log" | head -n 16 | sed 's/^/  /'
  if [ $result -ne 0 ] || ! grep -q '^PASS' "$work/sim.log"; then
    echo "  FAIL: $symbols symbols a cycle (log in $work/sim.log)"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "link follower unit test FAILED"
  exit 1
fi
echo "link follower unit test passed"
