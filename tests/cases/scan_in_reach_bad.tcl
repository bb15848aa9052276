# Deliberate test bugs for scripts/check_scan_in_reach.tcl, written into a copy of a database
#   MUTATION=data    (tile) scan_in[0] also drives the D pin of a functional flop
#   MUTATION=enable  (top)  u_tile_r0_c0/scan_en is driven by rst_n's net instead of scan_en
# Usage: CHECK_DESIGN=in.odb CUT_DB=out.odb MUTATION=data openroad -exit -no_splash tests/cases/scan_in_reach_bad.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

switch $::env(MUTATION) {
  data {
    set scan_net [[$block findBTerm {scan_in[0]}] getNet]
    set victim "NULL"
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set d [$inst findITerm D]
        if {$d ne "NULL" && [$d getNet] ne "NULL" && [$d getNet] ne $scan_net} {
          set victim $d
          break
        }
      }
    }
    if {$victim eq "NULL"} { puts "no flop to rewire"; exit 1 }
    $victim disconnect
    $victim connect $scan_net
    puts "rewired [[$victim getInst] getName]/D to scan_in\[0\]"
  }
  enable {
    set pin [[$block findInst u_tile_r0_c0] findITerm scan_en]
    set other [[$block findBTerm rst_n] getNet]
    $pin disconnect
    $pin connect $other
    puts "rewired u_tile_r0_c0/scan_en to rst_n"
  }
  default { puts "unknown MUTATION"; exit 1 }
}
write_db $::env(CUT_DB)
