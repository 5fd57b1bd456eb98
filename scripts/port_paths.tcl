source [file join [file dirname [info script]] .. flow settings.tcl]

# worst setup slack at SS of the paths through each interface's ports, on a placed database with
# placement estimates and ideal clocks, or on a routed one with a SPEF and propagated clocks
set layout [flow_setting LAYOUT build/pnr/4_place.odb]
set spef [flow_setting SPEF ""]
foreach file [concat [list $layout $sdc_file] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    error "port paths: cannot read $file"
  }
}
read_db $layout
read_slow_libraries
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc worst {args} {
  with_output_to_variable text { report_checks {*}$args -path_delay max -format end -group_path_count 1 -digits 1 }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
  }
  if {$worst eq ""} {
    error "port paths: no path for $args"
  }
  return $worst
}

foreach {name direction ports} {
  "ready group" from {frag_x* frag_y* frag_rate* frag_valid frag_store frag_lane_valid*}
  "colors and coverage" from {frag_color* frag_coverage*}
  "rate link" from {rate_*}
  "store_ready" from {store_ready}
  "frag_ready" to {frag_ready}
  "rate_ready" to {rate_ready}
  "store_valid" to {store_valid}
  "store data" to {store_last store_data*}
  "register port" to {reg_ack reg_rdata*}
} {
  lassign [worst -$direction [get_ports $ports]] slack endpoint
  puts [format "port paths: %-20s %-4s %7.1f ps at %s" $name $direction $slack $endpoint]
}
