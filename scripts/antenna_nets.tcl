set design $::env(FLOW_DESIGN)
source flow/$design/setup.tcl

# OpenROAD's antenna check on the flow platform's LEF views, as sign-off runs it, refuses nets on
# met4 that the router's own check passes. Every net it refuses is listed with the gate pins that
# break a ratio.
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $memory_lefs { read_lef $lef }
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
check_antennas -report_file $report
set file [open $report]
set net ""
set pins {}
foreach line [split [read $file] \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
  if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { dict set pins $net $pin 1 }
}
close $file
set out [open $::env(ANTENNA_LIST) w]
dict for {net gates} $pins { puts $out "$net [dict keys $gates]" }
close $out
puts "antenna nets: [dict size $pins]"
