source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db [flow_setting ROUTE_INPUT $results_dir/6_cts.odb]
set block [ord::get_db_block]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# routing capacity
# The memories obstruct M1 to M4, so over the bank field M6 is the only horizontal layer
# left to the signals. The stock 25% reserve is kept on the layers that reach cell pins,
# while M6 and M7, which carry only through traffic, keep 10%.
route_reserve 0.0

# a route without overflow writes no congestion report, so an old one is emptied first
close [open $reports_dir/route_congestion_first.rpt w]
global_route -congestion_report_file $reports_dir/route_congestion_first.rpt -verbose
set gcell_rows [[$block getGCellGrid] getGridY]
if {[lindex $gcell_rows 0] != 0 || [lindex $gcell_rows 1] != round($gcell_size * [$block getDbUnitsPerMicron])} {
  error "the global router's gcells start at [lindex $gcell_rows 0] with a pitch of\
    [expr {[lindex $gcell_rows 1] - [lindex $gcell_rows 0]}], not at 0 with $gcell_size um as the floorplan assumes"
}

# repair on global routes
# the test controls are held in this mode and would be passed by, so they are freed for the repairs
estimate_parasitics -global_routing
unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports [list $scan_enable_port $test_mode_port]]
repair_timing -setup -setup_margin 0

# color copy nets
# Each C5 color copy drives its column's lane selectors over about half a column, and these are
# the nets likeliest to end between 100 and 150 ps, where the second stepping would have to touch
# them. They are built to 100 ps here: a copy whose worst load reads over 85 ps on the global
# routes takes the next stronger scan flop, up to x4.
proc worst_load_slew {pin} {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

set copies_resized 0
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach pin [get_pins {u_xbar.g_column*.column_color*/QN}] {
    if {[worst_load_slew $pin] <= 85.0} continue
    set inst [$pin instance]
    set cell [get_property [get_property $inst liberty_cell] name]
    if {![regexp {^SDFHx([1-3])_(.*)$} $cell -> size flavour]} continue
    replace_cell $inst SDFHx[expr {$size + 1}]_$flavour
    incr resized
  }
  if {$resized == 0} break
  incr copies_resized $resized
  estimate_parasitics -global_routing
}
puts "color copy flops upsized: $copies_resized"

# memory inputs are held to 10 ps, as in the clock tree stage
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend memory_clock_pins [$iterm getName]
      }
    }
  }
}
set_clock_uncertainty -hold 10 [get_pins $memory_clock_pins]
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports $scan_enable_port]
unset_clock_uncertainty -hold [get_pins $memory_clock_pins]

# memory inputs behind a delay cell
# A hold buffer is a weak delay cell, and one that drives a memory pin ends near 130 ps at SS,
# over the second stepping's 100 ps. Such a pin takes a BUFx2 between it and the delay cell,
# which adds to the hold delay and leaves the net to the pin near 40 ps.
set memory_drivers 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set memory_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_pins [get_pins [$iterm getName]]
    }
  }
  if {[llength $memory_pins] == 0} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $memory_pins \
    -buffer_name memory_drive_$memory_drivers -net_name memory_drive_net_$memory_drivers
  incr memory_drivers
}
puts "memory pins driven through a buffer after a delay cell: $memory_drivers"
flow_legalize
check_placement -verbose

# last global route, its output kept for the overflow check; the database ahead of it is kept for
# the margin measurement (make route-margin)
write_db $results_dir/7_route_global.odb
set congestion_report $reports_dir/route_congestion.rpt
tee -variable global_route_log [list global_route -congestion_report_file $congestion_report -verbose]
set overflow [route_overflow $global_route_log]
if {[llength $overflow] > 0} {
  error "the last global route ends with [tcl::mathop::+ {*}[dict values $overflow]] tracks of overflow ($overflow),\
    listed in $congestion_report; detailed routing is not started"
}
puts "last global route: no overflow on any layer"

estimate_parasitics -global_routing
set timing_report $reports_dir/route_timing.rpt
set out [open $timing_report w]
puts $out "== global routes, estimated parasitics"
close $out
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1 >> $timing_report

# antennas
# The kit's technology LEF states no antenna rules, so this finds nothing unless they are added.
set antenna_nets [check_antennas -report_file $reports_dir/route_antennas.rpt]
puts "nets with antenna violations after global route: $antenna_nets"

# a route without overflow may write an earlier route's places into its report
close [open $congestion_report w]

detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
write_db $results_dir/7_route.odb
write_def $results_dir/7_route.def

# timing on extracted wires
# Extraction drops the router's patches, so it runs after the database is written. Its result
# reaches the timer only through a SPEF, and until that is read every figure is still the
# global-route estimate.
flow_extract $platform_dir/rcx_patterns.rules
set route_spef $results_dir/7_route.spef
write_spef $route_spef
read_spef $route_spef
set out [open $timing_report a]
puts $out "\n== detailed routes, extracted parasitics ([file tail $route_spef])"
close $out
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_report
puts [exec cat $timing_report]
