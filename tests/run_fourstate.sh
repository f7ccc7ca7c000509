#!/bin/sh
# Four-state check of the control outputs with Icarus Verilog
#
#   tests/run_fourstate.sh                  the RTL of design.json
#   tests/run_fourstate.sh --rtl LIST       other RTL files, one path a line
#   tests/run_fourstate.sh --netlist LIST   a netlist and its cell models, one path a line
#
# Output goes to build/fourstate/ unless OUT is set.

set -e
cd "$(dirname "$0")/.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${OUT:-build/fourstate}
mode=rtl
list=

case "$1" in
  "") ;;
  --rtl|--netlist)
    mode=${1#--}
    list=$2
    [ -n "$list" ] || { echo "fourstate: $1 needs a file list"; exit 1; }
    [ -f "$list" ] || { echo "fourstate: file list $list not found"; exit 1; } ;;
  *) echo "fourstate: unknown option $1"; exit 1 ;;
esac

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "fourstate: $tool not found"; exit 1; }
done
mkdir -p "$out"

# collect the design files
if [ -n "$list" ]; then
  files=$(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$list" | sed "s|\$PDK_ROOT|${PDK_ROOT:-/opt/pdk}|g" | tr '\n' ' ')
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
[ -n "$files" ] || { echo "fourstate: no design files"; exit 1; }
for file in $files; do
  [ -f "$file" ] || { echo "fourstate: $file not found"; exit 1; }
done

# Write RTL out as plain Verilog first, because Icarus cannot read its unpacked array
# parameters. A netlist is simulated as it is.
if [ $mode = rtl ]; then
  echo "fourstate: converting $(echo $files | wc -w) RTL files with Yosys into $out/rtl.v"
  yosys -q -l "$out/convert.log" -p "read_verilog -sv -lib tests/fourstate/boxes.v; \
    read_slang -j 1 --top zunyite_imd --ignore-assertions $files; hierarchy -top zunyite_imd; \
    bwmuxmap; write_verilog -noattr $out/rtl.v" > /dev/null || {
    echo "fourstate: conversion failed, see $out/convert.log"
    exit 1
  }
  design="tb/sg13g2_slgcp_1.v $out/rtl.v"
else
  design=$files
fi

# build and run
echo "fourstate: compiling with Icarus Verilog ($mode)"
iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s zunyite_imd_fourstate_tb \
  -y "$sram" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $design tests/fourstate/zunyite_imd_fourstate_tb.v > "$out/compile.log" 2>&1 || {
  head -20 "$out/compile.log"
  echo "fourstate: compile failed, see $out/compile.log"
  exit 1
}
echo "fourstate: running into $out/run.log"
vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
grep -E "^(ERROR|fourstate)" "$out/run.log" | tail -30
tail -n 3 "$out/run.log" | grep -q "^fourstate: 1 passed, 0 failed" || {
  echo "fourstate: failed, see $out/run.log"
  exit 1
}
