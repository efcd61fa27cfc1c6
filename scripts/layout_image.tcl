set design tahr_trk
source flow/$design/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

# A placement picture hides the metal. A routed one hides li1, the met1 rails and the met5 straps,
# so that the signal wires on met2 to met4 show.
set options {}
set hidden [expr {[info exists ::env(IMAGE_ROUTED)] ? {li1 met1 met5} : {li1 met1 met2 met3 met4 met5}}]
foreach layer $hidden { lappend options [list Layers/$layer false] }
lappend options [list "Instances/Physical/Fill cell" false] [list "Instances/Physical/Welltap" false]
if {[info exists ::env(IMAGE_GRID)]} { lappend options {Layers/met4 true} {Layers/met5 true} }
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE_OUTPUT)
