source [file join [file dirname [info script]] settings.tcl]

set def_file [flow_setting PICTURE_DEF $results_dir/4_place.def]
set image_file [flow_setting PICTURE_FILE [file rootname $def_file].png]
set routed [flow_setting PICTURE_ROUTED 0]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# a placed design shows cells, macros, pins and blockages, since the grid would hide the cells.
# a routed one shows its signal wires over the macros, without the grid and the fill.
set options {}
if {$routed} {
  foreach layer {M1 M8 M9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
  foreach group {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $group false]
  }
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width [flow_setting PICTURE_WIDTH 900] {*}$options $image_file
