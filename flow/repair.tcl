source [file join [file dirname [info script]] settings.tcl]

# the detailed router gives the same wires again only at the same thread count
set_thread_count [flow_setting REPAIR_THREADS 4]
file mkdir $reports_dir

set repair_input [flow_setting REPAIR_INPUT $results_dir/7_route.odb]
set repair_output [flow_setting REPAIR_OUTPUT $results_dir/8_repair]
set shift_sdc_file [flow_setting SHIFT_SDC_FILE ""]
set spef_dir [flow_setting SPEF_DIR ""]
set report_name [flow_setting REPAIR_REPORT repair]
set timing_report $reports_dir/${report_name}_timing.rpt
set count_report $reports_dir/${report_name}_count.rpt
file delete $timing_report $count_report

set started [clock seconds]
set step_times {}
proc step_done {label} {
  lappend ::step_times $label [expr {[clock seconds] - $::started}]
}

read_db $repair_input
set block [ord::get_db_block]

# base
# Every cell as it stands before the repair, fill aside, is what the touched count is held
# against, and the legalizer keeps all of them in place.
set signal_masters [dict create]
proc has_signals {master} {
  set name [$master getName]
  if {![dict exists $::signal_masters $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signals 1
      }
    }
    dict set ::signal_masters $name $signals
  }
  return [dict get $::signal_masters $name]
}

set base [dict create]
set base_cells 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  dict set base [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {[has_signals $master] && ![$master isBlock]} {
    incr base_cells
  }
}

proc pins_of {net} {
  set names [lmap iterm [$net getITerms] {$iterm getName}]
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# fill comes out first and goes back in at the end
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
if {$fillers > 0} {
  remove_fillers
}

# libraries, slow and fast
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}
set corner_libs [dict create SS $slow_libs FF $fast_libs]
set_dont_use $dont_use_cells
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells

# modes
# Shift differs from func in scan_en and test_mode, so hold on the chains and on the reset
# bypass is repaired where it binds.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set modes func
if {$shift_sdc_file ne ""} {
  read_sdc -mode shift $shift_sdc_file
  lappend modes shift
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics
# The scenes are defined again for each new set, since read_spef under a name already taken
# leaves the old values in place.
set parasitics_round 0
proc time_with {spef_files} {
  incr ::parasitics_round
  set names [dict create]
  dict for {corner file} $spef_files {
    set name ${corner}_$::parasitics_round
    read_spef -name $name $file
    dict set names $corner $name
  }
  foreach mode $::modes {
    dict for {corner libs} $::corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs -spef [dict get $names $corner]
    }
  }
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc extract_here {spef_file} {
  flow_extract $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  time_with [dict create SS $spef_file FF $spef_file]
}

if {$spef_dir ne ""} {
  set parasitics "extracted at sign-off ($spef_dir)"
  time_with [dict create SS $spef_dir/SS.spef FF $spef_dir/FF.spef]
} else {
  set parasitics "extracted here"
  extract_here ${repair_output}_start.spef
  file delete ${repair_output}_start.spef
}
set scenes [lmap scene [sta::scenes] {$scene name}]
step_done "libraries, constraints and parasitics"

# reports
proc slack_summary {scene side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 1
  }
  set failing 0
  set total 0.0
  set worst ""
  foreach {line slack} [regexp -all -inline {([-\d.]+) \(VIOLATED\)} $text] {
    incr failing
    set total [expr {$total + $slack}]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  if {$failing == 0} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end -digits 1
    }
    foreach {line slack} [regexp -all -inline {([-\d.]+) \((?:VIOLATED|MET)\)} $text] {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return [format "%8s %6d %10.1f" $worst $failing $total]
}

proc limit_summary {scene kind} {
  with_output_to_variable text { report_check_types -$kind -violators -scenes $scene -digits 1 }
  set over [llength [regexp -all -inline {\(VIOLATED\)} $text]]
  if {$over == 0} {
    with_output_to_variable text { report_check_types -$kind -scenes $scene -digits 1 }
  }
  set worst ""
  foreach {line slack} [regexp -all -inline {([-\d.]+) \((?:VIOLATED|MET)\)} $text] {
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return [format "%6d %8s" $over $worst]
}

proc report_state {title} {
  set out [open $::timing_report a]
  puts $out "== $title"
  puts $out [format "%-10s %8s %6s %10s   %8s %6s %10s   %6s %8s   %6s %8s" scene \
    setup_ps ends tns_ps hold_ps ends ths_ps slew_over slack_ps cap_over slack_ff]
  foreach scene $::scenes {
    puts $out [format "%-10s %s   %s   %s   %s" $scene [slack_summary $scene max] \
      [slack_summary $scene min] [limit_summary $scene max_slew] [limit_summary $scene max_capacitance]]
  }
  puts $out ""
  close $out
}

report_state "before the repair, $parasitics"
step_done "report before"

# clock network
# Clock nets, clock cells and every register or memory that takes a clock are left as they
# are, so the tree and its sinks keep their cells and places, and no clock net is routed again.
set clock_cells [dict create]
set clock_nets [dict create]
foreach mode $modes {
  set_mode $mode
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    dict set clock_cells [get_full_name [$pin instance]] 1
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        dict set clock_nets [[$bterm getNet] getName] 1
      }
    }
  }
}
set_mode func

# dont_touch keeps a cell's size, and the lock keeps a repair from sliding it aside to make
# room for a larger neighbour
set clock_cell_status {}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  lappend clock_cell_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set clock_wire_length [dict create]
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  set wire [$net getWire]
  dict set clock_wire_length $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
puts "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells and sinks held"

# one round of repair
# A round repairs on the parasitics at hand, legalizes the new and resized cells with every
# other cell locked, routes again each net whose pins changed or whose cells changed or moved,
# and extracts the new wires. A clock net must never be among those routed again.
set scan_enable_held {func 0 shift 1}
set test_mode_held {func 0 shift 1}
set rerouted [dict create]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_states {} {
  set states [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set states [$net getName] [pins_of $net]
    }
  }
  return $states
}

# hold ends that the repair leaves, where the data arrives through a fan-out that it will not
# delay as a whole, take a delay cell at their own data pin if setup there has room
set hold_pad_index 0
proc pad_hold_ends {margin} {
  set fast_scenes [lsearch -all -inline $::scenes *_FF]
  with_output_to_variable text {
    report_checks -path_delay min -scenes $fast_scenes -slack_max $margin -group_path_count 200 -format end -digits 1
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/(?:D|SI)) \(} $line -> pin]} {
      lappend pins $pin
    }
  }
  foreach pin [lsort -unique $pins] {
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    with_output_to_variable setup { report_checks -path_delay max -to $sta_pin -format end -digits 1 }
    if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $setup -> setup_slack] || $setup_slack < 100.0} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $sta_pin \
      -buffer_name hold_pad_$::hold_pad_index -net_name hold_pad_net_$::hold_pad_index
    incr ::hold_pad_index
  }
  puts "hold ends padded at their data pin: $::hold_pad_index"
}

proc repair_round {round} {
  set cells_before [cell_states]
  set nets_before [net_states]
  global_route -start_incremental

  # scan_en and test_mode are held by case analysis in both modes, and repair passes constant
  # nets by, so their trees are repaired with the case values lifted
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port]]
  }
  repair_design -slew_margin [flow_setting REPAIR_SLEW_MARGIN 5] -cap_margin [flow_setting REPAIR_CAP_MARGIN 5]
  foreach mode $::modes {
    set_mode $mode
    set_case_analysis [dict get $::scan_enable_held $mode] [get_ports $::scan_enable_port]
    set_case_analysis [dict get $::test_mode_held $mode] [get_ports $::test_mode_port]
  }
  set_mode func
  # Revision A's own stage may restructure and move cells on a failing path; the ECO keeps the
  # logic and lets only new and resized cells move.
  if {[flow_setting REPAIR_SETUP_STYLE eco] eq "full"} {
    flow_full_setup [flow_setting REPAIR_SETUP_MARGIN 5]
  } else {
    flow_eco_setup [flow_setting REPAIR_SETUP_MARGIN 5]
  }
  flow_eco_hold [flow_setting REPAIR_HOLD_MARGIN 1]
  pad_hold_ends [flow_setting REPAIR_HOLD_MARGIN 1]
  step_done "round $round, repairs"
  report_state "round $round, after the repairs, new and changed nets estimated"

  # legalize
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base $name] && [[$inst getMaster] getName] eq [lindex [dict get $::base $name] 0]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  flow_legalize
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect

  # nets to route again
  set changed_cells [dict create]
  dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set changed_cells $name $state
    }
  }
  set reroute {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set cause ""
    if {![dict exists $nets_before $name]} {
      set cause "new net"
    } elseif {[pins_of $net] ne [dict get $nets_before $name]} {
      set cause "pins [pins_of $net], were [dict get $nets_before $name]"
    } else {
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[dict exists $changed_cells $cell]} {
          set cause "cell $cell was [dict get $cells_before $cell], is [dict get $changed_cells $cell]"
          break
        }
      }
    }
    if {$cause eq ""} continue
    if {[dict exists $::clock_nets $name]} {
      error "round $round changed clock net $name: $cause"
    }
    lappend reroute $net
    dict set ::rerouted $name 1
  }
  foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: [dict size $changed_cells] cells changed, [llength $reroute] nets to route"
  step_done "round $round, legalization"

  # route
  # A detailed route that stops with violations left is run again, which has cleared the
  # crowded centre where the first call did not.
  global_route -end_incremental -congestion_report_file $::reports_dir/${::report_name}_congestion.rpt
  for {set pass 0} {$pass < 3} {incr pass} {
    detailed_route -output_drc $::reports_dir/${::report_name}_drc.rpt -verbose 1
    set ::drc_markers [route_markers $::reports_dir/${::report_name}_drc.rpt]
    if {$::drc_markers == 0} break
  }
  step_done "round $round, routing"
  extract_here $::repair_output.spef
  report_state "round $round, after routing, extracted here"
  step_done "round $round, extraction and report"
}

proc route_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# A round that leaves the routes and every scene clean ends the repair. One round is the
# default: on this layout a second round, on the wires of the first, put its buffers into the
# crowded centre, and setup and the router's markers came out worse than after the first.
proc clean {} {
  if {$::drc_markers > 0} {
    return 0
  }
  foreach scene $::scenes {
    foreach side {max min} {
      if {[lindex [slack_summary $scene $side] 1] > 0} {
        return 0
      }
    }
    foreach kind {max_slew max_capacitance} {
      if {[lindex [limit_summary $scene $kind] 0] > 0} {
        return 0
      }
    }
  }
  return 1
}

set rounds [flow_setting REPAIR_ROUNDS 1]
for {set round 1} {$round <= $rounds} {incr round} {
  repair_round $round
  if {[clean]} break
}
set antenna_nets [check_antennas -report_file $reports_dir/${report_name}_antennas.rpt]

# fill
if {$fillers > 0} {
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

foreach {inst status} $clock_cell_status {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
foreach name [dict keys $clock_nets] {
  [$block findNet $name] setDoNotTouch 0
}
write_db $repair_output.odb
write_def $repair_output.def
if {$fillers > 0} {
  write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $repair_output.v
}
step_done "fill and write"

# worst paths on the final wires
report_checks -path_delay max -scenes func_SS -group_path_count 5 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes func_FF -group_path_count 5 -format end -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing_report

# touched instances
set counts [dict create added 0 removed 0 resized 0 moved 0]
set clock_changes 0
set now [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $base $name]} {
    if {[has_signals $master]} {
      dict incr counts added
    }
    continue
  }
  lassign [dict get $base $name] base_master location orient
  set resized [expr {[$master getName] ne $base_master}]
  set moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
  dict incr counts resized $resized
  dict incr counts moved $moved
  if {($resized || $moved) && [dict exists $clock_cells $name]} {
    incr clock_changes
  }
}
dict for {name entry} $base {
  if {![dict exists $now $name] && [has_signals [[ord::get_db] findMaster [lindex $entry 0]]]} {
    dict incr counts removed
    if {[dict exists $clock_cells $name]} {
      incr clock_changes
    }
  }
}
set clock_rewired 0
dict for {name length} $clock_wire_length {
  set wire [[$block findNet $name] getWire]
  if {($wire eq "NULL" ? 0 : [$wire getLength]) != $length} {
    incr clock_rewired
  }
}

set touched [tcl::mathop::+ {*}[dict values $counts]]
set out [open $count_report w]
puts $out "start $repair_input, output $repair_output.odb"
puts $out "base: $base_cells placed cells with signal pins, fill, taps and memories aside"
dict for {kind count} $counts {
  puts $out [format "%-8s %6d" $kind $count]
}
puts $out [format "touched  %6d   %.2f %% of the base" $touched [expr {100.0 * $touched / $base_cells}]]
puts $out "clock cells and sinks changed: $clock_changes of [dict size $clock_cells]"
puts $out "clock nets with other wire length: $clock_rewired of [dict size $clock_nets]"
puts $out "rounds: [expr {min($round, $rounds)}]; nets routed again: [dict size $rerouted]; router markers: $drc_markers; antenna violations: $antenna_nets"
puts $out ""
puts $out "run time (s, from the start)"
foreach {label seconds} $step_times {
  puts $out [format "  %-40s %6d" $label $seconds]
}
close $out
puts [exec cat $timing_report]
puts [exec cat $count_report]
if {$clock_changes > 0} {
  error "the repair changed $clock_changes cells of the clock network"
}
