# writes the committed spare list from a floorplan (make spare-list)
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
read_db [flow_setting SPARE_FLOORPLAN $results_dir/3_pdn.odb]
set plan [spare_plan]
spare_write_list [flow_setting SPARE_LIST doc/spares.csv] $plan "flow/spares.tcl from the floorplan (make spare-list)"
puts "spare list: [llength $plan] clusters, [expr {[llength $plan] * ([llength $spare_masters] / 2 + 1)}] cells"
