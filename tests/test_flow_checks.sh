#!/bin/bash
# Flow stops on bad inputs through placement
set -u
cd "$(dirname "$0")/.."
build=build/zunyite_imd
scratch=build/tests
mkdir -p "$scratch"
export REPORT_DIR=$scratch/reports
openroad="openroad -no_init -no_splash -exit -threads 8"
failures=0

# Run a stage on a bad input and expect it to stop with a message
expect_stop() {
    local name=$1 stage=$2 input=$3 sdc=$4 message=$5
    echo "test: $name"
    FUNC_SDC=$sdc STAGE_INPUT=$input STAGE_OUTPUT=$scratch/$name.odb \
        $openroad flow/stages/$stage.tcl > "$scratch/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$message" "$scratch/$name.log"; then
        echo "test: stopped as expected: $(grep -m1 "$message" "$scratch/$name.log")"
    else
        echo "test: FAIL, $stage did not stop with '$message' (exit $status, see $scratch/$name.log)"
        failures=$((failures + 1))
    fi
    rm -f "$scratch/$name.odb"
}

# Damage a copy of a database with a case script
damage() {
    local case=$1 input=$2 output=$3
    CASE=$case STAGE_INPUT=$input STAGE_OUTPUT=$output $openroad tests/damage.tcl > "$output.log" 2>&1 \
        || { echo "test: FAIL, could not apply $case"; failures=$((failures + 1)); }
}

for needed in $build/synth.v $build/floorplan.odb; do
    [ -r "$needed" ] || { echo "test: FAIL, $needed is missing, run make floorplan first"; exit 1; }
done

expect_stop unconstrained_endpoint floorplan $build/synth.v tests/cases/sdc_unconstrained_outputs.sdc \
    "check_setup found problems"
expect_stop unmatched_constraint floorplan $build/synth.v tests/cases/sdc_unmatched_port.sdc \
    "do not exist"

damage tests/cases/odb_turned_bank.tcl $build/floorplan.odb $scratch/turned_bank.odb
expect_stop illegal_macro place $scratch/turned_bank.odb flow/constraints/zunyite_imd.func.sdc \
    "illegal macro placement"

damage tests/cases/odb_floating_supply.tcl $build/floorplan.odb $scratch/floating_supply.odb
expect_stop unconnected_supply place $scratch/floating_supply.odb flow/constraints/zunyite_imd.func.sdc \
    "supply pin(s) unconnected"

rm -f $scratch/turned_bank.odb $scratch/floating_supply.odb
if [ "$failures" -ne 0 ]; then
    echo "test_flow_checks: FAIL ($failures)"
    exit 1
fi
echo "test_flow_checks: PASS"
