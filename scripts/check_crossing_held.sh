#!/usr/bin/env bash
# Premises of the held-field bound of the core and ring crossings (sdc/mta_top.sdc, "Held
# fields of the crossings"), asserted in every test of the top's bench: the bench is built
# with Verilator --assert and tb/checks/mta_crossing_held.sv bound into the core registers
# and the ring endpoint, and each test listed in designs/mta_top.json is run.
# Usage: scripts/check_crossing_held.sh [RTL patch, applied to a copy of rtl/]
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "CROSSING HELD ERROR: $*"
    exit 2
}

for tool in verilator python3 patch timeout make; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

patch_file=${1:-}
work=build/checks/crossing_held
if [ -n "$patch_file" ]; then
    [ -r "$patch_file" ] || fail "cannot read $patch_file"
    work=build/checks/crossing_held_$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# Sources: a patch is applied to a copy of rtl/, never to rtl/ itself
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
sources+=("$rtl/sim/fakeram7_64x256.sv" tb/models/ICGx5_ASAP7_75t_L.sv tb/mta_top_tb.sv
    tb/checks/mta_crossing_held.sv)
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "missing $file"
done

# The bench's tests, as sign-off runs them
mapfile -t tests < <(python3 -c '
import json, sys
for entry in json.load(open("designs/mta_top.json"))["bench"]["plusargs"]:
    print(entry)') || fail "cannot read the bench's tests from designs/mta_top.json"
[ "${#tests[@]}" -gt 0 ] || fail "designs/mta_top.json lists no bench test"
period=$(python3 -c '
import json
print(json.load(open("designs/mta_top.json"))["clocks"][0]["period_ns"])') || fail "no clock period"

# Build
if ! timeout 1200 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module mta_top_tb -Itb -I"$rtl" -j 8 --Mdir "$work/obj" -o bench "${sources[@]}" \
    >"$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "Verilator could not build the bench, see $work/build.log"
fi

# Run each test
failed=0
access_reads=0
power_reads=0
answers=0
access_loads=0
power_loads=0
answer_reads=0
for entry in "${tests[@]}"; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    log="$work/run.$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" $entry +period_ns="$period" >"$log" 2>&1
    status=$?
    core=$(grep -E "^CROSSING HELD core:" "$log" | tail -n 1)
    ring=$(grep -E "^CROSSING HELD ring:" "$log" | tail -n 1)
    if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log" \
        || grep -qE "CROSSING HELD: |Assertion failed|%Error" "$log" || [ -z "$core" ] || [ -z "$ring" ]; then
        echo "$name: FAIL (exit $status)"
        grep -E "CROSSING HELD: |Assertion failed|%Error|BENCH FAIL" "$log" | head -n 5
        [ -n "$core" ] && [ -n "$ring" ] || echo "  no count line from a checker: was it bound?"
        failed=$((failed + 1))
        continue
    fi
    read -r a p w < <(echo "$core" | sed -E 's/[^0-9]+/ /g')
    read -r la lp lr < <(echo "$ring" | sed -E 's/[^0-9]+/ /g')
    echo "$name: pass ($a access reads, $p power reads, $w answers; ring: $la access loads, $lp power loads, $lr answer reads)"
    access_reads=$((access_reads + a)); power_reads=$((power_reads + p)); answers=$((answers + w))
    access_loads=$((access_loads + la)); power_loads=$((power_loads + lp)); answer_reads=$((answer_reads + lr))
done

if [ $failed -ne 0 ]; then
    echo "CROSSING HELD FAIL: $failed of ${#tests[@]} tests failed an assertion or the bench"
    exit 1
fi
# A premise that was never exercised proves nothing
for pair in "access reads:$access_reads" "power reads:$power_reads" "answers:$answers" \
    "access loads:$access_loads" "power loads:$power_loads" "answer reads:$answer_reads"; do
    if [ "${pair#*:}" -eq 0 ]; then
        echo "CROSSING HELD FAIL: no test exercised the ${pair%%:*}"
        exit 1
    fi
done
echo "CROSSING HELD PASS: ${#tests[@]} tests, every assertion held over $access_reads access reads, $power_reads power reads and $answers answers in clk, and $access_loads access loads, $power_loads power loads and $answer_reads answer reads in ring_clk"
