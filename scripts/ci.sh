#!/usr/bin/env bash
# Landing checks, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# Reference model
step model /usr/bin/python3 -m pytest -q model

# Function at both levels
step tile_function signoff run signoff/mta_tile.toml --only lock,design,bench,coverage --out "$out/tile_function"
step top_function signoff run signoff/mta_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/top_function"
step bench_mults2 make bench-mults2
step reset_xsim make check-reset-xsim
step crossing_held make check-crossing-held

# Tile through global placement, then its early sign-off and floorplan targets
step tile_place make tile-place
step tile_early make tile-early
step tile_floorplan make tile-check-floorplan

# Top: early sign-off on the synthesized netlist
step top_synth make top-synth
step top_early signoff run signoff/mta_top.toml --early build/top/results/asap7/mta_top/base/1_synth.v --out "$out/top_early"

echo
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
