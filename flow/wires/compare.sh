#!/bin/sh
# Wire estimates against sign-off extraction
set -e
build=$1
rerun=$2
work=$3
run=$4
mkdir -p "$work/$run"

# Measure routed wires and pick the nets and endpoints
if [ ! -f "$work/wires.json" ]; then
    echo "compare: measuring routed wires"
    python3 flow/wires/lengths.py "$build/final.def" "$rerun/parasitics/slow_1p08V_125C.spef" \
        "$rerun/timing/func/slow_1p08V_125C/sta.tsv" "$work"
fi

# Time the nets and paths with this tree's estimates
echo "compare: timing with this tree's estimates"
PDK_ROOT=${PDK_ROOT:-/opt/pdk} FUNC_SDC=flow/constraints/zunyite_imd.func.sdc ODB="$build/final.odb" \
    SPEF="$rerun/parasitics/slow_1p08V_125C.spef" WORK_DIR="$work" OUT_DIR="$work/$run" \
    openroad -no_init -no_splash -exit -threads 4 flow/wires/compare.tcl > "$work/$run/compare.log" 2>&1
echo "compare: wrote $work/$run/compare.tsv"
