#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/unit/correction}
mkdir -p "$out"

# VECTORS
for scenario in sequence modes sizes tall reset raw wide; do
    python3 tests/unit/correction_vectors.py --out "$out/vectors/$scenario" --scenario "$scenario" \
        || { echo "vectors for $scenario failed"; exit 1; }
done

# BUILD
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module correction_tb \
    -Wno-fatal -Wno-WIDTH --Mdir "$out/obj" -o correction_tb \
    rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
    rtl/tile_weights.sv rtl/cal_fetch.sv rtl/demura.sv rtl/overdrive.sv rtl/frame_writeback.sv \
    rtl/frame_prefetch.sv rtl/pixel_output.sv tests/unit/correction_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; exit 1; }

# RUNS
# Percentages are the share of cycles in which pix_ready, the fabric's ready
# and response offers, and fs_wr_ready are high; latency is the spread of
# read latencies in cycles.
runs=(
    "sequence +seed=1"
    "sequence +seed=2 +ready=50 +fabric=40 +write=50 +latency=200"
    "modes +seed=3 +ready=70 +decoder=30 +fabric=60 +write=30 +latency=60"
    "modes +seed=4 +ready=100 +decoder=0 +fabric=100 +write=100 +latency=0"
    "sizes +seed=5"
    "sizes +seed=6 +ready=60 +decoder=10 +fabric=50 +write=60 +latency=300"
    "tall +seed=7 +ready=100 +decoder=0 +latency=1000"
    "reset +seed=8 +ready=70 +decoder=20 +fabric=60 +write=40 +latency=60"
    "raw +seed=9"
    "wide +seed=10 +ready=40 +fabric=100 +write=100 +latency=1500 +decoder=0"
    "wide +seed=11 +ready=100 +decoder=0 +fabric=100 +write=100 +latency=900"
)
passed=0
failed=0
for run in "${runs[@]}"; do
    read -r scenario args <<< "$run"
    log="$out/${scenario}_${args//[ +=]/_}.log"
    # shellcheck disable=SC2086
    "$out/obj/correction_tb" "+vectors=$out/vectors/$scenario" $args > "$log" 2>&1
    if [ "$(grep -c '^BENCH FAIL' "$log")" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
        passed=$((passed + 1))
        echo "pass  $run"
    else
        failed=$((failed + 1))
        echo "FAIL  $run"
        grep -m 3 'BENCH FAIL' "$log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
