source [file join [file dirname [info script]] .. flow settings.tcl]

# setup slack at SS of the enable of every memory clock gate of revision D, at the gate's clock pin
# and at the memory's own enable pin, on the placed layout with placement parasitics. Before the
# tree the clocks are ideal, so the gate's clock pin is then moved early by the lead it will take
# (the memory pin's lead plus the delay of the gate and its buffer) to read what is left.
set layout [flow_setting LAYOUT_DEF $results_dir/4_place.def]
set gate_lead [flow_setting GATE_LEAD 120.0]
foreach file [list $layout $sdc_file] {
  if {![file readable $file]} {
    error "gate enable slack: cannot read $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout
read_slow_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set memory_gates {}
foreach gate $gates {
  set load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] -filter "direction == input"]
  foreach pin $load {
    if {[get_property [$pin instance] ref_name] in [list $bank_master $rate_master]} {
      lappend memory_gates [list $gate $pin]
    }
  }
}
if {[llength $memory_gates] != 34} {
  error "gate enable slack: found [llength $memory_gates] gates in front of memory clock pins, not 34"
}

puts [format "%-56s %-10s %9s %9s  %s" gate memory_pin ideal early start]
set worst 1e9
foreach entry $memory_gates {
  lassign $entry gate pin
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set found [worst_slack -to $enable]
  if {$found eq ""} {
    error "gate enable slack: no path to [get_full_name $enable]"
  }
  lassign $found ideal start
  set worst [expr {min($worst, $ideal - $gate_lead)}]
  puts [format "%-56s %-10s %9.1f %9.1f  %s" [get_full_name $gate] [get_property $pin lib_pin_name] $ideal [expr {$ideal - $gate_lead}] $start]
}
puts "worst gate enable slack at SS: [format %.1f $worst] ps with the gate's clock $gate_lead ps early"
