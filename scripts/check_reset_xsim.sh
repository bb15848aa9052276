#!/usr/bin/env bash
# Four-state reset simulation of mta_top in Icarus
# Usage: scripts/check_reset_xsim.sh [RTL patch, applied to a copy]
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "RESET XSIM ERROR: $*"
    exit 2
}

for tool in iverilog vvp patch timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

patch_file=${1:-}
work=build/checks/reset_xsim
if [ -n "$patch_file" ]; then
    [ -r "$patch_file" ] || fail "cannot read $patch_file"
    work=build/checks/reset_xsim_$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# Sources
# A patch is applied to a copy of rtl/, never to rtl/ itself.
rtl=rtl
if [ -n "$patch_file" ]; then
    cp -r rtl "$work/rtl"
    patch -p1 -d "$work" --no-backup-if-mismatch <"$patch_file" >"$work/patch.log" 2>&1 \
        || fail "$patch_file does not apply, see $work/patch.log"
    rtl=$work/rtl
fi
sources=("$rtl/mta_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/mta_pkg.sv" ] || sources+=("$file")
done
sources+=("$rtl/sim/fakeram7_64x256.sv" tb/models/ICGx5_ASAP7_75t_L.sv scripts/reset_xsim_tb.sv)
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "missing $file"
done

# Build and run
if ! timeout 900 iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -o "$work/reset_xsim.vvp" \
    -s reset_xsim_tb "${sources[@]}" >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "Icarus could not build the design, see $work/build.log"
fi

timeout 120 vvp -n "$work/reset_xsim.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "^(unknown|after|checked|traffic|SRAM)" "$work/run.log"
[ "$status" -eq 124 ] && fail "vvp timed out after 120 s, see $work/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $work/run.log"

verdict=$(grep -E "^RESET XSIM (PASS|FAIL)" "$work/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
if [ "$verdict" = "RESET XSIM PASS" ] && [ "$(grep -c "^RESET XSIM" "$work/run.log")" -eq 1 ]; then
    echo "RESET XSIM PASS: no control output unknown after reset (${patch_file:-rtl as checked out})"
    exit 0
fi
echo "$verdict (${patch_file:-rtl as checked out})"
exit 1
