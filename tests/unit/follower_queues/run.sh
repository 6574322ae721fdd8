#!/usr/bin/env bash
# Follower and queue unit test at 4, 3 and 2 symbols a cycle
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD:-$root/build/follower}
seed=${SEED:-1}
mkdir -p "$build"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

sources=(
  "$rtl/woldgate_pkg.sv"
  "$rtl/link_follower.sv"
  "$rtl/record_queue.sv"
  "$rtl/link_queues.sv"
  "$rtl/ram_256x64.sv"
  "$rtl/ram_128x64.sv"
  "$rtl/clock_gate.sv"
  "$root/models/clock_gate_cell.sv"
  "$root/models/fakeram_256x64.sv"
  "$root/models/fakeram7_128x64.sv"
)

# map the control bank onto its model when the wrapper names the macro differently
macro=$(sed -n 's/^ *\(fakeram[a-z0-9_]*\) u_macro.*/\1/p' "$rtl/ram_128x64.sv")
if [ "$macro" != "fakeram7_128x64" ]; then
  echo "note: ram_128x64 instantiates $macro, mapped onto the fakeram7_128x64 model"
  cat > "$build/macro_map.sv" <<MAP
// Macro name map
module $macro (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  fakeram7_128x64 u_model (.*);
endmodule
MAP
  sources+=("$build/macro_map.sv")
fi

status=0
for symbols in 4 3 2; do
  work="$build/s$symbols"
  echo "building at $symbols symbols a cycle"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "${BUILD_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
      -GSYMBOLS_PER_CYCLE=$symbols --top-module follower_queues_tb \
      -Mdir "$work" -o follower_queues_tb \
      "${sources[@]}" "$here/sram_read_check.sv" "$here/follower_queues_tb.sv" > "$work.build.log" 2>&1; then
    echo "FAIL: build at $symbols symbols, see $work.build.log"
    status=1
    continue
  fi
  echo "running at $symbols symbols a cycle"
  "$work/follower_queues_tb" +seed=$seed | tee "$work.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q '^PASSED' "$work.log"; then
    echo "FAIL: $symbols symbols a cycle"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "follower and queue tests passed"
else
  echo "follower and queue tests FAILED"
fi
exit $status
