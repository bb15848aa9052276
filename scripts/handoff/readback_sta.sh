#!/bin/bash
# Read-back of the hand-off's Liberty and SDC by OpenSTA, one sta session a case:
#   readback_sta.sh HANDOFF_DIR
# For each level: the written netlist (without physical cells) linked with the kit's cells, the
# SRAM's view and the hand-off's tile model, its SPEF, and each mode's written SDC, at SS (and the
# func SDC at FF too); the netlist with physical cells linked; and each corner's written Liberty
# model on its own, instantiated by a wrapper made from the written netlist's ports. Ends with
# HANDOFF READBACK PASS (liberty, sdc) or HANDOFF READBACK FAIL (liberty, sdc), exit 1.
set -u
dir=$(cd "$1" && pwd) || exit 1
root=$(cd "$(dirname "$0")/../.." && pwd)
libs="$root/scripts/handoff/corner_libs.sh"
work=$dir/readback/sta
mkdir -p "$work"
failed=0
cases=0

run() {  # label, then env assignments for readback_sta.tcl
  local label=$1
  shift
  cases=$((cases + 1))
  env RB_LABEL="$label" "$@" sta -no_splash -exit -threads 4 "$root/scripts/handoff/readback_sta.tcl" \
    > "$work/$label.log" 2>&1
  local status=$?
  grep -h "^readback" "$work/$label.log" || echo "readback failed: $label printed nothing ($work/$label.log)"
  if [ $status -ne 0 ] || ! grep -q "^readback ok: $label\$" "$work/$label.log"; then
    failed=$((failed + 1))
    tail -n 5 "$work/$label.log" | sed 's/^/  /'
  fi
}

# A wrapper that instantiates the level's model, with the written netlist's ports
wrapper() {  # level
  local netlist=$dir/verilog/$1.v out=$work/$1_wrapper.v
  "${PYTHON_EXE:-python3}" - "$netlist" "$1" > "$out" <<'PY'
import re, sys
netlist, level = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(level), text, re.S)
if not header:
    sys.exit(f"no module {level} in {netlist}")
names = [n.strip() for n in header.group(1).split(",")]
body = text[header.end():]
decls = {}
for kind, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", body, re.M):
    decls[name] = (kind, width or "")
missing = [n for n in names if n not in decls]
if missing:
    sys.exit(f"ports without a declaration: {missing[:5]}")
print(f"// Wrapper of the {level} model, made by scripts/handoff/readback_sta.sh from {netlist}")
print(f"module handoff_wrapper ({', '.join(names)});")
for n in names:
    kind, width = decls[n]
    print(f"  {kind} {width}{n};")
print(f"  {level} u_model ({', '.join(f'.{n}({n})' for n in names)});")
print("endmodule")
PY
  [ -s "$out" ] || { echo "readback failed: no wrapper for $1"; failed=$((failed + 1)); }
}

for level in mta_tile mta_top; do
  config=${level#mta_}
  for corner in slow fast; do
    corner_libs=$("$libs" "$config" "$corner" "$dir/lib") || { failed=$((failed + 1)); continue; }
    modes="func shift"
    [ "$corner" = fast ] && modes=func
    for mode in $modes; do
      run "${level}_${mode}_${corner}" RB_KIND=design RB_LEVEL=$level RB_CORNER=$corner \
        RB_LIBS="$corner_libs" RB_NETLIST="$dir/verilog/$level.v" RB_SPEF="$dir/spef/${level}_$corner.spef" \
        RB_SDC="$dir/sdc/${level}_$mode.sdc"
    done
  done
  wrapper $level
  for corner in slow typ fast; do
    run "${level}_model_$corner" RB_KIND=model RB_LEVEL=$level RB_LIB="$dir/lib/${level}_$corner.lib" \
      RB_WRAPPER="$work/${level}_wrapper.v"
  done
done

# The netlists with physical cells: every instance is a cell of the kit, the SRAM or the tile
for level in mta_tile mta_top; do
  cases=$((cases + 1))
  physical=$dir/verilog/${level}_physical.v
  plain=$dir/verilog/$level.v
  count() { grep -cE '^ [A-Za-z][A-Za-z0-9_]* [^ ]+ +\(' "$1"; }
  with=$(count "$physical") without=$(count "$plain")
  masters=$(grep -oE '^ (FILLER|TAPCELL|DECAP)[^ ]*' "$physical" | sort -u | wc -l)
  echo "readback: ${level}_physical: $(basename "$physical") has $with instances, $(basename "$plain") $without;" \
    "$((with - without)) are fill, tap and decap cells of $masters masters"
  if [ "$with" -le "$without" ] || [ "$masters" -eq 0 ] || grep -qE '^ (FILLER|TAPCELL|DECAP)' "$plain"; then
    echo "readback failed: ${level}_physical"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "HANDOFF READBACK PASS (liberty, sdc): $cases cases read back by OpenSTA"
else
  echo "HANDOFF READBACK FAIL (liberty, sdc): $failed of $cases cases failed (logs in $work)"
  exit 1
fi
