source flow/lib/handoff_read.tcl
set mode $::env(FLOW_MODE)

# PROJECT CONSTRAINTS
set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $stage_output.sdc

# INSERTION DELAY
# The arrival of each register's rising clock edge, midway between early and late, as the clock
# report measures it. Memories and clock gates are left out.
proc arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin] in: $text"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

set table [open $stage_output.tsv w]
puts $table [join {clock corner registers mean earliest latest reference reference_arrival} \t]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} { error "$clock has no reference register: $words" }
  set reference [get_full_name [lindex $words 3]]
  foreach corner $handoff_corners {
    set found [arrivals $clock $corner]
    if {![dict exists $found $reference]} { error "$clock: the reference $reference is no register of the tree" }
    set values [dict values $found]
    puts $table [join [list $clock $corner [llength $values] \
      [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
      [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]] \
      $reference [format %.3f [dict get $found $reference]]] \t]
  }
}
close $table
puts [exec cat $stage_output.tsv]
