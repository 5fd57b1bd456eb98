source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db $results_dir/3_pdn.odb
read_slow_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# every endpoint timed and every register clocked, or the stage stops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  error "the constraints leave endpoints untimed, registers unclocked or loops"
}

# the clock tree will run on M5, so its wires are estimated there
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_placement -timing_driven -routability_driven -density $place_density

# the centre's density cap has steered global placement; soft from here on, it lets
# legalization keep the taps under it and later repairs put buffers into the room
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# scan_en reaches every flop but is held at 0 in the functional mode, where repair would
# leave it unbuffered, so its tree is built with the case value lifted
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports_dir/place_timing.rpt
report_tns -digits 1 >> $reports_dir/place_timing.rpt
report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack -digits 1 >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports_dir/place_timing.rpt
report_design_area
report_design_area > $reports_dir/place_area.rpt

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/4_place.v

# a trial route for the congestion estimate; the routes are not kept
global_route -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt -verbose
