# Tile as a black box
# slang elaborates each tile instance as a module of its own, and its --blackboxed-module fails
# on the tile's genvars. So we empty the copies, name one mta_tile, point every instance at it
# and drop the rest.
set copies [split [string trim [tee -q -s result.string select -list-mod {mta_tile$*}]] "\n"]
blackbox {mta_tile$*}
yosys rename [lindex $copies 0] mta_tile
foreach copy $copies {
  chtype -map $copy mta_tile mta_top
}
hierarchy -top mta_top
