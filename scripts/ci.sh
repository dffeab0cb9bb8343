#!/usr/bin/env bash
# ======================================================================
#  ci.sh
#  Checks run on every landing
# ======================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step, counting its verdict
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# Tools needed
for tool in signoff make python3 yosys sby; do
    command -v "$tool" > /dev/null || { echo "FAIL  tools  ($tool is not installed)"; exit 1; }
done

# Function of both levels
step tile-function signoff run signoff/fpr_tile.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/tile_function"
step top-function  signoff run signoff/fpr.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/top_function"

# Tile through global placement, its checks and equivalence
step tile-place                 make tile-place THREADS="$threads"
step tile-placed-clean          make tile-place-check THREADS="$threads"
step tile-equivalence           make tile-eq THREADS="$threads"
step tile-floorplan-check       make tile-check THREADS="$threads"
step tile-checks-fail-when-bad  make tile-check-fails THREADS="$threads"
step tile-early signoff run signoff/fpr_tile.toml --early build/fpr_tile/3_place.def --out "$out/tile_early"

# Top through global placement on the tile's views, and its checks
step top-place                  make top-place THREADS="$threads"
step top-floorplan-check        make top-check THREADS="$threads"
step top-checks-fail-when-bad   make top-check-fails THREADS="$threads"
step top-early signoff run signoff/fpr.toml --early build/fpr_start/3_place.def --out "$out/top_early"

# Spare groups of both placed levels, and the spare check on its failing cases
step spares-placed make spares-check-placed THREADS="$threads"
step spares-check-fails-when-bad make spares-check-fails THREADS="$threads"

# The spare mapping of the metal-only ECO, on its failing cases
step eco-map-fails make eco-map-fails THREADS="$threads"

# Own checks that need no layout, on their failing cases
step oscillation-test make top-oscillation-test
step oscillation-test-fails-when-bad make top-oscillation-test-fails
step drc-windows-fails make drc-windows-fails
step drc-die-fails make top-drc-die-fails
step mutant-proofs make mutant-proofs
step mutant-proofs-fail-when-bad make mutant-proofs-fails
step tile-gate-proof make tile-gate-proof
step tile-gate-proof-fail-when-bad make tile-gate-proof-fails

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
