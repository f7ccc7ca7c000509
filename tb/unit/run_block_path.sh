#!/bin/bash
# Run the block path unit test at nine and five lanes, into build/rtl_dp/ or $UNIT_OUT
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_OUT:-build/rtl_dp}/unit
mkdir -p "$out"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="rtl/block_path.sv rtl/pred_gen.sv rtl/cost_lane.sv rtl/mode_sel.sv rtl/fwd_quant.sv rtl/inv_recon.sv rtl/coef_out.sv rtl/recon_out.sv rtl/clock_gate.sv"
seeds=${SEEDS:-"1 2"}
status=0

for lanes in 9 5; do
    echo "building the block path test with $lanes lanes"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --assert \
        -GMODE_LANES=$lanes --top-module block_path_tb --Mdir $out/obj_$lanes \
        tb/unit/block_path_tb.sv $rtl -v $kit/sg13g2_stdcell.v -v $kit/sg13g2_udp.v > $out.build_$lanes.log 2>&1 \
        || { echo "build failed, see $out.build_$lanes.log"; exit 1; }
    for seed in $seeds; do
        python3 tb/unit/block_path_vectors.py --seed $seed --out $out/vectors_$seed
        log=$out/run_${lanes}_$seed.log
        $out/obj_$lanes/Vblock_path_tb +vectors=$out/vectors_$seed | tee $log | grep -v "^cycle"
        grep -q "BLOCK PATH PASS" $log || status=1
    done
done
exit $status
