source flow/lib/read.tcl
source flow/lib/checks.tcl

check_endpoints $mode
