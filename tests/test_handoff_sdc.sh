#!/bin/bash
# Hand-off SDC check against bad constraints
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/zunyite_imd}
scratch=build/tests
mkdir -p "$scratch"
export ODB=${ODB:-$build/place.odb}
failures=0

[ -r "$ODB" ] || { echo "test: FAIL, $ODB is missing, run make place first"; exit 1; }

# Run the check's stand-alone read on one SDC, expecting the given result and messages
expect() {
    local result=$1 sdc=$2
    shift 2
    local name log status
    name=$(basename "$sdc" .sdc)
    log=$scratch/handoff_$name.log
    echo "test: $name must $result"
    tests/check_handoff_sdc.sh --read-only "$sdc" > "$log" 2>&1
    status=$?
    if [ "$result" = pass ] && [ $status -ne 0 ]; then
        echo "test: FAIL, the check failed $sdc (see $log)"
        failures=$((failures + 1))
        return
    fi
    if [ "$result" = fail ] && [ $status -eq 0 ]; then
        echo "test: FAIL, the check passed $sdc (see $log)"
        failures=$((failures + 1))
        return
    fi
    local message
    for message in "$@"; do
        if grep -q -- "$message" "$log"; then
            echo "test: caught: $(grep -m1 -- "$message" "$log" | cut -c1-160)"
        else
            echo "test: FAIL, no '$message' for $sdc (see $log)"
            failures=$((failures + 1))
        fi
    done
}

# Check the plain part of the bad cases first, so that each failure below comes from its bad lines
grep -v '^source' tests/cases/sdc_sources_file.sdc > "$scratch/sdc_plain.sdc"
expect pass "$scratch/sdc_plain.sdc" "stand-alone read clean"
expect fail tests/cases/sdc_sources_file.sdc "text scan found" "the SDC calls 'source'"
expect fail tests/cases/sdc_opens_file.sdc "text scan found" "the SDC calls 'open'"
expect fail tests/cases/sdc_hidden_source.sdc "text scan clean" "the SDC calls 'source'"

if [ "$failures" -ne 0 ]; then
    echo "test_handoff_sdc: FAIL ($failures)"
    exit 1
fi
echo "test_handoff_sdc: PASS"
