# Deliberate test bug: one buffer of the top straddles the array's north edge inside the
# channel between u_tile_r0_c0 and u_tile_r0_c1, with its centre just outside the array
# Usage: CHECK_DESIGN=top.odb BAD_DESIGN=out.odb openroad -exit -no_splash tests/cases/channels_cell_in_channel.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set west [[$block findInst u_tile_r0_c0] getBBox]
set moved "NULL"
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  puts "no BUFx2 in the top"
  exit 1
}

# 0.1 um of the cell's 0.27 um height lies in the channel, 1 um east of the west tile.
set x [expr {[$west xMax] + $dbu}]
set y [expr {[$west yMax] - round(0.1 * $dbu)}]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
puts "moved: [$moved getName] to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
write_db $::env(BAD_DESIGN)
