#!/bin/bash
# Integration checks
# Each step runs to its end. A step that fails while signoff/pending lists its key is reported as a
# listed miss and does not fail the run; any other failure does.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
listed=0
summary=()

# Tell whether signoff/pending lists a key of the project's own
is_listed() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

# Run one step and record its verdict
step() {
    local key="$1"
    shift
    local log="build/ci/$key.log"
    local start=$SECONDS
    echo "=== $key: $*"
    if "$@" > "$log" 2>&1; then
        verdict="PASS"
        passed=$((passed + 1))
    elif is_listed "$key"; then
        verdict="FAIL (listed in signoff/pending)"
        listed=$((listed + 1))
    else
        verdict="FAIL"
        failed=$((failed + 1))
        tail -n 30 "$log"
    fi
    local line
    line=$(printf "%-22s %-34s %5d s" "$key" "$verdict" $((SECONDS - start)))
    echo "$line"
    summary+=("$line")
}

# Model, test cases and ROM
step model make model model-selftest check-cases rom

# Units
step arithmetic make unit
step control-streams make io-tests
step engine make engine-tests

# Testbench, coverage and mutants on the RTL, through the sign-off command
step signoff-function signoff run signoff/iue.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Layout at full size, its floorplan check, early sign-off and equivalence
step flow make flow-ci
step equivalence make equivalence

# Targets that the sign-off command does not measure
step vt-share make check-vt
step register-fanout make check-fanout
step stage-balance make check-stage-balance
step clock-tree make check-clocks
step pivot-path make check-pivot
step scan-shift make scan-sim
step four-state make xcheck

echo
echo "=== Summary"
for line in "${summary[@]}"; do
    echo "$line"
done
echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
