#!/bin/bash
# Withdrawn SRAM checks
set -u
cd "$(dirname "$0")/.."
failures=0

echo "test: the released SRAM views are clean"
if ! python3 flow/sram_release.py check build/kit/sram; then
    echo "test: FAIL, the released views refer to the withdrawn macro"
    failures=$((failures + 1))
fi

echo "test: a netlist with the withdrawn macro stops the file check"
if python3 flow/sram_release.py check tests/cases/withdrawn_macro.v; then
    echo "test: FAIL, the file check passed tests/cases/withdrawn_macro.v"
    failures=$((failures + 1))
else
    echo "test: stopped as expected"
fi

echo "test: a missing file stops the file check"
if python3 flow/sram_release.py check tests/cases/no_such_netlist.v; then
    echo "test: FAIL, the file check passed a file it could not read"
    failures=$((failures + 1))
else
    echo "test: stopped as expected"
fi

echo "test: a database with the withdrawn macro stops the flow's check"
if ! openroad -no_init -no_splash -exit -threads 1 tests/withdrawn_macro.tcl; then
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "test_withdrawn_macro: FAIL ($failures)"
    exit 1
fi
echo "test_withdrawn_macro: PASS"
