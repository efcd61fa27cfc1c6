lassign $argv good_file damaged_file
set file [open $good_file]
set lines [split [read $file] \n]
close $file

set turned 0
set moved 0
set crossed 0
set in_pin 0
set lines [lmap line $lines {
  if {[regexp {^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> die_right]} {
    set line
  } elseif {[regexp {^\s*- u_fft_bank1/u_macro \S+ } $line]} {
    # One memory turned by 90 degrees
    incr turned [regsub {\) \S+ ;$} $line {) W ;} line]
    set line
  } elseif {[regexp {^\s*- adc_test_data\[0\] \+ NET} $line]} {
    set in_pin 1
    set line
  } elseif {$in_pin && [regexp {\+ (FIXED|PLACED) \(} $line]} {
    # One ADC pin moved from the west edge to the east edge
    set in_pin 0
    incr moved [regsub {\( -?\d+ (-?\d+) \) \S+ ;} $line "( $die_right \\1 ) W ;" line]
    set line
  } elseif {[regexp {\( PIN scan_out\[(3|7)\] \)} $line -> chain]} {
    # The ends of a core chain and the cfg chain swapped
    incr crossed [regsub {scan_out\[(3|7)\]} $line "scan_out\[[expr {$chain == 3 ? 7 : 3}]\]" line]
    set line
  } else {
    set line
  }
}]
if {$turned != 1 || $moved != 1 || $crossed != 2} {
  error "damage not applied: $turned memories turned, $moved pins moved, $crossed chain ends swapped"
}

set file [open $damaged_file w]
puts -nonewline $file [join $lines \n]
close $file
puts "damaged copy: u_fft_bank1/u_macro turned R90, adc_test_data\[0\] moved to the east edge, scan_out\[3\] and scan_out\[7\] swapped"
