source [file join [file dirname [info script]] .. flow settings.tcl]

# the worst setup endpoints at SS of a routed layout with its sign-off extraction, and the whole
# paths of the first five
set layout [flow_setting LAYOUT_DEF build/pnr/final.def]
set spef [flow_setting SPEF build/signoff/idrija_cpr/parasitics/SS.spef]
set count [flow_setting PATH_COUNT 10]
foreach file [list $layout $sdc_file $spef] {
  if {![file readable $file]} {
    error "worst paths: cannot read $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout
read_slow_libraries

# the parasitics go in ahead of the constraints, whose port delays are resolved against the clock
# arrivals as the file is read
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count [expr {min($count, 5)}] -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1
