# MEMORY PATH SLACK
# Worst setup slack of the paths from each memory's read data and of the paths into its inputs, on a
# routed database with the sign-off's SPEF. MEMORY_LIBS, MEMORY_ODB, MEMORY_SPEF and MEMORY_SDC come
# from the environment.
foreach library $env(MEMORY_LIBS) {
  read_liberty $library
}
read_db $env(MEMORY_ODB)
read_spef $env(MEMORY_SPEF)
read_sdc $env(MEMORY_SDC)
set_propagated_clock [all_clocks]

set memories [lsort [lmap instance [get_cells -hierarchical *u_macro] { get_full_name $instance }]]
if {[llength $memories] != 9} {
  puts "MEMORY SLACK FAIL [llength $memories] memories found, expected 9"
  exit 1
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

puts [format "%-26s %10s %10s" memory "read (ns)" "input (ns)"]
set worst_read ""
foreach memory $memories {
  set read [worst_slack [find_timing_paths -path_delay max -from [get_pins $memory/dout*]]]
  set input [worst_slack [find_timing_paths -path_delay max -to [get_pins [list $memory/addr* $memory/din* $memory/csb* $memory/web* $memory/wmask*]]]]
  if {$read eq "" || $input eq ""} {
    puts "MEMORY SLACK FAIL $memory has no timed read or input path"
    exit 1
  }
  puts [format "%-26s %10s %10s" $memory $read $input]
  if {$worst_read eq "" || $read < [lindex $worst_read 1]} {
    set worst_read [list $memory $read]
  }
}

# WORST READ PATH
report_checks -path_delay max -from [get_pins [lindex $worst_read 0]/dout*] -format full_clock_expanded -digits 3
