source [file join [file dirname [info script]] .. flow settings.tcl]

set placed_def [flow_setting PLACED_DEF $results_dir/4_place.def]
set pin_list [flow_setting PIN_LIST doc/pins.csv]
set scan_def [flow_setting SCAN_DEF $results_dir/2_scan.def]
set spare_list [flow_setting SPARE_LIST doc/spares.csv]
set spares_used [flow_setting SPARES_USED ""]

# targets of the specification
set target_die {164.16 196.29}
# the fast grade may start at up to 48%
set target_utilization_range [dict get {base {45.0 47.0} fast {45.0 48.0} revd {45.0 47.0}} $grade]
set aspect_range {1.15 1.25}
set target_keepout 30.0
set target_channel 14.0
set target_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set target_supply_top M9
set target_macros {fakeregfile_128x64 16 fakeram7_256x32 2}
set macro_orients {R0 MY}
set async_flop_count 4
set chain_limit 700
set spare_tolerance 1.0
set synchronizer_first_stages {*u_req_sync.meta* *u_ack_sync.meta* *_rst_sync.core_stage?0?* *_rst_sync.live_stage?0?*}
set pin_edges {
  frag_* west
  store_* east
  rate_* south
  reg_* south
  cfg_clk south
  cfg_rst_n south
  gpu_clk north
  gpu_rst_n north
  {scan_in\[19\]} south
  {scan_out\[19\]} south
  scan_* north
  test_mode north
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach file [concat [list $placed_def $scan_def $pin_list $spare_list] $spares_used] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {box inner} {
  lassign $box x0 y0 x1 y1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$x0 <= $ix0 && $y0 <= $iy0 && $x1 >= $ix1 && $y1 >= $iy1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# whether the union of boxes covers a rectangle, cell by cell between their edges
proc union_covers {boxes inner} {
  lassign $inner x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list $bx0 $bx1] {
      if {$x > $x0 && $x < $x1} { lappend xs $x }
    }
    foreach y [list $by0 $by1] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      set hit 0
      foreach box $boxes {
        if {[covers $box $cell]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

# settings
set before $failures
if {[list $die_width $die_height] != $target_die} {
  fail "settings: die $die_width x $die_height um, not [join $target_die { x }] um"
}
if {$utilization_range != $target_utilization_range} {
  fail "settings: utilization range $utilization_range %, not $target_utilization_range %"
}
if {$keepout_size != $target_keepout} {
  fail "settings: keep-out $keepout_size um, target $target_keepout um"
}
foreach name {min_channel bank_channel store_strip} {
  if {[set $name] < $target_channel} {
    fail "settings: $name [set $name] um is under $target_channel um"
  }
}
if {$keepout_layers ne $target_signal_layers} {
  fail "settings: keep-out blocks $keepout_layers, not $target_signal_layers"
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  if {$low ni $target_signal_layers || $high ni $target_signal_layers} {
    fail "settings: $name routing layers $range leave M1 to M7"
  }
}
if {[lindex [split $signal_layers -] 1] ne "M7"} {
  fail "settings: signal routing ends at [lindex [split $signal_layers -] 1], not M7"
}
if {$supply_top_layer ne $target_supply_top} {
  fail "settings: supply top layer $supply_top_layer, not $target_supply_top"
}
if {$failures == $before} {
  pass "settings: utilization, aspect ratio, keep-out, channels and layers"
}

# outline
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
if {[list [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]] != [lmap value $target_die {format %.2f $value}]} {
  fail "outline: die [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um, not the fixed [join $target_die { x }] um"
}
foreach {name box} [list die $die core $core] {
  lassign $box x0 y0 x1 y1
  set aspect [expr {double($y1 - $y0) / ($x1 - $x0)}]
  if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail "outline: $name height/width [format %.3f $aspect] outside $aspect_range"
  } else {
    pass "outline: $name [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um, height/width [format %.3f $aspect]"
  }
}

# utilization of the scan netlist before placement, taps left out
set before $failures
set area 0.0
set counted 0
set scan_die {}
set section ""
set channel [open $scan_def]
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set scan_die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^COMPONENTS } $line]} {
    set section components
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "utilization: $master_name of $scan_def is in no LEF"
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr counted
    }
  }
}
close $channel
if {$scan_die ne $die} {
  fail "utilization: $scan_def has another outline than $placed_def"
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100 * $area / $core_area}]
if {$counted == 0 || $utilization < [lindex $target_utilization_range 0] || $utilization > [lindex $target_utilization_range 1]} {
  fail "utilization: [format %.2f $utilization] % of the core before placement, outside $target_utilization_range %"
} elseif {$failures == $before} {
  pass "utilization: [format %.2f $utilization] % of the core before placement ($counted cells and macros)"
}

# keep-out: hard placement blockage, routing blockage on M1 to M7, no cells and no pins
set before $failures
set keepout_dbu [expr {round($target_keepout * $dbu)}]
set keepout [list [expr {$die_x1 - $keepout_dbu}] [expr {$die_y1 - $keepout_dbu}] $die_x1 $die_y1]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [box_of [$blockage getBBox]]
  }
}
if {![union_covers $hard $keepout]} {
  fail "keep-out: no hard placement blockage covers it"
}
foreach layer $target_signal_layers {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} {
      lappend boxes [box_of [$obstruction getBBox]]
    }
  }
  if {![union_covers $boxes $keepout]} {
    fail "keep-out: no routing blockage on $layer covers it"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] > 0} {
  fail "keep-out: [llength $intruders] cells in it, such as [lindex $intruders 0]"
}
set pin_intruders {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_of $box] $keepout]} {
        lappend pin_intruders [$bterm getName]
      }
    }
  }
}
if {[llength $pin_intruders] > 0} {
  fail "keep-out: pins in it: [lsort -unique $pin_intruders]"
}
if {$failures == $before} {
  pass "keep-out: blocked from [um [lindex $keepout 0]] [um [lindex $keepout 1]] to the corner, no cells or pins"
}

# pins by edge and on signal layers
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_top} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    lappend misplaced "$name has no edge in the specification"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set found [expr {$x0 <= $die_x0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= $die_y0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
      if {$found ne $edge} {
        lappend misplaced "$name on the $found edge, not $edge"
      }
      if {$layer ni $target_signal_layers} {
        lappend misplaced "$name on $layer"
      }
    }
  }
}
if {[llength $misplaced] > 0} {
  fail "pins: [llength $misplaced] misplaced, such as [lrange $misplaced 0 4]"
} else {
  pass "pins: [llength [$block getBTerms]] ports on the edges of the specification, signals on M1 to M7"
}

# pins in the designed order: every bus in bit order along its edge, from the south or west
set along [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] <= $die_x0 ? "west" : [$box xMax] >= $die_x1 ? "east" : [$box yMin] <= $die_y0 ? "south" : "north"}]
  dict set centre [$bterm getName] [list $edge [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] $x $y]
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend along "$bus $edge" [list $bit [expr {$edge in {west east} ? $y : $x}]]
  }
}
set disorder {}
dict for {key bits} $along {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit position
    if {$previous ne "" && $position <= $previous} {
      lappend disorder "[lindex $key 0]\[$bit\] on the [lindex $key 1] edge"
    }
    set previous $position
  }
}
if {[llength $disorder] > 0} {
  fail "pin order: [llength $disorder] bits out of bit order, such as [lrange $disorder 0 4]"
} else {
  pass "pin order: [dict size $along] buses in bit order along their edges"
}

# pins where the committed pin list puts them, within 1 nm
set listed [dict create]
set unparsed {}
set channel [open $pin_list]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || $line eq "port,edge,layer,x_um,y_um"} continue
  if {[regexp {^([^,]+),(west|east|south|north),(M\d),(-?[0-9.]+),(-?[0-9.]+)$} $line -> name edge layer x y]} {
    dict set listed $name [list $edge $layer $x $y]
  } else {
    lappend unparsed $line
  }
}
close $channel
set moved {}
foreach name [dict keys $centre] {
  if {![dict exists $listed $name]} {
    lappend moved "$name is not in the list"
    continue
  }
  lassign [dict get $centre $name] edge box x y
  lassign [dict get $listed $name] listed_edge listed_layer listed_x listed_y
  if {$edge ne $listed_edge || [[$box getTechLayer] getName] ne $listed_layer
      || abs($x - $listed_x * $dbu) > 1 || abs($y - $listed_y * $dbu) > 1} {
    lappend moved "$name at [um $x] [um $y] on the $edge edge, listed at $listed_x $listed_y on the $listed_edge edge"
  }
}
foreach name [dict keys $listed] {
  if {![dict exists $centre $name]} {
    lappend moved "$name is listed but not a port"
  }
}
if {[llength $unparsed] > 0} {
  fail "pin list: [llength $unparsed] lines of $pin_list not understood, such as [lindex $unparsed 0]"
} elseif {[llength $moved] > 0} {
  fail "pin list: [llength $moved] pins differ from $pin_list, such as [lrange $moved 0 2]"
} else {
  pass "pin list: all [dict size $centre] pins where $pin_list puts them"
}

# macros: count, orientation, placement grid, inside the core, no overlap
set before $failures
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
set found_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lappend macros [list $name $box]
  dict incr found_macros [[$inst getMaster] getName]
  if {[$inst getOrient] ni $macro_orients} {
    fail "macros: $name is [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {($x0 - $core_x0) % $site_width != 0 || ($y0 - $core_y0) % $row_height != 0} {
    fail "macros: $name at [um $x0] [um $y0] is off the placement grid"
  }
  if {![covers $core $box]} {
    fail "macros: $name leaves the core"
  }
  if {[overlaps $box $keepout]} {
    fail "macros: $name reaches into the keep-out"
  }
}
foreach {master count} $target_macros {
  if {![dict exists $found_macros $master] || [dict get $found_macros $master] != $count} {
    fail "macros: expected $count $master"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps [lindex $macros $i 1] [lindex $macros $j 1]]} {
      fail "macros: [lindex $macros $i 0] overlaps [lindex $macros $j 0]"
    }
  }
}
if {$failures == $before} {
  pass "macros: [llength $macros] in R0 or MY, fixed on the placement grid, apart"
}

# channels between macros, and between macros and the core's west and east edges,
# are at least 14 um wide or closed by hard placement blockages
set limit [expr {round($target_channel * $dbu)}]
set channels {}
foreach a $macros {
  lassign [lindex $a 1] ax0 ay0 ax1 ay1
  lappend channels [list "[lindex $a 0] and the west edge" x [list $core_x0 $ay0 $ax0 $ay1]]
  lappend channels [list "[lindex $a 0] and the east edge" x [list $ax1 $ay0 $core_x1 $ay1]]
  foreach b $macros {
    lassign [lindex $b 1] bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
      lappend channels [list "[lindex $a 0] and [lindex $b 0]" x [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]]
    }
    if {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
      lappend channels [list "[lindex $a 0] and [lindex $b 0]" y [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]]
    }
  }
}
set narrow 0
foreach channel $channels {
  lassign $channel name direction gap
  lassign $gap x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    continue
  }
  set between 0
  foreach other $macros {
    if {[overlaps [lindex $other 1] $gap]} {
      set between 1
      break
    }
  }
  set width [expr {$direction eq "x" ? $x1 - $x0 : $y1 - $y0}]
  if {$between || $width >= $limit} {
    continue
  }
  if {![union_covers $hard $gap]} {
    fail "channels: [um $width] um between $name, neither 14 um nor closed"
    incr narrow
  }
}
if {$narrow == 0} {
  pass "channels: every gap next to a macro is 14 um or more, or closed"
}

# supply wiring stays at or below M9
set high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $target_supply_top] getRoutingLevel]} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $high] > 0} {
  fail "supply: wiring above $target_supply_top: [lsort -unique $high]"
} else {
  pass "supply: grid up to $target_supply_top, pins on $target_supply_top"
}

# scan: every flop a scan flop but the reset synchronizers' asynchronous ones,
# scan enable and clock gate test enables on scan_en, SI connected
# follows buffers and inverters back to the port; the path must not invert
proc driven_by_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master_name]} {
      incr inversions
    } elseif {![regexp {^(CK)?BUF|^HB} $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set before $failures
set scan_flops 0
set async_flops {}
set plain_flops {}
set unwired {}
set tied_low 0
set enable_ok [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL"} {
      lappend unwired "[$inst getName]/SE"
    } else {
      if {![dict exists $enable_ok $se]} {
        dict set enable_ok $se [driven_by_port $se scan_en]
      }
      if {![dict get $enable_ok $se]} {
        lappend unwired "[$inst getName]/SE"
      }
    }
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} {
      lappend unwired "[$inst getName]/SI"
    } else {
      foreach iterm [$si getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          incr tied_low
        }
      }
    }
  } elseif {[string match ICG* $master_name]} {
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || ![driven_by_port $se scan_en]} {
      lappend unwired "[$inst getName]/SE"
    }
  } elseif {[string match DFFASRHQN* $master_name]} {
    lappend async_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "scan: [llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}
if {[llength $async_flops] != $async_flop_count} {
  fail "scan: [llength $async_flops] asynchronous flops, the reset synchronizers have $async_flop_count"
}
if {[llength $unwired] > 0} {
  fail "scan: [llength $unwired] scan or test enables off scan_en or SI open, such as [lrange $unwired 0 4]"
}
if {$scan_flops == 0} {
  fail "scan: no scan flops"
}
if {$failures == $before} {
  pass "scan: $scan_flops scan flops, [llength $async_flops] asynchronous reset synchronizer flops"
}

# chains, once stitched: each scan_in reaches its own scan_out through scan flops alone,
# within the length limit, and no chain ends on a synchronizer's first stage
# the scan loads and port reached from a net through buffers and inverters
proc scan_reach {net port} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set port "scan_out\[$index\]"
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    set found [scan_reach $net $port]
    if {$found eq "port"} {
      return [list ok $flops]
    }
    if {[llength $found] != 1} {
      return [list broken $flops]
    }
    set flop [lindex $found 0]
    lappend flops [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  return [list loop $flops]
}

if {$tied_low > 0} {
  puts "note chains are not stitched yet: SI of $tied_low scan flops is tied low"
} else {
  set before $failures
  set chain_ports [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]
  set chained 0
  set longest 0
  for {set index 0} {$index < [llength $chain_ports]} {incr index} {
    lassign [trace_chain $block $index] verdict flops
    set length [llength $flops]
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$verdict ne "ok"} {
      fail "scan: chain $index is $verdict after [llength $flops] flops"
      continue
    }
    if {$length > $chain_limit} {
      fail "scan: chain $index holds $length flops, over $chain_limit"
    }
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [lindex $flops end]]} {
        fail "scan: chain $index ends on the synchronizer first stage [lindex $flops end]"
      }
    }
  }
  if {$chained != $scan_flops} {
    fail "scan: the chains hold $chained of $scan_flops scan flops"
  }
  if {$failures == $before} {
    pass "chains: [llength $chain_ports] chains hold all $chained scan flops, the longest $longest"
  }
}

# spare cells: each cell of the list present with its master, held within spare_tolerance of
# its planned place, inputs on its own cluster's tie cell alone, output open, and no other
# cell named as a spare. A cell that a metal-only ECO took (SPARES_USED names a file of them,
# one a line) must instead have left the tie cell with at least one input.
set before $failures
set listed [dict create]
set clusters [dict create]
set lines [split [string trim [read [set handle [open $spare_list]]]] "\n"]
close $handle
foreach line [lrange $lines 2 end] {
  lassign [split $line ,] name master cluster x y
  dict set listed $name [list $master $cluster $x $y]
  dict lappend clusters $cluster $name
}
if {[dict size $listed] == 0} {
  fail "spares: $spare_list lists no cell"
}

set used [dict create]
if {$spares_used ne ""} {
  set handle [open $spares_used]
  foreach name [split [string trim [read $handle]] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[dict exists $used $name]} {
      fail "spares: $name is named twice in $spares_used"
    } elseif {![dict exists $listed $name]} {
      fail "spares: $name of $spares_used is not in $spare_list"
    } elseif {[string match *_tie $name]} {
      fail "spares: $name of $spares_used is a tie cell"
    }
    dict set used $name 1
  }
  close $handle
  if {[dict size $used] == 0} {
    fail "spares: $spares_used names no cell"
  }
}
set worst_distance 0.0
dict for {name entry} $listed {
  lassign $entry master cluster x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spares: $name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "spares: $name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "spares: $name is [$inst getPlacementStatus], not held"
  }
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {hypot($placed_x / double($dbu) - $x, $placed_y / double($dbu) - $y)}]
  set worst_distance [expr {max($worst_distance, $distance)}]
  if {$distance > $spare_tolerance} {
    fail "spares: $name stands [format %.2f $distance] um from its planned place ($x, $y)"
  }
  set members [dict get $clusters $cluster]
  set tie_name [lsearch -inline $members *_tie]

  # used cells: at least one input off the tie cell
  if {[dict exists $used $name]} {
    set off_tie 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set drivers {}
      if {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
      }
      if {$drivers ne [list $tie_name]} {
        incr off_tie
      }
    }
    if {$off_tie == 0} {
      fail "spares: $name is named in $spares_used, but its inputs are all on the tie cell $tie_name"
    }
    continue
  }

  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
      }
      if {$drivers ne [list $tie_name]} {
        fail "spares: input [$iterm getName] is not on the tie cell $tie_name alone"
      }
    } elseif {$net ne "NULL"} {
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others [[$other getInst] getName]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        fail "spares: output [$iterm getName] reaches a port"
      }
      if {$name ne $tie_name && [llength $others] > 0} {
        fail "spares: output [$iterm getName] is not open but drives [lindex $others 0]"
      }
      if {$name eq $tie_name} {
        foreach other $others {
          if {$other ni $members} {
            fail "spares: the tie cell $name drives $other outside its cluster"
          }
        }
      }
    }
  }
}
set unlisted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $listed $name]} {
    incr unlisted
    if {$unlisted <= 5} {
      fail "spares: $name is not in $spare_list"
    }
  }
}
if {$unlisted > 5} {
  fail "spares: [expr {$unlisted - 5}] more cells named as spares are not in $spare_list"
}
if {$failures == $before && [dict size $used] == 0} {
  pass "spares: [dict size $listed] cells in [dict size $clusters] clusters as $spare_list plans them, at most [format %.2f $worst_distance] um away, inputs on their own tie cells, outputs open, so off the clock trees and scan chains"
} elseif {$failures == $before} {
  pass "spares: [dict size $listed] cells in [dict size $clusters] clusters as $spare_list plans them, at most [format %.2f $worst_distance] um away, the [dict size $used] of $spares_used rewired, every other on its own tie cell with its output open"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
