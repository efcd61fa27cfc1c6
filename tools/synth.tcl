lassign $argv rtl_list sdc_file out_dir threads
source flow/tahr_trk/setup.tcl
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The first Liberty sets the units, so the memories come last.
read_liberty $slow_lib
foreach lib $memory_libs { read_liberty $lib }
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $memory_lefs { read_lef -library $lef }
set_dont_use $synth_dont_use

# DESIGN
set rtl_files {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} { lappend rtl_files [string trim $line] }
}
close $list_file
read_rtl -top $design {*}$rtl_files

# Units stay modules so that cells can be counted per unit, while logic is still optimized across them.
set_keep_hierarchy -all -across

# RULES
# Registers keep their names and polarity so that sign-off, equivalence and scan find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The synthesis estimate of wires and repair is optimistic on wide adders, which it then leaves as
# near-ripple chains. A larger setup uncertainty on the functional clocks, for synthesis only, makes
# it build faster adders.
foreach clock {core_clk cfg_clk smp_clk} {
  set_clock_uncertainty -setup $synth_setup_margin [get_clocks $clock]
}

# Clock gates, clock muxes and synchronizer stages stay exactly as instantiated.
set kept_cells [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp* || ref_name =~ sky130_fd_sc_hd__mux2_*}]
set sync_registers [get_cells -hierarchical {*sync_stage* *release_stage*}]
set_dont_touch [concat $kept_cells $sync_registers]
puts "kept cells: [llength $kept_cells] clock cells, [llength $sync_registers] synchronizer register bits"

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# CELLS PER UNIT
set counts {}
foreach {label budget patterns} $unit_budget { if {![llength $patterns]} { set top_row $label } }
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  regexp {^[^./]+} [get_full_name $cell] unit
  set row $top_row
  foreach {label budget patterns} $unit_budget {
    foreach pattern $patterns { if {[string match $pattern $unit]} { set row $label } }
  }
  dict incr counts $row
}
set report [open $out_dir/unit_cells.rpt w]
puts $report [format "%-42s %8s %8s %8s" Unit Budget Cells Ratio]
set total 0
foreach {label budget patterns} $unit_budget {
  set cells [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
  set ratio [expr {$budget ? [format %.2f [expr {double($cells) / $budget}]] : "-"}]
  puts $report [format "%-42s %8d %8d %8s" $label $budget $cells $ratio]
  incr total $cells
}
puts $report [format "%-42s %8d %8d %8.2f" Total $cell_budget $total [expr {double($total) / $cell_budget}]]
close $report

# REPORTS
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
set note [open $out_dir/wns.rpt w]
puts $note "setup uncertainty $synth_setup_margin ns on core_clk, cfg_clk and smp_clk, in synthesis only"
close $note
report_wns >> $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# NETLIST
write_netlist $out_dir/$design.v
