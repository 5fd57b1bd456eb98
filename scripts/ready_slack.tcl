source [file join [file dirname [info script]] .. flow settings.tcl]

# setup slack at SS from the frag_rate ports into the ready group, on a routed layout with its
# sign-off extraction, for revision C's change against revision B
set layout [flow_setting LAYOUT_DEF build/revb/final.def]
set spef [flow_setting SPEF build/signoff/idrija_cpr-revb/parasitics/SS.spef]
foreach file [list $layout $sdc_file $spef] {
  if {![file readable $file]} {
    error "ready slack: cannot read $file"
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

set ports [get_ports frag_rate*]
foreach {name pattern} {ready_q u_frag_in.ready_q* wait_q u_frag_in.wait_q* c0_q u_frag_in.c0_q*} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
  set report [file tempfile report_file]
  close $report
  report_checks -from $ports -to $pins -path_delay max -format end -group_path_count 1 -digits 1 > $report_file
  set text [read [set report [open $report_file]]]
  close $report
  file delete $report_file
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ready slack: no path from frag_rate to $name"
  }
  puts "frag_rate to $name at SS: $worst ps"
}
