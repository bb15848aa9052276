# Flat array in sta: top and tile netlists, their parasitics, one corner and the func constraints
# Sourced by the flat checks after they set flat_name (the verdict's NAME) and flat_clocks
# (propagated, or tree to keep a placed top without a clock tree on ideal clocks).

set flat_root [file dirname [file dirname [file normalize [info script]]]]
set flat_platform /opt/orfs/flow/platforms/asap7

proc flat_error {message} {
  global flat_name
  puts "$flat_name ERROR: $message"
  exit 2
}

proc flat_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_error "$name is not set"
  }
  set file $::env($name)
  if {![file readable $file] || [file size $file] == 0} {
    flat_error "$name $file is missing or empty"
  }
  file normalize $file
}

# Runs a command and returns what it reports, printing no more than its first lines.
proc flat_capture {script {lines 20}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set all [split [string trimright $text] "\n"]
  if {$lines > 0 && [string trim $text] ne ""} {
    puts [join [lrange $all 0 [expr {$lines - 1}]] "\n"]
    if {[llength $all] > $lines} {
      puts "... [expr {[llength $all] - $lines}] more lines"
    }
  }
  if {$status} {
    error $message
  }
  return $text
}

# Inputs
if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow fast}} {
  flat_error "CHECK_CORNER must be slow or fast"
}
set flat_corner $::env(CHECK_CORNER)
set tile_netlist [flat_file TILE_NETLIST]
set tile_spef [flat_file TILE_SPEF]
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  set flat_estimate 0
  set top_netlist [flat_file TOP_NETLIST]
  set top_spef [flat_file TOP_SPEF]
} else {
  set flat_estimate 1
  set top_db [flat_file TOP_DB]
  if {[file extension $top_db] ne ".odb"} {
    flat_error "TOP_DB $top_db is no .odb database, and no TOP_SPEF is given"
  }
}

# Libraries
# The platform's NLDM lists for the corner, for each threshold voltage of the project's flow.
proc flat_read_make {file} {
  set settings [dict create]
  set config [open $file]
  set text [regsub -all {\\\n} [read $config] " "]
  close $config
  foreach line [split $text "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}
set platform_settings [flat_read_make $flat_platform/config.mk]
set project_settings [flat_read_make $flat_root/flow/common/asap7.mk]
set lib_list [dict get {slow WC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T} $flat_corner]
if {![dict exists $platform_settings $lib_list] || ![dict exists $project_settings ASAP7_USE_VT]} {
  flat_error "no $lib_list in $flat_platform/config.mk or no ASAP7_USE_VT in flow/common/asap7.mk"
}
set flat_libs {}
foreach vt [dict get $project_settings ASAP7_USE_VT] {
  set tag [regsub {VT$} $vt ""]
  foreach template [dict get $platform_settings $lib_list] {
    lappend flat_libs [string map [list {$(LIB_DIR)} $flat_platform/lib/NLDM PLACEHOLDER $tag] $template]
  }
}
lappend flat_libs $flat_platform/lib/NLDM/fakeram7_64x256.lib
foreach lib $flat_libs {
  if {![file readable $lib]} {
    flat_error "library $lib is missing"
  }
}
puts "corner: $flat_corner, [llength $flat_libs] libraries"

# Placement estimate
# Without a routed top, openroad writes the placed top's netlist and its placement parasitics.
if {$flat_estimate} {
  if {[info exists ::env(CHECK_WORK)] && $::env(CHECK_WORK) ne ""} {
    set work $::env(CHECK_WORK)
  } else {
    set work $flat_root/build/checks/flat
  }
  file mkdir $work
  set stem $work/[string map {" " _} [string tolower $flat_name]]_[file rootname [file tail $top_db]]_$flat_corner
  set top_netlist $stem.v
  set top_spef $stem.spef
  file delete -force $top_netlist $top_spef
  set ::env(FLAT_DB) $top_db
  set ::env(FLAT_NETLIST) $top_netlist
  set ::env(FLAT_SPEF) $top_spef
  set ::env(FLAT_LIBS) $flat_libs
  puts "estimate: placement parasitics of $top_db, log in $stem.log"
  if {[catch {exec openroad -exit -no_splash -threads 4 $flat_root/scripts/flat_estimate.tcl > $stem.log 2>@1} message]} {
    catch {exec tail -n 5 $stem.log} last
    flat_error "estimate from $top_db failed: $last"
  }
  if {![file exists $top_netlist] || ![file exists $top_spef]} {
    flat_error "estimate from $top_db wrote no netlist or SPEF"
  }
}

# Netlists
# The Liberty readers warn about the kit's timing groups on output pins (STA-1212); they are harmless.
suppress_msg 1212
foreach lib $flat_libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design -no_black_boxes mta_top} message]} {
  flat_error "linking mta_top: $message"
}
set flat_tiles {}
foreach cell [get_cells u_tile_r*_c*] {
  if {![regexp {^u_tile_r\d+_c\d+$} [get_full_name $cell]]} {
    continue
  }
  if {[get_property $cell ref_name] ne "mta_tile" || ![get_property $cell is_hierarchical]} {
    flat_error "[get_full_name $cell] is no mta_tile module"
  }
  lappend flat_tiles [get_full_name $cell]
}
set flat_tiles [lsort $flat_tiles]
if {[llength $flat_tiles] != 8} {
  flat_error "[llength $flat_tiles] tile instances, not 8"
}

# Top clock tree
# Walks clk through the top's own cells down to the tile clock pins, registers and SRAMs.
proc flat_top_clock_tree {} {
  set buffers 0
  set gates 0
  set widest 0
  set widest_net ""
  set sinks 0
  set seen {}
  set nets [get_nets -quiet clk]
  if {![llength $nets]} {
    flat_error "no top net clk"
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $widest} {
      set widest [llength $loads]
      set widest_net $name
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        incr sinks
        continue
      }
      set ref [get_property $cell ref_name]
      if {[get_property $pin is_register_clock] || [string match fakeram* $ref]} {
        incr sinks
        continue
      }
      if {[string match ICG* $ref]} {
        incr gates
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
        incr buffers
      }
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        # an output left open (the tree's dummy loads) gives NULL
        set next [get_nets -quiet -of_objects $out]
        if {[llength $next] && $next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  dict create buffers $buffers gates $gates widest $widest widest_net $widest_net sinks $sinks
}
set flat_clock_tree [flat_top_clock_tree]
# Placement leaves the clock nets alone, so a top with no buffer or inverter on clk has no tree.
set flat_has_tree [expr {[dict get $flat_clock_tree buffers] > 0}]
puts [format "top clock tree: %d buffers and inverters, %d clock gates, %d sinks, widest net %s with %d loads%s" \
  [dict get $flat_clock_tree buffers] [dict get $flat_clock_tree gates] [dict get $flat_clock_tree sinks] \
  [dict get $flat_clock_tree widest_net] [dict get $flat_clock_tree widest] [expr {$flat_has_tree ? "" : ", no tree"}]]

# Parasitics
proc flat_spef {args} {
  set text [flat_capture [list read_spef {*}$args]]
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    flat_error "$warnings warnings from read_spef $args, the SPEF does not match the netlist"
  }
}
flat_spef $top_spef
foreach tile $flat_tiles {
  flat_spef -path $tile $tile_spef
}
# Drivers of ports and pins that load nothing (unused issue_op bits, open SRAM outputs) have no
# parasitics and are left out. Any other driver without them is an error.
set text [flat_capture {report_parasitic_annotation -report_unannotated} 0]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $text -> \
    unannotated unannotated_list partial partial_list]} {
  flat_error "cannot read the parasitic annotation report"
}
proc flat_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    flat_error "annotation report names $name, which is no pin or port"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [sta::find_net $name]
  }
  if {$net eq "NULL"} {
    return 0
  }
  llength [sta::net_load_pins $net]
}
set missing {}
foreach name [split [string trim $unannotated_list] "\n"] {
  set name [string trim $name]
  if {$name ne "" && [flat_loads $name]} {
    lappend missing $name
  }
}
foreach name [split [string trim $partial_list] "\n"] {
  set name [string trim $name]
  if {$name ne ""} {
    lappend missing "$name (partly)"
  }
}
if {[llength $missing]} {
  puts "drivers without parasitics:\n  [join [lrange $missing 0 19] "\n  "]"
  flat_error "[llength $missing] loaded drivers have no or partial parasitics, the SPEF files do not cover the netlist"
}
set flat_annotation "$unannotated drivers without loads left unannotated"

# Constraints
# With a tree, the port delays count from the mean register arrival, as in the flow after the
# tree is built. A placed top without a tree keeps ideal clocks in flat_clocks = tree.
set flat_propagated [expr {$flat_clocks eq "propagated" || $flat_has_tree || !$flat_estimate}]
if {$flat_propagated} {
  set ::clock_tree_built 1
}
set flat_sdc sdc/mta_top_func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set flat_sdc $::env(CHECK_SDC)
}
cd $flat_root
if {![file readable $flat_sdc]} {
  flat_error "cannot read $flat_sdc"
}
if {[catch {read_sdc $flat_sdc} message]} {
  flat_error "reading $flat_sdc: $message"
}
foreach clock {clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    flat_error "$flat_sdc defines no clock $clock"
  }
}
if {$flat_propagated} {
  set_propagated_clock [all_clocks]
}
set flat_source [expr {$flat_estimate ? "estimate from placement of [file tail $top_db]" : "routed [file tail $top_spef]"}]
set flat_source "$flat_source, [expr {$flat_propagated ? "propagated" : "ideal"}] clocks, $flat_corner"
if {$flat_sdc ne "sdc/mta_top_func.sdc"} {
  set flat_source "$flat_source, constraints $flat_sdc"
}
puts "flat: $flat_source, $flat_annotation"
