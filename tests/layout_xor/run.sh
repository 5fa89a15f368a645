#!/usr/bin/env bash
# Layout XOR test

set -u
cd "$(dirname "$0")/../.."
gds=${1:-build/ppmd/final.gds}
work=${2:-build/xor/test}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
misses=()

# Run the XOR, keep its log and exit code, and print its time
run_xor() {
    local name=$1
    shift
    local begin=$SECONDS
    "$python" scripts/layout_xor.py "$@" > "$work/$name.log" 2>&1
    status=$?
    echo "layout_xor test: $name exit $status after $((SECONDS - begin)) s"
}

# Make the copy with one cell moved by three sites
echo "layout_xor test: moving one cell of $gds"
if ! "$python" tests/layout_xor/move_cell.py "$gds" "$work/moved.gds" --sites 3; then
    echo "layout_xor test: FAIL, the moved copy could not be made"
    exit 1
fi

# Compare the GDS with itself, which must pass
run_xor same "$gds" "$gds"
if [ $status -ne 0 ] || ! grep -q "^layout_xor: PASS" "$work/same.log"; then
    misses+=("the GDS against itself did not pass")
fi
tail -n 1 "$work/same.log"

# Compare it with the moved copy, which must fail on the cell's layers
run_xor moved "$gds" "$work/moved.gds"
grep "differs:" "$work/moved.log"
if [ $status -ne 1 ] || ! grep -q "^layout_xor: FAIL" "$work/moved.log"; then
    misses+=("the moved copy did not fail")
fi
for layer in "66/20 poly" "67/20 li1"; do
    if ! grep -q "^layout_xor: $layer differs" "$work/moved.log"; then
        misses+=("the moved copy shows no difference on $layer")
    fi
done

# Name a missing file and a missing top cell, which must fail
run_xor missing "$gds" "$work/absent.gds"
if [ $status -eq 0 ] || ! grep -q "no respin file" "$work/missing.log"; then
    misses+=("a missing file did not fail")
fi
run_xor no_top "$gds" "$gds" --top no_such_cell
if [ $status -eq 0 ] || ! grep -q "has no cell no_such_cell" "$work/no_top.log"; then
    misses+=("a missing top cell did not fail")
fi

# Give a layout with met1 alone, which has no layer list
"$python" - "$work/metal_only.gds" <<'END'
import sys
import klayout.db as db
layout = db.Layout()
layout.create_cell("ppmd").shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
END
run_xor no_layers "$gds" "$work/metal_only.gds"
if [ $status -eq 0 ] || ! grep -q "no layer list" "$work/no_layers.log"; then
    misses+=("a layout without front-end layers did not fail")
fi

if [ ${#misses[@]} -gt 0 ]; then
    printf 'layout_xor test: miss: %s\n' "${misses[@]}"
    echo "layout_xor test: FAIL"
    exit 1
fi
echo "layout_xor test: PASS"
