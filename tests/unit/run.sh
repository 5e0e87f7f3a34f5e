#!/usr/bin/env bash
# Unit benches of the wrappers, the register block, the counters and the handshakes

set -u
cd "$(dirname "$0")/../.."

out=build/infra/unit
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro_model=tb/model/fakeregfile_64x64.v
mkdir -p "$out"

# Tools and models
status=0
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    status=1
  fi
done
for file in "$kit_cells" "$macro_model"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    status=1
  fi
done
[ "$status" -eq 0 ] || exit 1

# Bench name, then the RTL modules it needs. A bench kept in another
# bench's file is named as bench@file.
benches=(
  "sync_2ff_tb sync_2ff"
  "reset_sync_tb reset_sync"
  "clock_gate_tb clock_gate"
  "sram_64x64_1r1w_tb sram_64x64_1r1w"
  "toggle_handshake_tb toggle_sender toggle_receiver sync_2ff"
  "event_counters_tb event_counters toggle_receiver sync_2ff clock_gate"
  "ahb_regs_tb ahb_regs event_counters reset_sync toggle_sender toggle_receiver sync_2ff clock_gate"
  "ahb_regs_power_up_tb@ahb_regs_tb ahb_regs event_counters reset_sync toggle_sender toggle_receiver sync_2ff clock_gate"
)

# A run passes only if it compiles, ends in time, and its last line is BENCH PASS.
# The kit's cell model makes Icarus print 'sorry: ifnone' notes, which we drop.
for entry in "${benches[@]}"; do
  read -r bench modules <<<"$entry"
  file=${bench#*@}
  bench=${bench%@*}
  sources=()
  for module in $modules; do
    sources+=("rtl/$module.sv")
  done

  if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "tests/unit/$file.sv" "${sources[@]}" \
       "$macro_model" "$kit_cells" >"$out/$bench.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/$bench.compile.log"
    echo "FAIL: $bench does not compile"
    status=1
    continue
  fi

  timeout 180 vvp -n "$out/$bench.vvp" >"$out/$bench.log" 2>&1
  code=$?
  last=$(grep -v '\$finish called' "$out/$bench.log" | tail -n 1)
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^ERROR" "$out/$bench.log"; then
    grep "ERROR\|BENCH" "$out/$bench.log" | head -n 20
    echo "FAIL: $bench (exit $code, see $out/$bench.log)"
    status=1
  else
    echo "pass: $bench"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit "$status"
