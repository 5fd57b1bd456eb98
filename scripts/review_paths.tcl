source [file join [file dirname [info script]] .. flow settings.tcl]

# the paths that the design review's color index rows cite, on a routed layout at SS:
# C4 to C5, into the banks beside the keep-out, and the transition of the color copy nets
set layout [flow_setting LAYOUT_DEF build/pnr/final.def]
set spef [flow_setting SPEF build/signoff/idrija_cpr/parasitics/SS.spef]
foreach file [list $layout $spef $sdc_file] {
  if {![file readable $file]} {
    error "review paths: cannot read $file"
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
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

proc worst {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "review paths: no path for $name"
  }
  set path [lindex $paths 0]
  puts [format "review paths: %-22s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set c4 [get_cells {u_merge.c4_* u_merge.pending* u_xbar.c4_*}]
set c5 [get_cells {u_merge.c5_* u_xbar.g_column*.column_color*}]
worst "C4 to C5" $c4 $c5
set registers [all_registers -cells]
foreach bank {15 11} {
  set bank_registers {}
  foreach cell $registers {
    if {[string first "g_bank\[$bank\].u_bank." [get_full_name $cell]] == 0} {
      lappend bank_registers $cell
    }
  }
  worst "into bank $bank" $registers $bank_registers
}

set worst 0.0
set over 0
set loads 0
foreach pin [get_pins {u_xbar.g_column*.column_color*/QN}] {
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set slew [get_property $load slew_max]
    set worst [expr {max($worst, $slew)}]
    incr loads
    if {$slew > 100.0} {
      incr over
    }
  }
}
if {$loads == 0} {
  error "review paths: no color copy net loads found"
}
puts [format "review paths: color copy nets, %d loads, worst %.1f ps, %d over 100 ps" $loads $worst $over]
