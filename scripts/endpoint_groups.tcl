source [file join [file dirname [info script]] .. flow settings.tcl]

# every setup endpoint that misses at SS, grouped by register or port name with the bit indices
# taken out, with its count, worst slack and worst path
# SPEF=placement estimates the wires from the placement, and IDEAL_CLOCKS=1 times a layout that
# has no clock tree yet.
set layout [flow_setting LAYOUT_DEF build/pnr/final.def]
set spef [flow_setting SPEF build/signoff/idrija_cpr/parasitics/SS.spef]
set report [flow_setting GROUPS_REPORT build/checks/endpoint_groups.rpt]
set ideal_clocks [flow_setting IDEAL_CLOCKS 0]
set inputs [list $layout $sdc_file]
if {$spef ne "placement"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "endpoint groups: cannot read $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $layout
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $sdc_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}

proc group_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub {\$_[A-Z_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+$} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
array set count {}
array set worst {}
array set start {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set group [group_name $endpoint]
  if {![info exists count($group)]} {
    set count($group) 0
    set worst($group) $slack
    set start($group) [get_full_name [get_property $path startpoint]]
    set end($group) [get_full_name $endpoint]
  }
  incr count($group)
  if {$slack < $worst($group)} {
    set worst($group) $slack
    set start($group) [get_full_name [get_property $path startpoint]]
    set end($group) [get_full_name $endpoint]
  }
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "setup endpoints missing at SS: %d, period %s ps" [llength $paths] \
  [get_property [get_clocks gpu_clk] period]]
puts $out [format "%-60s %6s %9s  %s" group count worst "worst path"]
foreach group [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  puts $out [format "%-60s %6d %9.1f  %s -> %s" $group $count($group) $worst($group) $start($group) $end($group)]
}
close $out
puts "endpoint groups: [llength $paths] endpoints in [array size count] groups, $report"
