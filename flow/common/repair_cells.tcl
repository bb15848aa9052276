# Release scan flops and SLVT for timing repair

unset_dont_use $::env(REPAIR_CELLS)
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ni $::env(REPAIR_CELLS)} {
    set_dont_use $pattern
  }
}
