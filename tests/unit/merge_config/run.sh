#!/bin/sh
# Build and run the merge and configuration unit tests. RTL_DIR and BUILD_DIR may be overridden.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/merge/unit}
seed=${SEED:-1}

command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }
for file in woldgate_pkg.sv merge.sv time_record.sv config_unit.sv; do
  test -f "$rtl/$file" || { echo "run.sh: missing $rtl/$file" >&2; exit 1; }
done

echo "run.sh: building with verilator in $build"
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module testbench -Mdir "$build" -o testbench \
  "$rtl/woldgate_pkg.sv" "$rtl/merge.sv" "$rtl/time_record.sv" "$rtl/config_unit.sv" \
  "$here/merge_test.sv" "$here/time_record_test.sv" "$here/config_unit_test.sv" \
  "$here/sources_test.sv" "$here/testbench.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "run.sh: FAIL, build failed"
  exit 1
}

echo "run.sh: running with seed $seed"
status=0
"$build/testbench" "+verilator+seed+$seed" | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "testbench: PASS" "$build/run.log"; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
