# Constraint, macro and supply checks

set block [ord::get_db_block]
set failures {}

# Constraints as written
# OpenSTA only warns about a name that matches nothing, and write_sdc then drops the command,
# so we read the project's own SDC again and count every such warning as a failure.
tee -quiet -variable sdc_log [list read_sdc $::env(PROJECT_SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}

# Unconstrained endpoints, unclocked registers, loops
tee -quiet -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Macros: placed, inside the core, upright, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net of its kind, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "grid [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAILED: $failure"
  }
  utl::error FLW 910 "[llength $failures] design check failures."
}
utl::info FLW 911 "Design checks passed: constraints, endpoints, macros and supplies."
