# routing margin: the last global route again from the database ahead of it, with more reserve on
# M2 to M5 a point at a time until one overflows
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db [flow_setting MARGIN_INPUT $results_dir/7_route_global.odb]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The route stage's last global route follows an earlier one, whose parasitics weight the critical
# nets, so a first route at the stage's own reserve sets the weights here too. It need not repeat
# the stage's result exactly, and its overflow is reported as step 0.
set report [open $reports_dir/route_margin.rpt w]
puts $report "extra reserve on M2 to M5 (points), overflow (tracks by layer), hot gcells"
set margin -1
for {set step 0} {$step <= [flow_setting MARGIN_STEPS 10]} {incr step} {
  route_reserve [expr {$step / 100.0}]
  set congestion $reports_dir/route_margin_$step.rpt
  close [open $congestion w]
  tee -variable log [list global_route -allow_congestion -congestion_report_file $congestion -verbose]
  if {$step == 0} {
    estimate_parasitics -global_routing
  }
  set overflow [route_overflow $log]
  set hot [expr {[llength $overflow] ? [lrange [hot_gcells $congestion] 0 5] : {}}]
  puts $report "$step [tcl::mathop::+ 0 {*}[dict values $overflow]] {$overflow} $hot"
  flush $report
  if {[llength $overflow] > 0} {
    break
  }
  set margin $step
}
puts $report "margin: $margin points"
close $report
puts [exec cat $reports_dir/route_margin.rpt]
