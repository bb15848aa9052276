# Netlist and placement parasitics of a placed top, for flat timing before routing
# Usage: FLAT_DB=3_place.odb FLAT_NETLIST=out.v FLAT_SPEF=out.spef FLAT_LIBS="a.lib b.lib" \
#   openroad -exit -no_splash scripts/flat_estimate.tcl

foreach name {FLAT_DB FLAT_NETLIST FLAT_SPEF FLAT_LIBS} {
  if {![info exists ::env($name)]} {
    puts "estimate: $name is not set"
    exit 2
  }
}

set status [catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_DB)
  if {[ord::get_db_block] eq "NULL"} {
    error "$::env(FLAT_DB) holds no design"
  }
  source /opt/orfs/flow/platforms/asap7/setRC.tcl

  # The tiles are LEF abstracts here, so the SPEF covers the top's nets only, up to the tile pins.
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

  # Fill, tap and decap cells have no timing view, and the routed netlist leaves them out too.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
} message]
if {$status} {
  puts "estimate: $message"
  exit 2
}
foreach file [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "estimate: $file was not written"
    exit 2
  }
}
puts "estimate: wrote $::env(FLAT_NETLIST) and $::env(FLAT_SPEF) from $::env(FLAT_DB)"
