source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db [flow_setting CTS_INPUT $results_dir/4_place.odb]
set block [ord::get_db_block]

# slow corner for setup, fast for hold; the memories have a typical view only, read at both
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set_dont_use $dont_use_cells

# hold repair may use the delay cells, which the general list bars
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port that switches
buffer_ports -inputs -outputs
flow_legalize

set dbu [$block getDbUnitsPerMicron]

# memory clock pins
# They come off the net before the tree is built, since the builder would give them a
# tree of their own, and are hung on the register tree afterwards (see below). In revision D
# each pin is behind a clock gate of its own, and the gate's clock pin comes off instead, so
# the builder never reaches the gated net and the pin keeps its gate.
set memory_clock_gates [expr {$grade eq "revd"}]
set memory_clock_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$memory_clock_gates != ($gate ne "")} {
      error "[$inst getName]/[[$iterm getMTerm] getName]: [expr {$gate eq "" ? "reached by no clock gate" : "behind [$gate getName], in a grade without memory clock gates"}]"
    }
    lappend memory_clock_pins $inst $iterm [$iterm getNet]
    if {$gate eq ""} {
      $iterm disconnect
    } else {
      dict set memory_gates [$iterm getName] $gate
      [$gate findITerm CLK] disconnect
    }
  }
}
if {[llength $memory_clock_pins] != 3 * 34} {
  error "expected 34 memory clock pins, found [expr {[llength $memory_clock_pins] / 3}]"
}

# clock trees
# SLVT buffers take the insertion delay from about 345 to 280 ps, and with it the 5% OCV
# that every port path pays on its register's clock. They are a few hundred cells against
# the 35% share that SLVT may take.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $tree_buffers

# Every tree net above the registers gets the wider spacing, not only the upper half of the
# levels counted from the clock port. That half leaves out the trees behind the clock gates,
# whose first nets cross the die as far as the main tree's top nets do.
set_cts_config -apply_ndr full
flow_clock_tree $tree_buffers BUFx16f_ASAP7_75t_SL 50 30
set_dont_use $tree_buffers
estimate_parasitics -placement

# arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(gpu_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising gpu_clk arrival at [get_full_name $pin]"
}

proc scene_of {corner} {
  foreach scene [sta::scenes] {
    if {[string match "*$corner*" [$scene name]]} {
      return [$scene name]
    }
  }
  return [[lindex [sta::scenes] 0] name]
}
set slow_scene [scene_of slow]
set fast_scene [scene_of fast]

# registers that launch into a memory, found back through its input pins
proc launching_clock_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[sta::is_clock $start] && [string match */* [get_full_name $start]]} {
        lappend found [get_full_name $start]
      }
    }
  }
  return [lsort -unique $found]
}

# nets of the ungated register tree, traced from the clock port through the tree's buffers
proc ungated_tree_nets {} {
  set nets [list [[$::block findBTerm gpu_clk] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# takes out a buffer that was put in front of clock pins, and its net
proc remove_late_clock {buffer_name} {
  set buffer [$::block findInst $buffer_name]
  set feed [[$buffer findITerm A] getNet]
  set late_net [[$buffer findITerm Y] getNet]
  foreach iterm [$late_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $late_net
}

# hang the memories on the register tree
# Each memory gets a buffer beside its clock pins, fed through a second buffer placed at a tree
# pin whose arrival lets the memory's pins lead the registers that launch into it by
# memory_clock_lead. That keeps hold at the memory inputs (50 ps in the view) met at the fast
# corner without a chain of delay cells at each of some 2,400 pins. The buffer at the tap keeps
# the long feed wire off the tree net, a tree net feeds four memories at most, and each feed is
# timed in place, because the buffers' delays depend on the wire between them.
set memory_clock_lead 55.0
set memory_clock_buffer BUFx16f_ASAP7_75t_SL
set memory_feed_buffer BUFx12f_ASAP7_75t_SL
set taps {}
foreach net [ungated_tree_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net [get_pins [$iterm getName]] $x $y]
    }
  }
}

# puts a new cell on the row site nearest to a point, for the legalizer to settle
proc place_on_row {inst x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set snapped [expr {[$box xMin] + $site_width * round(double($x - [$box xMin]) / $site_width)}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {min($snapped, [$box xMax] - [[$inst getMaster] getWidth])}] [$box yMin]
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "no row at [expr {$x / $::dbu}] [expr {$y / $::dbu}] for [$inst getName]"
}

foreach {inst iterm net} $memory_clock_pins {
  dict lappend memory_pins [$inst getName] $iterm
}

# nearby taps that arrive early enough, the likeliest first; a tree net feeds four memories at most
proc candidate_taps {pin_x pin_y aim taken count reach} {
  set ranked {}
  foreach tap $::taps {
    lassign $tap net pin x y
    if {[llength [lsearch -all $taken [$net getName]]] >= 4} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    if {$distance > $reach} continue
    set arrival [clock_arrival $pin $::slow_scene]
    if {$arrival > $aim} continue
    lappend ranked [list [expr {$aim - $arrival + 0.25 * $distance}] $tap]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc feed_memory {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# places a cell beside a memory's clock pins, off its west edge, or its east edge where mirrored
proc beside_memory {cell inst pin_y} {
  set box [$inst getBBox]
  set x [expr {[string match *MY* [$inst getOrient]] ? [$box xMax] + $::dbu : [$box xMin] - 2 * $::dbu}]
  place_on_row $cell $x $pin_y
}

set rate_gate_drop 3.0
set memory_buffers {}
set memory_targets {}
dict for {name pins} $memory_pins {
  set inst [$block findInst $name]
  set arrivals {}
  foreach pin [launching_clock_pins $inst] {
    lappend arrivals [clock_arrival [get_pins $pin] $slow_scene]
  }
  if {[llength $arrivals] == 0} {
    error "no register launches into $name"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $memory_clock_lead}]
  dict set memory_targets $name $target
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y

  set buffer_name memory_clock_[regsub -all {[^A-Za-z0-9]+} $name _]
  set entries {}
  if {!$memory_clock_gates} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $buffer_name]
    set clock_net [odb::dbNet_create $block ${buffer_name}_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach pin_iterm $pins {
      $pin_iterm connect $clock_net
    }
    beside_memory $buffer $inst $pin_y
    lappend entries [$buffer findITerm A]
    lappend memory_buffers $buffer_name
  } else {
    # each gate drives its pin through a buffer of its own, since the gate alone would take the
    # pin's 25 fF far past the clock slew limit; gate and buffer stand beside the pin
    foreach pin_iterm $pins {
      set gate [dict get $memory_gates [$pin_iterm getName]]
      set gated_net [$pin_iterm getNet]
      set pin_buffer_name ${buffer_name}_[[$pin_iterm getMTerm] getName]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $pin_buffer_name]
      set clock_net [odb::dbNet_create $block ${pin_buffer_name}_net]
      $clock_net setSigType CLOCK
      $gated_net setSigType CLOCK
      $pin_iterm disconnect
      $pin_iterm connect $clock_net
      [$buffer findITerm Y] connect $clock_net
      [$buffer findITerm A] connect $gated_net
      lassign [$pin_iterm getAvgXY] ok gate_x gate_y
      # a rate memory's clock pin is 0.6 um under its top corner, where the merge's nets pass
      # (run R7), so its gate and buffer stand lower
      if {[[$inst getMaster] getName] eq $rate_master} {
        set gate_y [expr {$gate_y - round($rate_gate_drop * $dbu)}]
      }
      beside_memory $buffer $inst $gate_y
      beside_memory $gate $inst $gate_y
      lappend entries [$gate findITerm CLK]
      lappend memory_buffers $pin_buffer_name
    }
  }

  # a strong buffer at the tap drives the wire to the memory, so the feed does not load the tree
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $memory_feed_buffer] ${buffer_name}_feed]
  set feed_net [odb::dbNet_create $block ${buffer_name}_feed_net]
  $feed_net setSigType CLOCK
  [$driver findITerm Y] connect $feed_net
  foreach entry $entries {
    $entry connect $feed_net
  }
  beside_memory $driver $inst $pin_y
  dict set memory_feed $name [list $entries $driver $pin_x $pin_y]
}

# each memory tries its likeliest feeds, timed in place, and keeps the one that lands
# closest to its aim without passing it. A feed that still arrives early is padded with
# buffers in front of the memory's own buffer, one at a time, while each brings it nearer.
set memory_tap_reach 80.0

# A tap is refused where the feed would take its tree net, or the feed's own wire, over
# memory_tap_slew on placement estimates: sign-off's extraction read up to 14 ps more at SS on
# such nets, against the 60 ps clock limit. Every pin of the tree net is read, since its far pins
# see the worst edge and feeds hung earlier load it too.
set memory_tap_slew 50.0
proc feed_slew {driver entries} {
  set worst 0.0
  foreach entry $entries {
    set worst [expr {max($worst, [get_property [get_pins [$entry getName]] slew_max])}]
  }
  set tree_net [get_nets -of_objects [get_pins [$driver getName]/A]]
  foreach pin [get_pins -of_objects $tree_net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set memory_pad_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set memory_pad_index 0
set taken {}
proc memory_arrival {name} {
  set pin_name [[[lindex [dict get $::memory_pins $name] 0] getMTerm] getName]
  return [clock_arrival [get_pins "$name/$pin_name"] $::slow_scene]
}

dict for {name feed} $memory_feed {
  lassign $feed entries driver pin_x pin_y
  set target [dict get $memory_targets $name]
  set best ""
  set best_arrival -1e9
  # the earliest taps leave the most room for the buffers' own delay; later ones, and then taps
  # further away, are taken only where no earlier tap lies within reach
  foreach reach [list $memory_tap_reach [expr {2 * $memory_tap_reach}] [expr {5 * $memory_tap_reach}]] {
    foreach margin {60.0 45.0 30.0 15.0} {
      foreach tap [candidate_taps $pin_x $pin_y [expr {$target - $margin}] $taken 10 $reach] {
        feed_memory $driver [lindex $tap 0]
        place_on_row $driver [lindex $tap 2] [lindex $tap 3]
        estimate_parasitics -placement
        if {[feed_slew $driver $entries] > $memory_tap_slew} continue
        set arrival [memory_arrival $name]
        set better [expr {$best eq "" || ($arrival <= $target && ($best_arrival > $target || $arrival > $best_arrival))
                          || ($arrival > $target && $best_arrival > $target && $arrival < $best_arrival)}]
        if {$better} {
          set best_arrival $arrival
          set best $tap
        }
      }
      if {$best ne ""} break
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no free tree net arrives early enough at the clock pins of $name, aimed at [format %.1f $target] ps"
  }
  feed_memory $driver [lindex $best 0]
  place_on_row $driver [lindex $best 2] [lindex $best 3]
  lappend taken [[lindex $best 0] getName]
  estimate_parasitics -placement
  set arrival [memory_arrival $name]

  set pads 0
  set entry_pins [get_pins [lmap entry $entries {$entry getName}]]
  while {$arrival < $target - 5.0 && $pads < 6} {
    set placed 0
    foreach pad $memory_pad_buffers {
      set pad_name memory_clock_pad_$memory_pad_index
      incr memory_pad_index
      # a pad stands on the memory buffer's origin, or on the first gate's clock pin
      if {$memory_clock_gates} {
        lassign [[lindex $entries 0] getAvgXY] ok entry_x entry_y
      } else {
        lassign [[[lindex $entries 0] getInst] getLocation] entry_x entry_y
      }
      insert_buffer -buffer_cell $pad -load_pins $entry_pins \
        -location [list [expr {$entry_x / double($dbu)}] [expr {$entry_y / double($dbu)}]] \
        -buffer_name $pad_name -net_name ${pad_name}_net
      estimate_parasitics -placement
      set padded [memory_arrival $name]
      if {$padded <= $target + 3.0 && abs($padded - $target) < abs($arrival - $target)} {
        set arrival $padded
        set placed 1
        break
      }
      set pad_driver [get_pins -of_objects [get_nets -of_objects [lindex $entry_pins 0]] -filter "direction == output"]
      remove_late_clock [get_full_name [$pad_driver instance]]
      estimate_parasitics -placement
    }
    if {!$placed} break
    incr pads
  }
  puts "memory clock of $name: [format %.1f [expr {$arrival - $target}]] ps from the aimed lead, $pads pad buffers, feed slew [format %.1f [feed_slew $driver $entries]] ps"
}
estimate_parasitics -placement
global_connect
flow_legalize
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc memory_clock_report {file} {
  set out [open $file w]
  puts $out [format "%-40s %9s %9s %9s %9s" memory registers_ss memory_ss lead_ss lead_ff]
  dict for {name pins} $::memory_pins {
    set inst [$::block findInst $name]
    set registers [launching_clock_pins $inst]
    foreach corner {slow fast} {
      set sum 0.0
      foreach pin $registers {
        set sum [expr {$sum + [clock_arrival [get_pins $pin] [scene_of $corner]]}]
      }
      set mean($corner) [expr {$sum / [llength $registers]}]
      set clock_pin [get_pins "$name/[[[lindex $pins 0] getMTerm] getName]"]
      set memory($corner) [clock_arrival $clock_pin [scene_of $corner]]
    }
    puts $out [format "%-40s %9.1f %9.1f %9.1f %9.1f" $name $mean(slow) $memory(slow) \
      [expr {$mean(slow) - $memory(slow)}] [expr {$mean(fast) - $memory(fast)}]]
  }
  close $out
}

# every memory clock pin of revision D must still be driven by a buffer behind its own gate, and the
# gate must be fed; the slew at the gate's output and at the pin is read at both corners
proc memory_gate_report {file} {
  set out [open $file w]
  puts $out [format "%-48s %-56s %10s %9s %9s" pin gate arrival_ss gate_slew pin_slew]
  foreach {inst iterm net} $::memory_clock_pins {
    set pin_name [$iterm getName]
    set gate [dict get $::memory_gates $pin_name]
    set buffer ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq "" || [[$buffer findITerm A] getNet] ne [[$gate findITerm GCLK] getNet]} {
      error "$pin_name is not driven through a buffer from its gate [$gate getName]"
    }
    if {[[$gate findITerm CLK] getNet] eq "NULL"} {
      error "the clock pin of [$gate getName], the gate of $pin_name, is not connected"
    }
    set gate_out [get_pins [$gate getName]/GCLK]
    set pin [get_pins $pin_name]
    puts $out [format "%-48s %-56s %10.1f %9.1f %9.1f" $pin_name [$gate getName] [clock_arrival $pin $::slow_scene] \
      [get_property $gate_out slew_max] [get_property $pin slew_max]]
  }
  close $out
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc report_timing_summary {file title} {
  with_output_to_variable setup { report_worst_slack -max -digits 1 }
  with_output_to_variable setup_tns { report_tns -max -digits 1 }
  with_output_to_variable hold { report_worst_slack -min -digits 1 }
  with_output_to_variable hold_tns { report_tns -min -digits 1 }
  set out [open $file a]
  puts $out "== $title"
  puts $out "[string trim $setup], [string trim $setup_tns]; [string trim $hold], [string trim $hold_tns]"
  foreach corner {slow fast} {
    with_output_to_variable text { report_checks -path_delay min_max -scenes [scene_of $corner] -format end -group_path_count 1 -digits 1 }
    puts $out "-- $corner"
    puts $out [string trim $text]
  }
  close $out
}

set timing_report $reports_dir/cts_timing.rpt
file delete $timing_report
report_timing_summary $timing_report "after the tree"
memory_clock_report $reports_dir/cts_memory_clocks.rpt
if {$memory_clock_gates} {
  memory_gate_report $reports_dir/cts_memory_gates.rpt
}

# slew and load of the data nets, with room for the routed wires
# scan_en and test_mode are held in this mode, and repair passes constant nets by, so their
# trees are repaired with the case values lifted.
unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports [list $scan_enable_port $test_mode_port]]

# repair setup, then hold
# Setup is repaired to late_clock_margin, and registers within that margin of failing take the
# late clock below, since the routed and extracted wires read up to about 6 ps worse on the
# fragment input paths than the tree's estimate.
set late_clock_margin 10.0
# Hold is repaired with scan_en free, so the shift paths of the chains are padded too.
repair_timing -setup -setup_margin $late_clock_margin
report_timing_summary $timing_report "after setup repair"

# late clocks where a port budget binds
# The fragment ready is decided from the beat on the port within the cycle, and its
# registers can still miss setup after repair. Each register left failing whose own
# launches have over 100 ps to spare takes its clock through one more buffer, about
# 20 ps, twice at most, which keeps it within the skew allowed to registers on port paths.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc worst_slack_in {text} {
  set worst 1e9
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# A late clock must keep its register within the port skew rule (5% of the period or 30 ps,
# whichever is more, from the mean arrival of the tree's registers) at both corners, so a buffer
# that takes it further than 5 ps inside that rule is taken out again.
set gpu_period [get_property [get_clocks gpu_clk] period]
set late_clock_limit [expr {max(0.05 * $gpu_period, 30.0) - 5.0}]

proc mean_register_arrival {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock gpu_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}


set mean_arrival [dict create]
foreach corner [list $slow_scene $fast_scene] {
  dict set mean_arrival $corner [mean_register_arrival $corner]
}
set late_refused {}

set late_registers {}
set late_index 0
for {set round 0} {$round < 2} {incr round} {
  with_output_to_variable failing { report_checks -path_delay max -scenes $slow_scene -slack_max $late_clock_margin -format end -group_path_count 20 -digits 1 }
  set delayed 0
  foreach line [split $failing \n] {
    if {![regexp {^(\S+)/D \(} $line -> register]} continue
    with_output_to_variable outgoing { report_checks -path_delay max -scenes $slow_scene -from [get_cells [escaped $register]] -format end -group_path_count 1 -digits 1 }
    if {[worst_slack_in $outgoing] < 100.0} continue
    set clock_pin [get_pins [escaped $register]/CLK]
    # the slowest buffer that keeps the register within the rule, from about 25 ps down to 12 ps
    set kept 0
    foreach late_cell {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
      insert_buffer -buffer_cell $late_cell -load_pins $clock_pin \
        -buffer_name late_clock_$late_index -net_name late_clock_net_$late_index
      incr late_index
      estimate_parasitics -placement
      set offset 0.0
      dict for {corner mean} $mean_arrival {
        set offset [expr {max($offset, abs([clock_arrival $clock_pin $corner] - $mean))}]
      }
      if {$offset <= $late_clock_limit} {
        set kept 1
        break
      }
      # the buffer's name has a number appended, so it is found as the driver of the clock pin
      set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
      remove_late_clock [get_full_name [$driver instance]]
      estimate_parasitics -placement
    }
    if {!$kept} {
      lappend late_refused "$register ([format %.1f $offset] ps)"
      continue
    }
    lappend late_registers $register
    incr delayed
  }
  if {$delayed == 0} break
  flow_legalize
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $late_clock_margin
}
set out [open $timing_report a]
puts $out "late clocks: [lsort -unique $late_registers]"
puts $out "late clocks refused, over [format %.1f $late_clock_limit] ps from the mean: [lsort -unique $late_refused]"
close $out
report_timing_summary $timing_report "after late clocks"

set inst_names_before {}
foreach inst [$block getInsts] {
  dict set inst_names_before [$inst getName] 1
}
# The memory inputs are held to 10 ps at the fast corner, as the frozen tree of the second
# stepping needs, so their clock pins carry that hold uncertainty while hold is repaired, and
# the constraints' own figure again afterwards.
set memory_clock_pin_names {}
dict for {name pins} $memory_pins {
  foreach pin_iterm $pins {
    lappend memory_clock_pin_names "$name/[[$pin_iterm getMTerm] getName]"
  }
}
set_clock_uncertainty -hold 10 [get_pins $memory_clock_pin_names]
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports $scan_enable_port]
unset_clock_uncertainty -hold [get_pins $memory_clock_pin_names]
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $inst_names_before [$inst getName]]} {
    incr hold_cells
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
flow_legalize
check_placement -verbose
estimate_parasitics -placement
report_timing_summary $timing_report "after hold repair and legalization"

# reports
set out [open $timing_report a]
puts $out "hold cells $hold_cells, [format %.1f $hold_area] um2 of [format %.1f [cell_area]] um2 of cells"
close $out
memory_clock_report $reports_dir/cts_memory_clocks.rpt
if {$memory_clock_gates} {
  memory_gate_report $reports_dir/cts_memory_gates.rpt
  puts [exec cat $reports_dir/cts_memory_gates.rpt]
}
report_clock_skew -digits 1 > $reports_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -scene $slow_scene -group_path_count 5 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scene $fast_scene -group_path_count 5 -format end -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing_report
puts [exec cat $timing_report]
puts [exec cat $reports_dir/cts_memory_clocks.rpt]
puts [exec cat $reports_dir/cts_skew.rpt]

write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def
