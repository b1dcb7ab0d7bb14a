#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/unit}
mkdir -p "$out"

declare -A sources=(
  [rate_buffer_tb]="rtl/rate_buffer.sv rtl/sram_256x64.sv rtl/models/fakeram_256x64.sv"
  [stream_ingress_tb]="rtl/stream_ingress.sv rtl/rate_buffer.sv rtl/sram_256x64.sv rtl/models/fakeram_256x64.sv"
  [config_ring_tb]="rtl/config_ring.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/models/ICGx1_ASAP7_75t_R.sv"
)

passed=0
failed=0
for bench in rate_buffer_tb stream_ingress_tb config_ring_tb; do
  log=$out/$bench.log
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal --Mdir "$out/$bench" --top-module "$bench" -o sim \
      "tests/unit/$bench.sv" ${sources[$bench]} > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: does not build, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  "$out/$bench/sim" > "$log" 2>&1
  if grep -q "^PASS $bench\$" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench, see $log"
    grep -m 5 -E "^(ERROR|FAIL)" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
