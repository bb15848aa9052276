# Scan chains and design checks after global placement

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
global_connect
source $::env(PROJECT_ROOT)/flow/common/design_checks.tcl

# Scan entry registers beside their pins
# The placer leaves them midway to tile row 0, which puts half the wire inside the port budget.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *scan_entry_q* [$inst getName]]} {
    continue
  }
  set port ""
  set on_the_way [list $inst]
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 4 && $port eq ""} {incr level} {
    foreach bterm [$net getBTerms] {
      set port $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend on_the_way [$iterm getInst]
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  if {$port eq ""} {
    utl::error FLW 948 "scan entry register [$inst getName] is not driven from a port"
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], ([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2)}]
  foreach cell $on_the_way {
    $cell setLocation $x [$core yMin]
    $cell setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 949 "Placed $moved scan entry registers beside their pins."
