#!/bin/sh
# Control unit test: builds and runs ctl_unit_tb at nine and five lanes.
# Usage: tb/unit/run_unit.sh [lanes ...], from the repository root.
# Output goes to build/rtl_ctl/, or to $UNIT_OUT.
set -e
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x48.sv rtl/sram_1p_64x64.sv
     rtl/sram_2p_256x32.sv rtl/inbuf.sv rtl/ingest.sv rtl/sched.sv rtl/bank_pair_select.sv rtl/nbr_store.sv rtl/axi_regs.sv rtl/zunyite_imd.sv"
models="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
status=0
for lanes in ${*:-9 5}; do
  out=${UNIT_OUT:-build/rtl_ctl}/unit_$lanes
  mkdir -p $out
  echo "unit test, $lanes lanes: building in $out"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
    --top-module ctl_unit_tb -GLANES=$lanes --Mdir $out -o unit \
    tb/unit/sg13g2_slgcp_1.sv $models tb/unit/block_path_stand_in.sv $rtl tb/unit/ctl_unit_tb.sv > $out/build.log 2>&1
  echo "unit test, $lanes lanes: running"
  $out/unit > $out/run.log 2>&1 || true
  grep "FAIL\|PASS\|pair .* starts" $out/run.log || true
  grep -q "^UNIT PASS" $out/run.log || status=1
done
exit $status
