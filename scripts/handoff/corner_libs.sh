#!/bin/bash
# The Liberty files of one corner, as the flow's configuration gives them (FLOW_HOME's print-VAR),
# with the tile's view taken from the hand-off folder, so that the top's model rests on the
# tile's hand-off model.
#   corner_libs.sh LEVEL CORNER TILE_VIEWS    LEVEL is top or tile; CORNER slow, typ or fast
# The flow defines no typical corner at the top (flow/top/config.mk sets the slow and fast lists
# only), so the top's typ list is built here: the kit's TT cells, the SRAM's one view and the
# tile's typ view. The script fails when a file is missing, or when the top's list lacks the
# SRAM or the tile.
set -e
level=$1 corner=$2 tile_views=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
print() {
  make -s --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME=/tmp/handoff_print TILE_VIEWS="$tile_views" "print-$1" | sed -n "s/^$1: //p"
}
case $level:$corner in
  *:slow) libs=$(print SLOW_LIB_FILES) ;;
  *:fast) libs=$(print FAST_LIB_FILES) ;;
  tile:typ) libs=$(print TYP_LIB_FILES) ;;
  top:typ) libs="$(print TC_NLDM_LIB_FILES) $(print SRAM_LIB) $tile_views/mta_tile_typ.lib" ;;
  *) echo "corner_libs.sh: unknown level or corner $level $corner" >&2; exit 1 ;;
esac
[ -n "$libs" ] || { echo "corner_libs.sh: no Liberty files for $level at $corner" >&2; exit 1; }
for lib in $libs; do
  [ -s "$lib" ] || { echo "corner_libs.sh: $lib ($level, $corner) is missing or empty" >&2; exit 1; }
done
if [ "$level" = top ]; then
  for want in fakeram7_64x256.lib "$tile_views/mta_tile_$corner.lib"; do
    case " $libs " in
      *"$want "*) ;;
      *) echo "corner_libs.sh: the top's $corner corner lacks $want" >&2; exit 1 ;;
    esac
  done
fi
echo $libs
