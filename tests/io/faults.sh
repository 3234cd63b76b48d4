#!/bin/bash
# Faults of the control RTL
set -uo pipefail

if [ $# -ne 5 ]; then
    echo "usage: $0 LIST RTL_FILES TESTS OUT_DIR JOBS" >&2
    exit 2
fi
list="$1"
rtl_files="$2"
tests="$3"
out="$4"
jobs="$5"

if [ ! -s "$list" ]; then
    echo "faults: $list is missing or empty" >&2
    exit 2
fi
mkdir -p "$out"
out=$(realpath "$out")
test_count=$(($(wc -w <<< "$tests") + 1))

# Read the list; a malformed line stops the script before any build
ids=()
files=()
expressions=()
number=0
while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    case "$line" in
        "" | "#"*) continue ;;
    esac
    IFS=$'\t' read -r id file expression description extra <<< "$line"
    if [ -z "$description" ] || [ -n "$extra" ] || ! [[ "$id" =~ ^[A-Za-z0-9_]+$ ]]; then
        echo "faults: $list:$number: expected an id and three more fields separated by tabs" >&2
        exit 2
    fi
    ids+=("$id")
    files+=("$file")
    expressions+=("$expression")
done < "$list"

# Apply each fault to a copy of its own and run every test on it
caught=0
missed=0
for index in "${!ids[@]}"; do
    id="${ids[$index]}"
    file="${files[$index]}"
    dir="$out/$id"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    rtl=""
    original=""
    for source in $rtl_files; do
        if ! cp "$source" "$dir/rtl/"; then
            echo "faults: cannot copy $source" >&2
            exit 2
        fi
        rtl="$rtl $dir/rtl/$(basename "$source")"
        if [ "$(basename "$source")" = "$file" ]; then
            original="$source"
        fi
    done
    if [ -z "$original" ]; then
        echo "fault $id: NOT APPLIED ($file is not a source of the tests)"
        missed=$((missed + 1))
        continue
    fi

    # Require a change of exactly one line
    sed -i -e "${expressions[$index]}" "$dir/rtl/$file"
    diff "$original" "$dir/rtl/$file" > "$dir/fault.diff"
    if [ "$(grep -c '^[<>]' "$dir/fault.diff")" -ne 2 ] || ! head -n 1 "$dir/fault.diff" | grep -Eq '^[0-9]+c[0-9]+$'; then
        echo "fault $id: NOT APPLIED (the expression does not change exactly one line of $file)"
        missed=$((missed + 1))
        continue
    fi

    echo "fault $id: line $(head -n 1 "$dir/fault.diff" | cut -dc -f1) of $file, running $test_count tests"
    make --no-print-directory -j1 io-tests IO_BUILD="$dir/io" IO_RTL="${rtl# }" IO_TESTS="$tests" IO_JOBS="$jobs" \
        > "$dir/tests.log" 2>&1
    status=$?

    # Judge the copy; a copy that did not build catches nothing
    failed=$(sed -n 's/^  \([a-z_0-9]*\) FAILED, see .*/\1/p' "$dir/tests.log" | tr '\n' ' ')
    if [ ! -x "$dir/io/tb_io/Vtb_io" ] || [ ! -x "$dir/io/tb_reset_tree/Vtb_reset_tree" ]; then
        echo "fault $id: NOT APPLIED (the tests did not build, see $dir/io)"
        missed=$((missed + 1))
    elif [ $status -ne 0 ] && [ -n "$failed" ]; then
        echo "fault $id: caught (failed: ${failed% })"
        caught=$((caught + 1))
    elif [ $status -eq 0 ] && grep -q "^$test_count passed, 0 failed$" "$dir/tests.log"; then
        echo "fault $id: SURVIVED ($test_count of $test_count tests passed)"
        missed=$((missed + 1))
    else
        echo "fault $id: NOT APPLIED (no verdict from the tests, see $dir/tests.log)"
        missed=$((missed + 1))
    fi
done

echo "$caught caught, $missed survived or not applied"
[ $missed -eq 0 ]
