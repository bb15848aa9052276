# Clock entry, decode and ring endpoint registers, once taps and the scan swap are in
source $::env(PROJECT_ROOT)/flow/top/clock_plan.tcl
source $::env(PROJECT_ROOT)/flow/top/decode_registers.tcl
source $::env(PROJECT_ROOT)/flow/top/ring_registers.tcl
