source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db [flow_setting FINISH_INPUT $results_dir/7_route.odb]
set block [ord::get_db_block]

# fill
# Only plain fillers go in after routing: the decap cells carry M1 shapes that can break
# spacing to the routed wires. The taps stay where the floorplan put them.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect

# checks
set report [open $reports_dir/finish.rpt w]
set fillers 0
set taps 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fillers
  } elseif {$master eq $tap_master} {
    incr taps
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts $report "instances [llength [$block getInsts]], fillers $fillers, taps $taps, unplaced $unplaced"
close $report
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}
check_placement -verbose
set antenna_nets [check_antennas]
set report [open $reports_dir/finish.rpt a]
puts $report "nets with antenna violations $antenna_nets"
close $report
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $results_dir/final.v
