#!/bin/bash
# Integration checks
# Each step runs to its end. A step that fails while signoff/pending lists its key is reported as a
# listed miss and does not fail the run; any other failure does. Three groups of steps that share no
# outputs run side by side: the model and unit tests, the function checks of the sign-off command, and
# the layout with the checks that read it.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.verdict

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
    local verdict
    echo "=== $key: $*"
    if "$@" > "$log" 2>&1; then
        verdict="PASS"
    elif is_listed "$key"; then
        verdict="LISTED"
    else
        verdict="FAIL"
        tail -n 30 "$log" | sed "s/^/$key: /"
    fi
    echo "$verdict $((SECONDS - start))" > "build/ci/$key.verdict"
    echo "=== $key: $verdict after $((SECONDS - start)) s"
}

# Group 1: model, test cases, ROM, units and the short simulations
model_and_units() {
    step model make model model-selftest model-count model-stream model-engine2 check-cases rom check-cycles-bad
    step arithmetic make unit
    step control-streams make io-tests io-faults
    step engine make engine-tests
    step streamer make stream-tests
    step pivot-path make check-pivot CHECK_JOBS=2
    step four-state make xcheck
    step engine-four-state make engine-fourstate
    step gate-probe make gate-probe gate-probe-bad
}

# Group 2: testbench, coverage and mutants on the RTL through the sign-off command, then the bench on the cases
# that no bench run loads by name
function_checks() {
    step signoff-function signoff run -j 6 signoff/iue.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci-function
    step cycles make check-cycles CYCLES_BENCH_LOGS=build/signoff/ci-function/bench/run.test=workload.log
    step bench-cases make bench-cases
}

# Group 3: layout at full size, its floorplan check, early sign-off, then what reads the layout
layout_checks() {
    step flow make flow-ci NUM_THREADS=6
    if [ "$(cut -d' ' -f1 build/ci/flow.verdict)" != "PASS" ]; then
        echo "=== the layout failed, so the steps that read it fail too"
    fi
    # Run the sign-off command's equivalence check beside the checks that read the layout
    step signoff-equiv signoff run signoff/iue.toml --only equiv --out build/signoff/ci-equiv &
    local equiv=$!

    step vt-share make check-vt
    step register-fanout make check-fanout
    step stage-balance make check-stage-balance
    step clock-tree make check-clocks
    step scan-shift make scan-sim
    wait $equiv
}

model_and_units > build/ci/group-units.out 2>&1 &
units=$!
function_checks > build/ci/group-function.out 2>&1 &
function=$!
layout_checks > build/ci/group-layout.out 2>&1 &
layout=$!

# Wait for every group and show its progress lines
wait $units $function $layout
cat build/ci/group-units.out build/ci/group-function.out build/ci/group-layout.out

echo
echo "=== Summary"
passed=0
failed=0
listed=0
for key in model arithmetic control-streams engine streamer pivot-path four-state engine-four-state gate-probe \
    signoff-function cycles bench-cases flow signoff-equiv \
    vt-share register-fanout stage-balance clock-tree scan-shift; do
    if [ -f "build/ci/$key.verdict" ]; then
        read -r verdict seconds < "build/ci/$key.verdict"
    else
        verdict="FAIL"
        seconds=0
    fi
    case "$verdict" in
        PASS) passed=$((passed + 1)) ;;
        LISTED) listed=$((listed + 1)); verdict="FAIL (listed in signoff/pending)" ;;
        *) failed=$((failed + 1)); verdict="FAIL" ;;
    esac
    printf "%-22s %-34s %5d s\n" "$key" "$verdict" "$seconds"
done
echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
