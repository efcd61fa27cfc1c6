source flow/lib/read.tcl
source flow/lib/checks.tcl

set refused 0
proc expect_refusal {name script} {
  if {[catch { uplevel 1 $script } message]} {
    puts "refused    $name: [lindex [split $message \n] 0]"
    incr ::refused
  } else {
    puts "NOT REFUSED $name"
  }
}

# CONSTRAINT THAT MATCHES NOTHING
set sdc_file $report_dir/selftest_nothing.sdc
set file [open $sdc_file w]
puts $file "set_false_path -hold -from \[get_ports no_such_port\]"
close $file
expect_refusal "constraint on a missing port" { read_constraints $sdc_file }

# UNCONSTRAINED ENDPOINT
unset_output_delay -clock core_clk [get_ports m_axis_tvalid]
expect_refusal "output without a delay" { check_endpoints func }

# ILLEGAL MACRO
# The lower FFT bank is moved 300 um north, into the halo of the upper one.
set memory [$block findInst u_fft_bank1/u_macro]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation $x [expr {$y + 300 * [$block getDbUnitsPerMicron]}]
$memory setPlacementStatus FIRM
expect_refusal "overlapping memories" { check_macros $block $macro_halo }

# UNCONNECTED SUPPLY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master && [[$inst getMaster] getType] eq "CORE"} break
}
[$inst findITerm VPWR] disconnect
expect_refusal "cell without its power pin" { check_supplies $block $power_net $ground_net }

if {$refused != 4} { error "flow checks: [expr {4 - $refused}] of 4 damaged inputs passed" }
puts "flow checks: all 4 damaged inputs refused"
