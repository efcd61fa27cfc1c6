set design tahr_trk
source flow/$design/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

set options {}
foreach layer {li1 met1 met2 met3 met4 met5} { lappend options [list Layers/$layer false] }
lappend options [list "Instances/Physical/Fill cell" false] [list "Instances/Physical/Welltap" false]
if {[info exists ::env(IMAGE_GRID)]} { lappend options {Layers/met4 true} {Layers/met5 true} }
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE_OUTPUT)
