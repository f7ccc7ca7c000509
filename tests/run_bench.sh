#!/bin/sh
# Build the testbench with Verilator and run one set of plusargs
#
#   tests/run_bench.sh +test=workload
#   NO_BUILD=1 tests/run_bench.sh +test=qp_sweep +gaps=30 +seed=1
#
# The SRAM macros take the PDK's functional models and the clock gate cell the
# model in tb/. Output goes to build/tb/, or to $BENCH_OUT.

set -e
cd "$(dirname "$0")/.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

# RTL in the order of design.json when it exists
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl=$(ls rtl/*.sv)
fi

# build
if [ -z "$NO_BUILD" ]; then
  echo "building the testbench in $out/obj"
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
    --x-initial unique --x-assign unique \
    --top-module zunyite_imd_tb --Mdir "$out/obj" -o zunyite_imd_tb \
    -y "$sram" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/sg13g2_slgcp_1.v $rtl tb/zunyite_imd_tb.sv > "$out/build.log" 2>&1 || {
    grep -m 20 "%Error" "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
  }
fi

# run, with the clock period last as the sign-off runs do
name=$(echo "$*" | tr -d '+' | tr ' ' ',')
log="$out/run.${name:-default}.log"
echo "running $* into $log"
"$out/obj/zunyite_imd_tb" +verilator+seed+1 "$@" +period_ns=7.5 > "$log" 2>&1 || true
grep -E "^(ERROR|FIGURE|BENCH)" "$log" | tail -45
grep -q "^BENCH PASS" "$log"
