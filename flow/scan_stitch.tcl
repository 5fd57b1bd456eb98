source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db $results_dir/4_place.odb
read_slow_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains
set chain_limit 700
set cfg_chain_count 1
set band_height 3.0
set scan_out_buffer BUFx2_ASAP7_75t_R

proc pass_through {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port that reaches a net through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flop whose output reaches a net through buffers and inverters alone
proc source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $inst
    }
    if {![pass_through [$master getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# flops whose D a net reaches through buffers and inverters alone
proc sink_flops {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[pass_through [$master getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# scan flops by clock domain
set gpu_clock gpu_clk
set cfg_clock cfg_clk
set scan_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni [list $gpu_clock $cfg_clock]} {
    error "scan flop [$inst getName] is clocked from '$port', not $gpu_clock or $cfg_clock"
  }
  lappend scan_flops $inst
  dict set domain $inst $port
}

# Synchronizer first stages are found as flops fed straight from another domain or from an
# asynchronous reset flop. Each is stitched right ahead of its second stage, so that its
# output reaches the next flop and nothing else and it never ends a chain.
set follower [dict create]
set first_stages {}
foreach inst $scan_flops {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  set foreign [expr {![dict exists $domain $source] || [dict get $domain $source] ne [dict get $domain $inst]}]
  if {!$foreign} {
    continue
  }
  set seconds [sink_flops [[$inst findITerm QN] getNet]]
  if {[llength $seconds] != 1 || [dict get $domain [lindex $seconds 0]] ne [dict get $domain $inst]} {
    error "synchronizer first stage [$inst getName] feeds [llength $seconds] flops of its domain"
  }
  dict set follower $inst [lindex $seconds 0]
  lappend first_stages $inst
}
if {[llength $first_stages] == 0} {
  error "no synchronizer first stage found"
}

# a unit is a flop, or a first stage with its second stage, at the first flop's place
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set seconds [dict values $follower]
set units [dict create $gpu_clock {} $cfg_clock {}]
foreach inst $scan_flops {
  if {$inst in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  dict lappend units [dict get $domain $inst] [concat [location $inst] [list $members]]
}

proc unit_size {unit} {
  return [llength [lindex $unit 2]]
}

# splits units sorted along one axis into groups of the given flop shares
proc split_units {units axis shares} {
  set sorted [lsort -integer -index $axis $units]
  set total 0
  foreach unit $sorted {
    incr total [unit_size $unit]
  }
  set share_sum [tcl::mathop::+ {*}$shares]
  set groups {}
  set filled 0
  set bound 0.0
  set index 0
  foreach share $shares {
    set bound [expr {$bound + double($total) * $share / $share_sum}]
    set group {}
    while {$index < [llength $sorted] && $filled < $bound - 0.5} {
      set unit [lindex $sorted $index]
      lappend group $unit
      incr filled [unit_size $unit]
      incr index
    }
    lappend groups $group
  }
  lset groups end [concat [lindex $groups end] [lrange $sorted $index end]]
  return $groups
}

# serpentine over bands of one half of a region, from north to south or back
proc serpentine {units downwards} {
  if {[llength $units] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set height [expr {double([lindex $ys end] - [lindex $ys 0]) / $::dbu}]
  set bands [expr {max(1, round($height / $::band_height))}]
  set groups [split_units $units 1 [lrepeat $bands 1]]
  if {$downwards} {
    set groups [lreverse $groups]
  }
  set order {}
  set eastwards 1
  foreach group $groups {
    set sorted [lsort -integer -index 0 $group]
    if {!$eastwards} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

# one region, in two halves side by side: away from the pins' edge over the half nearer scan_in
# and back over the other, so that both ends lie next to the chain's pins
proc pin_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region_order {units index} {
  lassign [pin_location "scan_in\[$index\]"] in_x in_y
  lassign [pin_location "scan_out\[$index\]"] out_x out_y
  set ys [lmap unit $units {lindex $unit 1}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set from_north [expr {($in_y + $out_y) / 2 > $centre_y}]
  lassign [split_units $units 0 {1 1}] west east
  set halves [expr {$in_x <= $out_x ? [list $west $east] : [list $east $west]}]
  set flops {}
  foreach unit [concat [serpentine [lindex $halves 0] $from_north] [serpentine [lindex $halves 1] [expr {!$from_north}]]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# regions: strips of near-equal flop counts from west to east, one chain a strip, taken by the
# chains in the order of their pins along the edge
proc domain_chains {units indices} {
  set strips [split_units $units 0 [lrepeat [llength $indices] 1]]
  set indices [lsort -command {apply {{a b} {
    expr {[lindex [pin_location "scan_in\[$a\]"] 0] - [lindex [pin_location "scan_in\[$b\]"] 0]}
  }}} $indices]
  set chains [dict create]
  foreach strip $strips index $indices {
    dict set chains $index [region_order $strip $index]
  }
  return $chains
}

set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set gpu_chain_count [expr {$port_count - $cfg_chain_count}]
set gpu_indices {}
for {set index 0} {$index < $gpu_chain_count} {incr index} {
  lappend gpu_indices $index
}
set cfg_indices {}
for {set index $gpu_chain_count} {$index < $port_count} {incr index} {
  lappend cfg_indices $index
}
set by_index [dict merge [domain_chains [dict get $units $gpu_clock] $gpu_indices] \
  [domain_chains [dict get $units $cfg_clock] $cfg_indices]]
set chains {}
for {set index 0} {$index < $port_count} {incr index} {
  lappend chains [dict get $by_index $index]
}
set chain_clocks [concat [lrepeat $gpu_chain_count $gpu_clock] [lrepeat $cfg_chain_count $cfg_clock]]

set flop_count 0
foreach chain $chains {
  incr flop_count [llength $chain]
  if {[dict exists $follower [lindex $chain end]]} {
    error "a chain ends on the synchronizer first stage [[lindex $chain end] getName]"
  }
}
if {$flop_count != [llength $scan_flops]} {
  error "stitched $flop_count flops of [llength $scan_flops]"
}

# the SI tie nets go once the chains have taken their pins
set old_nets [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    dict set old_nets $net 1
    $net setDoNotTouch 0
    set driver [driver_of $net]
    if {$driver ne ""} {
      [$driver getInst] setDoNotTouch 0
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# stitch: SI from the previous flop's QN, so every flop inverts
set report_lines {}
set index 0
foreach chain $chains clock $chain_clocks {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set place {}
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    lassign [location $inst] x y
    if {$place ne ""} {
      incr wire [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    }
    set place [list $x $y]
  }

  # scan_out through a buffer, reusing the one behind the former tie
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    dict set old_nets [$input getNet] 1
    $input disconnect
  } else {
    if {$driver ne ""} {
      dict set old_nets $out_net 1
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
  $input connect $previous

  set length [llength $chain]
  lappend report_lines [format "%-5d %-8s %6d  %-4s %7.0f  %s %s" $index $clock $length \
    [expr {$length % 2 ? "odd" : "even"}] [expr {double($wire) / $dbu}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# remove ties and buffers left without loads
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# long scan port wires get buffers, with the test controls free as in placement
estimate_parasitics -placement
unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable_port $test_mode_port]]
detailed_placement
check_placement -verbose

set report [open $reports_dir/scan_chains.rpt w]
puts $report "scan chains of [llength $scan_flops] flops, each flop inverts, so odd parity inverts the chain"
puts $report "synchronizer first stages stitched ahead of their second stage: [join [lmap inst $first_stages {$inst getName}] {, }]"
puts $report "ties and buffers removed from SI and scan_out: $removed"
puts $report [format "%-5s %-8s %6s  %-4s %7s  %s" chain clock length par "wire_um" "first last"]
puts $report [join $report_lines \n]
close $report
puts [exec cat $reports_dir/scan_chains.rpt]

set longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
if {$longest > $chain_limit} {
  puts "note: the longest chain has $longest flops, over the limit of $chain_limit"
}

write_db $results_dir/5_stitch.odb
write_def $results_dir/5_stitch.def
write_verilog -remove_cells [list $tap_master] $results_dir/5_stitch.v
