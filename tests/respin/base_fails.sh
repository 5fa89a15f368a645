#!/bin/bash
# Respin bench on the base RTL
#
# Usage: tests/respin/base_fails.sh COPY WORK
# Builds the bench of the patched copy COPY (vectors and runs included) against the repository's
# unchanged RTL in WORK, and passes only if each run below fails with its expected message.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
copy=${1:?patched copy, such as build/eco/respin}
work=${2:?work folder, such as build/eco/base_rtl}

# Runs that must fail on the base, and a message that each must print
expected=(
    "test=clean|zero syndrome after iteration [12] stopped decoding after [12] iterations"
    "test=limits|IRQ_STATUS 00000001, expected 00000003 after a finish"
    "test=hard|IRQ_STATUS 00000001, expected 00000003 after a finish"
)

# assemble the base RTL with the copy's bench
echo "assembling the base RTL with the bench of $copy in $work"
rm -rf "$work"
mkdir -p "$work/tests"
cp -r rtl "$work/"
cp -r "$copy/tb" "$work/"
cp -r "$copy/tests/cases" "$copy/tests/run_bench.sh" "$copy/tests/bench_runs.txt" "$work/tests/"
if ! cmp -s tests/run_bench.sh "$work/tests/run_bench.sh"; then
    echo "FAIL: the copy's run_bench.sh differs from the repository's"
    exit 1
fi

# run the bench, which must report failures
BENCH_BUILD="$root/$work/bench" BENCH_JOBS=${BENCH_JOBS:-4} bash "$work/tests/run_bench.sh" | tee "$work/bench.txt"
if ! grep -q "^total .* [1-9][0-9]* failed" "$work/bench.txt"; then
    echo "FAIL: the respin bench passed on the base RTL, or did not run"
    exit 1
fi

# check each expected failure and its message
misses=0
for entry in "${expected[@]}"; do
    run=${entry%%|*}
    message=${entry#*|}
    log="$work/bench/logs/$(echo "$run" | tr '=,' '_-').log"
    if ! grep -q "^$run  *FAIL " "$work/bench.txt"; then
        echo "MISS: $run did not fail on the base RTL"
        misses=$((misses + 1))
    elif ! grep -q "ERROR.*$message" "$log"; then
        echo "MISS: $run failed without the message '$message'"
        misses=$((misses + 1))
    else
        echo "seen: $run fails on the base RTL: $(grep -m 1 "ERROR.*$message" "$log" | cut -c 1-160)"
    fi
done
if [ "$misses" -ne 0 ]; then
    echo "FAIL: $misses expected failures not seen"
    exit 1
fi
echo "PASS: the respin bench fails on the base RTL as expected"
