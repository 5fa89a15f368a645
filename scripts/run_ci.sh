#!/usr/bin/env bash
# Continuous integration checks
#
# Runs every step even after a failure, prints a summary and exits non-zero if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Check that the verdict line of a signoff run is the expected one
signoff_step() {
    local log=$1
    shift
    signoff "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log"
}

# Model and generated files
step model python3 -m pytest -q tests/test_model.py

# Stage stamps by content
step stamp python3 -m pytest -q tests/stamp

# Unit benches
step unit_sram bash tests/unit/sram/run.sh
step unit_ldpc bash tests/unit/ldpc/run.sh
step unit_siso bash tests/unit/siso/run.sh

# Bench, coverage and mutants under sign-off
step signoff_function signoff_step build/ci/signoff_function.verdict \
    run signoff/ppmd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Respin copies: patched model tests, and the patched benches under sign-off
step respin_bench make -j4 -O eco-ci

# Four-state reset check on the RTL, and the same check failing on a lost reset
step reset_xcheck_rtl bash scripts/reset_xcheck.sh
step reset_xcheck_fails bash tests/xcheck/run_fault.sh

# Flow through placement, with its own checks
step flow make ci-flow

# Four-state reset check on the synthesized netlist
step reset_xcheck_synth bash scripts/reset_xcheck.sh --netlist build/ppmd/1_synth.v

# Constraints and taps of the placed database
step signoff_early signoff_step build/ci/signoff_early.verdict \
    run signoff/ppmd.toml --early build/ppmd/placed.odb --out build/signoff/ci_early

# Floorplan, scan and spare check failing on a faulty copy, after make ci-flow ran it on the placed database
step floorplan_check_fails bash tests/check_floorplan/run.sh build/ppmd/placed.odb

echo "=== summary"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
