#!/bin/bash
# Mutants of the control RTL against the control unit tests
set -uo pipefail

PARALLEL=2
BUILD_THREADS=2
UNMUTATED=unmutated

usage() {
    echo "usage: $0 --list FILE [--patch RTL_PATCH] --sources DIR --out DIR --tests \"TESTS\" --rtl \"FILES\"" >&2
    exit 2
}

list=""
patch_file=""
sources=""
out=""
tests=""
rtl_files=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --list) list="$2" ;;
        --patch) patch_file="$2" ;;
        --sources) sources="$2" ;;
        --out) out="$2" ;;
        --tests) tests="$2" ;;
        --rtl) rtl_files="$2" ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$list" ] && [ -n "$sources" ] && [ -n "$out" ] && [ -n "$tests" ] \
    && [ -n "$rtl_files" ] || usage

# With an RTL patch, the sources are a copy with the patch applied, and each mutant must change a line it adds
inputs=("$list" "$sources/rtl")
if [ -n "$patch_file" ]; then
    inputs+=("$patch_file" "$sources/applied")
fi
for input in "${inputs[@]}"; do
    if [ ! -e "$input" ]; then
        echo "eco_mutants: $input is missing" >&2
        exit 2
    fi
done
sources=$(realpath "$sources")
mkdir -p "$out"
out=$(realpath "$out")
test_count=$(($(wc -w <<< "$tests") + 1))

# Read the list; a malformed line stops the script before any build
ids=()
files=()
expressions=()
descriptions=()
number=0
while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    case "$line" in
        "" | "#"*) continue ;;
    esac
    IFS=$'\t' read -r id file expression description extra <<< "$line"
    if [ -z "$description" ] || [ -n "$extra" ]; then
        echo "eco_mutants: $list:$number: expected four fields separated by tabs" >&2
        exit 2
    fi
    if ! [[ "$id" =~ ^[A-Za-z0-9_]+$ ]] || [ "$id" = "$UNMUTATED" ]; then
        echo "eco_mutants: $list:$number: bad id '$id'" >&2
        exit 2
    fi
    for seen in "${ids[@]}"; do
        if [ "$seen" = "$id" ]; then
            echo "eco_mutants: $list:$number: id $id listed twice" >&2
            exit 2
        fi
    done
    ids+=("$id")
    files+=("$file")
    expressions+=("$expression")
    descriptions+=("$description")
done < "$list"
if [ ${#ids[@]} -eq 0 ]; then
    echo "eco_mutants: $list lists no mutant" >&2
    exit 2
fi

# Print the numbers of the lines of a file's patched copy that the RTL patch adds
added_lines() {
    awk -v target="b/rtl/$1" '
        /^\+\+\+ / { inside = ($2 == target); next }
        /^--- / { next }
        /^@@ / && inside { split($3, range, ","); line = substr(range[1], 2); next }
        inside && /^\+/ { print line; line++; next }
        inside && /^ / { line++; next }
    ' "$patch_file"
}

# Build the control unit tests on a copy and run them; the log is the copy's tests.log
run_tests() {
    local dir="$1"
    local rtl=""
    local name
    for name in $rtl_files; do
        rtl="$rtl $dir/src/rtl/$name"
    done
    make --no-print-directory -j1 io-tests IO_DIR="$dir/src/tests/io" IO_BUILD="$dir/io" \
        IO_TESTS="$tests" IO_RTL="${rtl# }" IO_JOBS=$BUILD_THREADS > "$dir/tests.log" 2>&1
}

# Record a copy's verdict and print its line
verdict() {
    local id="$1"
    local result="$2"
    local detail="$3"
    local shown="mutant $id: $result"
    if [ "$id" = "$UNMUTATED" ]; then
        shown="unmutated copy: $([ "$result" = survived ] && echo "passes" || echo "FAILS, $result")"
    fi
    echo "$result" > "$out/$id/verdict"
    echo "$shown${detail:+ ($detail)}"
}

# Judge the tests' log of a copy: caught, survived or not applied
judge() {
    local id="$1"
    local status="$2"
    local dir="$out/$id"
    local failed
    if [ ! -x "$dir/io/tb_io/Vtb_io" ] || [ ! -x "$dir/io/tb_reset_tree/Vtb_reset_tree" ]; then
        verdict "$id" "NOT APPLIED" "the tests did not build, see $dir/io/tb_io.build.log"
        return
    fi
    failed=$(sed -n 's/^  \([a-z_0-9]*\) FAILED, see .*/\1/p' "$dir/tests.log" | tr '\n' ' ')
    if [ "$status" -ne 0 ] && [ -n "$failed" ]; then
        verdict "$id" "caught" "failed: ${failed% }"
    elif [ "$status" -eq 0 ] && grep -q "^$test_count passed, 0 failed$" "$dir/tests.log"; then
        verdict "$id" "survived" "$test_count of $test_count tests passed"
    else
        verdict "$id" "NOT APPLIED" "no verdict from the tests, see $dir/tests.log"
    fi
}

# Apply one mutant to a copy of its own, then test it
# The expression must change exactly one line, and one that the RTL patch adds if there is one, or the mutant is
# not applied.
mutant() {
    local index="$1"
    local id="${ids[$index]}"
    local file="${files[$index]}"
    local dir="$out/$id"
    local original="$sources/rtl/$file"
    local target="$dir/src/rtl/$file"
    local changes
    local line
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! [[ " $rtl_files " == *" $file "* ]]; then
        verdict "$id" "NOT APPLIED" "$file is not a source of the control unit tests"
        return
    fi
    cp -r "$sources" "$dir/src"
    if ! sed -i -e "${expressions[$index]}" "$target" 2> "$dir/sed.log"; then
        verdict "$id" "NOT APPLIED" "sed failed: $(head -n 1 "$dir/sed.log")"
        return
    fi
    diff "$original" "$target" > "$dir/mutant.diff"
    changes=$(grep -c "^[<>]" "$dir/mutant.diff")
    if [ "$changes" -eq 0 ]; then
        verdict "$id" "NOT APPLIED" "the expression changes no line of $file"
        return
    fi
    if [ "$changes" -ne 2 ] || ! head -n 1 "$dir/mutant.diff" | grep -Eq "^[0-9]+c[0-9]+$"; then
        verdict "$id" "NOT APPLIED" "the expression changes more than one line of $file"
        return
    fi
    line=$(head -n 1 "$dir/mutant.diff" | cut -dc -f1)
    if [ -n "$patch_file" ] && ! added_lines "$file" | grep -qx "$line"; then
        verdict "$id" "NOT APPLIED" "line $line of $file is not a line that the RTL patch adds"
        return
    fi
    run_tests "$dir"
    judge "$id" $?
}

# Test the unmutated copy, since no mutant's verdict holds unless it passes every test
unmutated() {
    local dir="$out/$UNMUTATED"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$sources" "$dir/src"
    run_tests "$dir"
    judge "$UNMUTATED" $?
}

start=$SECONDS
echo "eco_mutants: ${#ids[@]} mutants from $list, $PARALLEL at a time, in $out"
unmutated &
running=1
for index in "${!ids[@]}"; do
    if [ $running -ge $PARALLEL ]; then
        wait -n
        running=$((running - 1))
    fi
    mutant "$index" &
    running=$((running + 1))
done
wait

caught=0
survived=0
not_applied=0
for id in "${ids[@]}"; do
    case "$(cat "$out/$id/verdict" 2> /dev/null)" in
        caught) caught=$((caught + 1)) ;;
        survived) survived=$((survived + 1)) ;;
        *) not_applied=$((not_applied + 1)) ;;
    esac
done
echo "$caught caught, $survived survived, $not_applied not applied (in $((SECONDS - start)) s)"

failed=0
if [ "$(cat "$out/$UNMUTATED/verdict" 2> /dev/null)" != "survived" ]; then
    echo "eco_mutants: the unmutated copy does not pass every test, so no mutant's verdict holds" >&2
    failed=1
fi
if [ $survived -gt 0 ] || [ $not_applied -gt 0 ]; then
    failed=1
fi
exit $failed
