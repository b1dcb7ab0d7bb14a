#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/unit/slice_decoder}
mkdir -p "$out"

# VECTORS
python3 tests/unit/slice_decoder_vectors.py "$out/vectors" > "$out/vectors.log" \
    || { tail -n 20 "$out/vectors.log"; exit 1; }

# BUILD
# Unknown start values are randomized, as in gate-level simulation.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module slice_decoder_tb --Mdir "$out/obj" -o slice_decoder_tb \
    rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x256.sv rtl/clock_gate.sv rtl/sram_256x256.sv \
    rtl/substream_demux.sv rtl/slice_decoder_entropy.sv rtl/slice_decoder_rate.sv rtl/slice_decoder_recon.sv \
    rtl/slice_decoder_line.sv rtl/slice_decoder.sv rtl/color_convert.sv \
    tests/unit/slice_decoder_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; exit 1; }

# RUNS
# stall_pct is the share of cycles that start an outside stall burst, and
# arrive_pct the chance that a word reaches a rate buffer's read-ahead.
runs=(
    "mixed +seed=1"
    "mixed +seed=2 +stall_pct=30 +arrive_pct=40"
    "mixed +seed=7 +stall_pct=15 +reset_at=300"
    "tight +seed=3 +stall_pct=10 +arrive_pct=25"
    "escape +seed=4 +stall_pct=20"
    "escape +seed=9 +arrive_pct=15"
    "corrupt +seed=5 +stall_pct=20 +arrive_pct=60"
    "flat +seed=8 +arrive_pct=15"
    "ones +seed=10 +stall_pct=10"
    "wide +seed=6 +stall_pct=5 +arrive_pct=70"
    "tall +seed=11 +stall_pct=3 +arrive_pct=80"
)
passed=0
failed=0
for run in "${runs[@]}"; do
    read -r vectors args <<< "$run"
    log="$out/${vectors}_${args//[ +=]/_}.log"
    # shellcheck disable=SC2086
    "$out/obj/slice_decoder_tb" +verilator+rand+reset+2 "+case=$out/vectors/$vectors" $args > "$log" 2>&1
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
