#!/bin/sh
# Build and run the ring and SRAM wrapper unit benches in Verilator
# Usage: run_ring_unit.sh ring|wrappers [build directory] [seed]
set -eu

bench=${1:?usage: run_ring_unit.sh ring|wrappers [build directory] [seed]}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${2:-$root/build/ring}/$bench
seed=${3:-1}

command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 2; }

case $bench in
    ring)
        sources="$root/rtl/ring.v $root/rtl/sync_cell.v $root/rtl/reset_sync.v $root/rtl/clock_gate.v"
        kit="sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v"
        ;;
    wrappers)
        sources="$root/rtl/sram_sp_512x64.v $root/rtl/sram_tp_512x32.v"
        kit="sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
             sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
             sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        ;;
    *)
        echo "FAIL unknown bench $bench"
        exit 2
        ;;
esac

# Kit models are read in place
models=""
for file in $kit; do
    path=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/$file
    [ -f "$path" ] || { echo "FAIL missing kit model $path"; exit 2; }
    models="$models $path"
done

mkdir -p "$build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${bench}_tb" -Mdir "$build/obj" \
    "$root/tests/unit/${bench}_tb.sv" $sources $models > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "FAIL build of $bench bench"; exit 1; }

status=0
timeout 120 "$build/obj/V${bench}_tb" +verilator+seed+"$seed" > "$build/sim.log" 2>&1 || status=$?
grep -E 'FAIL|sweep|commits' "$build/sim.log" || true
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
echo "${result:-no result line}"
[ "$status" -eq 0 ] || { echo "FAIL $bench bench exited with $status"; exit 1; }
case $result in
    *" passed, 0 failed") [ "${result%% *}" -gt 0 ] || exit 1 ;;
    *) exit 1 ;;
esac
