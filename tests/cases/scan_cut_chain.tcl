# Deliberate test bug: chain 1 of the tile is cut at its 200th flop, whose scan input is left undriven
# Usage: CHECK_DESIGN=tile.odb CUT_NETLIST=out.v openroad -exit -no_splash tests/cases/scan_cut_chain.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# Next scan flop from a net, through port buffers
proc next_flop {net} {
  while {$net ne "NULL"} {
    set buffer "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      return "NULL"
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return "NULL"
}

set net [[$block findBTerm {scan_in[1]}] getNet]
for {set k 1} {$k <= 200} {incr k} {
  set flop [next_flop $net]
  if {$flop eq "NULL"} {
    puts "chain 1 has no flop $k"
    exit 1
  }
  set net [[$flop findITerm QN] getNet]
}

set scan_input [$flop findITerm SI]
puts "cut: [$flop getName] SI from [[$scan_input getNet] getName]"
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut]
write_verilog $::env(CUT_NETLIST)
