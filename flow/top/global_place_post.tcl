# Scan chains and design checks after global placement

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
global_connect
source $::env(PROJECT_ROOT)/flow/common/design_checks.tcl
