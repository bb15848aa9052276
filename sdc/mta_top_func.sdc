# mta_top functional mode

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]
set scan_enable_held 1

source sdc/mta_top.sdc

# Scan data inputs
# With scan_en held low each scan flop's mux passes D, so nothing launched at an SI pin's
# driver is captured through SI in this mode. OpenSTA times SI's checks whatever SE's case
# (top run 15's worst setup path was such a hop), so they are cut here; shift mode times them.
# The synthesized netlist has no scan flops yet, hence the guard.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
  set_false_path -to $scan_data_pins
}

# Tile scan inputs
# Inside each tile, every scan_in pin reaches only the SI pin of its chain's first scan flop
# (through buffers at most), whose SE follows the tile's scan_en without inversion, and each
# tile's scan_en follows the top's, held low here: so nothing reaching a tile's scan_in is
# captured in this mode. The tile's timing view times these pins whatever scan_en is (top
# run 33's worst setup paths, from the scan entry registers), so they are cut here; shift mode
# times them. scripts/check_scan_in_reach.tcl proves the three conditions on the routed
# databases of both levels (make check-scan-in-reach, run by make signoff). Where the tiles
# are read as netlists (the own flat checks), their scan_in pins are hierarchical and no
# endpoint; the SI rule above then cuts the same paths at the flops, so only leaf pins are
# named here (the release build's flat checks warned 32 times on the hierarchical ones).
set tile_scan_pins {}
foreach pin [get_pins u_tile_r*_c*/scan_in*] {
  if {![get_property $pin is_hierarchical]} {
    lappend tile_scan_pins $pin
  }
}
if {[llength $tile_scan_pins]} {
  set_false_path -to $tile_scan_pins
}
