#!/usr/bin/env bash
# Every level to GDS, then sign-off and the project's own checks on the results.
# Steps that read only finished results run beside the next build (the tile's
# sign-off and checks beside the top's build, the top's sign-off beside the
# top's own checks); the top's sign-off starts only after the tile's has
# judged the tile's views, since the top's levels and power checks read it.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.rc
steps="tile_build tile_signoff tile_scan tile_scan_in_reach tile_cell_mix tile_floorplan top_build
top_signoff top_scan top_scan_in_reach top_cell_mix top_floorplan top_channels top_array_branch flat_timing_slow
flat_timing_fast clock_tree reset_xsim crossing_held"

step() {
    local name=$1
    shift
    local start=$SECONDS rc=0
    "$@" >"$out/$name.log" 2>&1 || rc=$?
    {
        echo "== $name"
        if [ "$rc" -eq 0 ]; then
            echo "   passed ($((SECONDS - start)) s)"
        else
            echo "   FAILED ($((SECONDS - start)) s), see $out/$name.log"
        fi
        grep -E "^SIGNOFF |^[A-Z ]+ (PASS|FAIL|ERROR)" "$out/$name.log" | tail -n 1 | sed 's/^/   /'
    } >"$out/$name.summary"
    echo "$rc" >"$out/$name.rc"
    cat "$out/$name.summary"
}

# Tile
step tile_build make tile-abstract
(
    step tile_signoff signoff run signoff/mta_tile.toml
    step tile_scan make check-scan LEVEL=tile STAGE=6_final
    step tile_scan_in_reach make check-scan-in-reach LEVEL=tile STAGE=6_final
    step tile_cell_mix make check-cell-mix LEVEL=tile STAGE=6_final
    step tile_floorplan make tile-check-floorplan
) >/dev/null &
tile_checks=$!

# Top
step top_build make top-final
wait "$tile_checks"
for name in tile_signoff tile_scan tile_scan_in_reach tile_cell_mix tile_floorplan; do
    cat "$out/$name.summary"
done
(
    step top_signoff signoff run signoff/mta_top.toml
) >/dev/null &
top_signoff=$!
step top_scan make check-scan LEVEL=top STAGE=6_final
step top_scan_in_reach make check-scan-in-reach LEVEL=top STAGE=6_final
step top_cell_mix make check-cell-mix LEVEL=top STAGE=6_final
step top_floorplan make top-check
step top_channels make check-channels
step top_array_branch make check-array-branch

# Whole array
step flat_timing_slow make check-flat-timing CORNER=slow
step flat_timing_fast make check-flat-timing CORNER=fast
step clock_tree make check-clock-tree
step reset_xsim make check-reset-xsim
step crossing_held make check-crossing-held
wait "$top_signoff"
cat "$out/top_signoff.summary"

echo
passed=0
failed=0
for name in $steps; do
    # a step whose status is missing did not run to its end: it fails
    if [ "$(cat "$out/$name.rc" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name"
    fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
