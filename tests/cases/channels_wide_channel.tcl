# Deliberate test bug: tile column 0 moved 7 um west, so every channel between the columns is
# about 11 um wide
# Usage: CHECK_DESIGN=top.odb BAD_DESIGN=out.odb openroad -exit -no_splash tests/cases/channels_wide_channel.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach row {0 1 2 3} {
  set tile [$block findInst u_tile_r${row}_c0]
  set origin [$tile getLocation]
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {[lindex $origin 0] - 7 * $dbu}] [lindex $origin 1]
  $tile setPlacementStatus FIRM
}
write_db $::env(BAD_DESIGN)
