#!/usr/bin/env bash
# Floorplan check and scan shift simulation on faulty databases
#
# Usage: tests/check_floorplan/run.sh [PLACED.odb] [--sim]
# Each check must fail on a copy of the placed database with known faults, and the spare checks must
# accept a pool of one cell of each kind per cluster.
set -uo pipefail
cd "$(dirname "$0")/../.."
database=build/ppmd/placed.odb
simulate=0
for argument in "$@"; do
    case $argument in
        --sim) simulate=1 ;;
        *) database=$argument ;;
    esac
done
work=$(mktemp -d "${TMPDIR:-/tmp}/check_floorplan.XXXXXX")
passed=0
failed=0

expect() {
    if [ "$1" = yes ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# Build the faulty copy
echo "run: perturbing $database"
if [ ! -f "$database" ] || ! openroad -python -exit -no_splash tests/check_floorplan/perturb.py \
        "$database" "$work/faulty.odb" >"$work/perturb.log" 2>&1; then
    cat "$work/perturb.log" 2>/dev/null
    expect no "faulty database built"
    echo "run: $passed passed, $failed failed"
    exit 1
fi
grep '^perturb:' "$work/perturb.log"
echo 'set_routing_layers -signal met1-met5 -clock met3-met4' >"$work/faulty_settings.tcl"

# Run the check on it
echo "run: checking the faulty database"
openroad -python -exit -no_splash flow/check_floorplan.py "$work/faulty.odb" --placed \
    --flow "$work/faulty_settings.tcl" >"$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log"
[ $status -ne 0 ] && expect yes "check exits with $status" || expect no "check exits with $status"
for name in macro_placement macro_channels keepout_cells chain_count spare_xor2 spare_share pin_edges routing_layers; do
    grep -q "^FAIL $name:" "$work/check.log" && expect yes "$name fails" || expect no "$name fails"
done

# Reduce the spare pool to one cell of each kind per cluster, named without an index
echo "run: checking a copy with one spare cell of each kind per cluster"
if openroad -python -exit -no_splash tests/check_floorplan/perturb.py "$database" "$work/single.odb" \
        --single-pool >"$work/single.log" 2>&1; then
    grep '^perturb:' "$work/single.log"
    openroad -python -exit -no_splash flow/check_floorplan.py "$work/single.odb" --placed \
        --pending signoff/pending >"$work/single_check.log" 2>&1
    status=$?
    grep -E '^(PASS|OPEN|FAIL) spare_' "$work/single_check.log"
    [ $status -eq 0 ] && expect yes "check exits with $status" || expect no "check exits with $status"
    for name in spare_names spare_share spare_nand2 spare_nor2 spare_inv spare_mux2 spare_xor2 spare_flop spare_flops \
            spare_gates; do
        grep -qE "^(PASS|OPEN) $name:" "$work/single_check.log" && expect yes "$name passes or is listed open" \
            || expect no "$name passes or is listed open"
    done
else
    cat "$work/single.log"
    expect no "database with one spare cell of each kind built"
fi

# Shut the clock gates in shift and simulate
if [ $simulate -eq 1 ]; then
    echo "run: simulating with every clock gate shut in shift"
    if openroad -python -exit -no_splash tests/check_floorplan/perturb.py "$database" "$work/shut.odb" \
            --shut-gates >"$work/shut.log" 2>&1; then
        grep '^perturb:' "$work/shut.log"
        python3 scripts/scan_shift_sim.py "$work/shut.odb" --work "$work/sim" >"$work/sim.log" 2>&1
        status=$?
        grep -E '^(PASS|FAIL) |scan_shift_sim: [0-9]' "$work/sim.log"
        [ $status -ne 0 ] && expect yes "simulation exits with $status" || expect no "simulation exits with $status"
        grep -q '^FAIL chain [0-9]*: .* [1-9][0-9]* mismatches' "$work/sim.log" \
            && expect yes "a chain shows mismatches" || expect no "a chain shows mismatches"
    else
        cat "$work/shut.log"
        expect no "database with shut clock gates built"
    fi
fi

rm -rf "$work"
echo "run: $passed passed, $failed failed"
[ $failed -eq 0 ]
