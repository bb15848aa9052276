# Read-back of the hand-off's Liberty and SDC by OpenSTA (sta), which wrote neither
# One session a case, set up by scripts/handoff/readback_sta.sh:
#   RB_KIND=design  the written netlist (RB_NETLIST, top module RB_LEVEL) linked against RB_LIBS
#                   (the kit's cells of one corner, and at the top the SRAM's view and the
#                   hand-off's tile model), its SPEF (RB_SPEF) and the written SDC (RB_SDC)
#   RB_KIND=model   the written Liberty model (RB_LIB) alone, instantiated by a wrapper
#                   (RB_WRAPPER, module handoff_wrapper) made from the written netlist's ports,
#                   and timed with both clocks at their func periods and every port at 0
# Prints 'readback:' lines and one of 'readback ok: ...' or 'readback failed: ...'.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "readback failed: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc failed {message} {
  puts "readback failed: $message"
  exit 1
}

# Runs a command and returns its report, with the count of warnings and errors in it.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    failed "$script: $message"
  }
  return $text
}

proc problems {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      lappend found $line
    }
  }
  return $found
}

proc ps {value} {
  if {$value eq "INF" || [string is double -strict $value] == 0} {
    return $value
  }
  format %.1f $value
}

# The kit's Liberty warns about timing groups on output pins (STA-1212) and the FF SIMPLE
# library about its version's arcs (STA-1111); both are the kit's and harmless here.
suppress_msg 1212 1111

set kind [need RB_KIND]
set level [need RB_LEVEL]
set label [need RB_LABEL]

if {$kind eq "design"} {
  foreach lib [need RB_LIBS] {
    read_liberty $lib
  }
  set netlist [need RB_NETLIST]
  read_verilog $netlist
  set text [captured {link_design $level}]
  set issues [problems $text]
  if {[llength $issues]} {
    puts $text
    failed "$label: linking [file tail $netlist] gave [llength $issues] warnings, first: [lindex $issues 0]"
  }
  set instances [llength [get_cells *]]
  set text [captured {read_spef [need RB_SPEF]}]
  set issues [problems $text]
  if {[llength $issues]} {
    failed "$label: reading [file tail $::env(RB_SPEF)] gave [llength $issues] warnings, first: [lindex $issues 0]"
  }
  set sdc [need RB_SDC]
  set text [captured {read_sdc $sdc}]
  set issues [problems $text]
  if {[llength $issues]} {
    puts $text
    failed "$label: reading [file tail $sdc] gave [llength $issues] warnings, first: [lindex $issues 0]"
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  # check_setup's summary: what it finds unclocked, unconstrained, looped or clocked twice
  set text [captured {check_setup}]
  set findings {}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend findings [string trim [regsub {^Warning: } $line ""]]
    }
  }
  set references [regexp -all -- {-reference_pin} [read [open $sdc]]]
  puts "readback: $label: [file tail $netlist] linked ($instances instances), [file tail $::env(RB_SPEF)]\
    annotated, [file tail $sdc] read without a warning: clocks $clocks, $references port delays with a\
    reference pin; worst setup [ps [sta::time_sta_ui $setup]] ps, hold [ps [sta::time_sta_ui $hold]] ps\
    at [need RB_CORNER]; check_setup: [expr {[llength $findings] ? [join $findings "; "] : "clean"}]"
  if {![llength $clocks]} {
    failed "$label: [file tail $sdc] defines no clock"
  }
  puts "readback ok: $label"
  exit 0
}

if {$kind eq "model"} {
  set lib [need RB_LIB]
  set text [captured {read_liberty $lib}]
  set issues [problems $text]
  if {[llength $issues]} {
    puts $text
    failed "$label: reading [file tail $lib] gave [llength $issues] warnings, first: [lindex $issues 0]"
  }
  set cell [get_lib_cells -quiet */$level]
  if {![llength $cell]} {
    failed "$label: [file tail $lib] has no cell $level"
  }
  set library [get_name [$cell liberty_library]]
  set pins 0
  foreach pin [get_lib_pins -quiet */$level/*] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      incr pins
    }
  }
  read_verilog [need RB_WRAPPER]
  set text [captured {link_design handoff_wrapper}]
  set issues [problems $text]
  if {[llength $issues]} {
    puts $text
    failed "$label: linking the wrapper of $level gave [llength $issues] warnings, first: [lindex $issues 0]"
  }
  set ports [llength [get_ports *]]
  set connected [llength [get_pins -quiet u_model/*]]
  create_clock -name clk -period 937 [get_ports clk]
  if {[llength [get_ports -quiet ring_clk]]} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_groups -asynchronous -group clk -group ring_clk
  }
  set data_in {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend data_in $port
    }
  }
  set_input_delay 0 -clock clk $data_in
  set_output_delay 0 -clock clk [all_outputs]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  # Arcs by kind, read from the model's cell
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr arcs [string map {" " _} [$arc_set role]]
  }
  puts "readback: $label: [file tail $lib] read without a warning, library $library, cell $level with\
    $pins signal pins, as many as the written netlist's ports ($ports), all connected, arcs by role [dict get $arcs]"
  set worst {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
    lappend worst [expr {$path eq "" ? "none" : [get_full_name [$path pin]]}]
  }
  puts "readback: $label: the wrapper timed through the model with clk at 937 ps and every port at 0\
    (not the block's budgets): worst setup [ps [sta::time_sta_ui $setup]] ps at [lindex $worst 0],\
    hold [ps [sta::time_sta_ui $hold]] ps at [lindex $worst 1]"
  if {$pins != $ports || $connected < $ports} {
    failed "$label: the model has $pins signal pins, the wrapper $ports ports, $connected pins connected"
  }
  puts "readback ok: $label"
  exit 0
}

failed "unknown RB_KIND $kind"
