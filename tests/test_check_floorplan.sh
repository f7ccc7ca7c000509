#!/bin/bash
# Floorplan and scan check against bad layouts
set -u
cd "$(dirname "$0")/.."
build=build/zunyite_imd
scratch=build/tests
mkdir -p "$scratch"
export REPORT_DIR=$scratch/reports
openroad="openroad -no_init -no_splash -exit -threads 8"
failures=0

[ -r $build/place.odb ] || { echo "test: FAIL, $build/place.odb is missing, run make place first"; exit 1; }

echo "test: the placed design passes"
if STAGE_INPUT=$build/place.odb $openroad flow/check_floorplan.tcl > "$scratch/clean.log" 2>&1; then
    grep "check_floorplan:" "$scratch/clean.log"
else
    grep "check_floorplan:" "$scratch/clean.log"
    echo "test: FAIL, the placed design does not pass"
    failures=$((failures + 1))
fi

# Damage a copy of the placed design and expect one named check to fail
expect_fail() {
    local case=$1 check=$2
    local name
    name=$(basename "$case" .tcl)
    echo "test: $name must fail '$check'"
    if [[ $name == settings_* ]]; then
        FLOORPLAN_SETTINGS=$case STAGE_INPUT=$build/place.odb $openroad flow/check_floorplan.tcl > "$scratch/$name.log" 2>&1
    else
        CASE=$case STAGE_INPUT=$build/place.odb STAGE_OUTPUT=$scratch/$name.odb $openroad tests/damage.tcl \
            > "$scratch/$name.damage.log" 2>&1 || { echo "test: FAIL, could not apply $case"; failures=$((failures + 1)); return; }
        STAGE_INPUT=$scratch/$name.odb $openroad flow/check_floorplan.tcl > "$scratch/$name.log" 2>&1
    fi
    local status=$?
    if [ $status -ne 0 ] && grep -q "check_floorplan: FAIL $check:" "$scratch/$name.log"; then
        echo "test: caught: $(grep -m1 "check_floorplan: FAIL $check:" "$scratch/$name.log" | cut -c1-160)"
    else
        echo "test: FAIL, check '$check' passed $case (exit $status, see $scratch/$name.log)"
        failures=$((failures + 1))
    fi
    rm -f "$scratch/$name.odb"
}

expect_fail tests/cases/settings_topmetal_signals.tcl settings
expect_fail tests/cases/odb_shrunk_core.tcl utilization
expect_fail tests/cases/odb_shrunk_core.tcl outline
expect_fail tests/cases/odb_turned_bank.tcl macros
expect_fail tests/cases/odb_cell_in_halo.tcl halos
expect_fail tests/cases/odb_cell_in_mouth.tcl mouths
expect_fail tests/cases/odb_select_astray.tcl selects
expect_fail tests/cases/odb_read_astray.tcl read_registers
expect_fail tests/cases/odb_pin_south.tcl pins
expect_fail tests/cases/odb_topmetal2_strap.tcl layers
expect_fail tests/cases/odb_topmetal1_signal.tcl layers
expect_fail tests/cases/odb_broken_chain.tcl chains

if [ "$failures" -ne 0 ]; then
    echo "test_check_floorplan: FAIL ($failures)"
    exit 1
fi
echo "test_check_floorplan: PASS"
