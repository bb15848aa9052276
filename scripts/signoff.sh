#!/usr/bin/env bash
# Every level to GDS, then sign-off and the project's own checks on the results
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/signoff_all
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
        echo "   FAILED ($((SECONDS - start)) s), see $out/$name.log"
    fi
    grep -E "^SIGNOFF |^[A-Z ]+ (PASS|FAIL|ERROR)" "$out/$name.log" | tail -n 1 | sed 's/^/   /'
}

# Tile
step tile_build make tile-abstract
step tile_signoff signoff run signoff/mta_tile.toml
step tile_scan make check-scan LEVEL=tile STAGE=6_final
step tile_cell_mix make check-cell-mix LEVEL=tile STAGE=6_final
step tile_floorplan make tile-check-floorplan

# Top
step top_build make top-final
step top_signoff signoff run signoff/mta_top.toml
step top_scan make check-scan LEVEL=top STAGE=6_final
step top_cell_mix make check-cell-mix LEVEL=top STAGE=6_final
step top_floorplan make top-check
step top_channels make check-channels
step top_array_branch make check-array-branch

# Whole array
step flat_timing_slow make check-flat-timing CORNER=slow
step flat_timing_fast make check-flat-timing CORNER=fast
step clock_tree make check-clock-tree
step reset_xsim make check-reset-xsim

echo
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
