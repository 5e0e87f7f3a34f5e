#!/usr/bin/env bash
# Unit tests of backing_bank, write_overflow, the two together and dead_write_filter (Icarus)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/backing/unit
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$root"

# Each test must print its PASS line; a missing line fails like an error.
run_test() {
  local test=$1
  shift
  local log=$build/$test.log
  iverilog -g2012 -o "$build/$test.vvp" "tests/unit/$test.sv" "$@" "$kit_cells" >"$log" 2>&1 \
    || { cat "$log"; echo "$test: FAIL (build)"; return 1; }
  timeout 600 vvp -n "$build/$test.vvp" >>"$log" 2>&1 \
    || { tail -n 40 "$log"; echo "$test: FAIL"; return 1; }
  grep -q "^$test: PASS" "$log" || { tail -n 40 "$log"; echo "$test: FAIL (no PASS line)"; return 1; }
  grep "^$test: PASS" "$log"
}

status=0
run_test backing_bank_test rtl/backing_bank.sv rtl/clock_gate.sv rtl/sram_64x64_1r1w.sv tb/model/fakeregfile_64x64.v || status=1
run_test write_overflow_test rtl/write_overflow.sv rtl/clock_gate.sv || status=1
run_test write_path_test rtl/write_overflow.sv rtl/backing_bank.sv rtl/clock_gate.sv rtl/sram_64x64_1r1w.sv tb/model/fakeregfile_64x64.v || status=1
run_test dead_write_filter_test rtl/dead_write_filter.sv || status=1
exit $status
