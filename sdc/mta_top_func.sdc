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
