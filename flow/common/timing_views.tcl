# Timing view of a routed level for one corner, and its abstract

# write_timing_model counts an input's driving cell into every arc, the clock port's too, which
# made the tile's hold arcs about 23 ps kinder than flat timing. The views are therefore written
# from a copy of the final SDC without set_driving_cell.
source $::env(SCRIPTS_DIR)/load.tcl

set views_sdc $::env(RESULTS_DIR)/6_final_views.sdc
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set target [open $views_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
utl::info FLW 970 "Timing views: $dropped set_driving_cell lines left out of the SDC."

load_design 6_final.odb [file tail $views_sdc]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "Timing views: one corner a session, got '$::env(CORNERS)'"
}
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
