# Deliberate test bug: chain 0 of the top skips its entry register, whose D is left undriven
# Usage: CHECK_DESIGN=top.odb CUT_NETLIST=out.v openroad -exit -no_splash tests/cases/scan_entry_bypass.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

set entry "NULL"
foreach inst [$block getInsts] {
  if {[string match {scan_entry_q\\\[0\\\]*} [$inst getName]]} {
    set entry $inst
  }
}
if {$entry eq "NULL"} {
  puts "no entry register of chain 0"
  exit 1
}

# The register's loads move to its D net, and D to a net of its own.
set data [$entry findITerm D]
set shift_net [$data getNet]
foreach load [[[$entry findITerm QN] getNet] getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
    $load connect $shift_net
  }
}
$data disconnect
$data connect [odb::dbNet_create $block scan_bypass]
puts "bypassed: [$entry getName]"
write_verilog $::env(CUT_NETLIST)
