source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set layout [flow_setting LAYOUT $results_dir/final.odb]
set mode [flow_setting MODE func]
set corner [flow_setting CORNER SS]
set sdc [flow_setting MODEL_SDC build/handoff/reva/work/${mode}_model.sdc]
set spef [flow_setting SPEF build/signoff/$design_top/parasitics/$corner.spef]
set model [flow_setting MODEL build/handoff/reva/${design_top}_${mode}_$corner.lib]

# one corner a session
# with several corners loaded, the fast view took the slow clock-to-output, which hides hold
# at the top. the memories have a typical view only, which serves every corner.
read_db $layout
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_sdc $sdc
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# mean register arrival from the clock pins, which the port budgets count from
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
  puts [format "mean register arrival %s: %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $model
