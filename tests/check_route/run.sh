#!/usr/bin/env bash
# Test of the respin route's own design-rule check (flow/respin/check_route.py): on a routed database it
# must find no marker around the place where the fault goes, and on a copy with a via of another net
# planted on a pin it must find markers there, also when the routed database is given as the start
# whose markers are left out.
#
#   bash tests/check_route/run.sh [ROUTED.odb] [WORK]      (default build/ppmd/final.odb, build/check_route/test)

set -u
cd "$(dirname "$0")/../.."
odb=${1:-build/ppmd/final.odb}
work=${2:-build/check_route/test}
mkdir -p "$work"
misses=()
if [ ! -f "$odb" ]; then
    echo "check_route test: FAIL, $odb does not exist"
    exit 1
fi

if ! openroad -no_init -python tests/check_route/plant_short.py "$odb" "$work/bad.odb" "$work/boxes.json" \
        > "$work/plant.log" 2>&1 || ! grep -q "^plant_short: via" "$work/plant.log"; then
    tail -n 5 "$work/plant.log"
    echo "check_route test: FAIL, the faulty copy could not be made"
    exit 1
fi
grep "^plant_short: via" "$work/plant.log"

# Number of markers that check_route.py printed, or nothing where it did not end normally
markers() {
    local db=$1 name=$2
    shift 2
    openroad -no_init -python flow/respin/check_route.py "$db" "$work/$name.rpt" "$work/boxes.json" --threads 4 "$@" \
        > "$work/$name.log" 2>&1
    local status=$?
    local said
    said=$(sed -n 's/^check_route: \([0-9][0-9]*\) markers\(, [0-9][0-9]* of the start database left out\)\{0,1\}$/\1/p' \
        "$work/$name.log" | tail -n 1)
    echo "check_route test: $name exit $status, ${said:-no count} markers" >&2
    [ "$status" -eq 0 ] && echo "$said"
}

clean=$(markers "$odb" clean)
if [ "$clean" != "0" ]; then
    misses+=("the routed database gave '${clean:-no count}' markers, not 0")
fi
bad=$(markers "$work/bad.odb" bad)
if [ -z "$bad" ] || [ "$bad" -eq 0 ]; then
    misses+=("the copy with a planted via gave '${bad:-no count}' markers")
fi
against=$(markers "$work/bad.odb" bad_start --start "$odb")
if [ -z "$against" ] || [ "$against" -eq 0 ] || [ "$against" != "$bad" ]; then
    misses+=("the copy with a planted via, against the routed database as start, gave '${against:-no count}' markers, not the ${bad:-?} found alone")
fi

if [ ${#misses[@]} -gt 0 ]; then
    printf 'check_route test: miss: %s\n' "${misses[@]}"
    echo "check_route test: FAIL"
    exit 1
fi
echo "check_route test: PASS"
