source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db $results_dir/3_pdn.odb
read_slow_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# every endpoint timed and every register clocked, or the stage stops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  error "the constraints leave endpoints untimed, registers unclocked or loops"
}

# the clock tree will run on M5, so its wires are estimated there
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# color copies at mid-column
# Each C5 copy of the eight colors drives only the lane selectors of its own bank column, so it
# is placed halfway up the field in the half of the bank channel that faces its column, and
# global placement arranges the selectors and write registers around it. The copies stay FIRM
# through global placement and are legalized with the rest. They keep copy_pin_gap from the
# memories' pin edge, and the channel around them is held to copy_band_density, since the
# selectors crowding the pin edges there overflowed the global routes (run R3).
# The copies go two to a row, and the rows over the gaps between banks and two rows in every
# copy_lane_pitch stay free of them, since a solid block of scan flops leaves about one M2 track
# in a gcell where the colors for the east channel cross. The cap reaches copy_band_margin past
# the copies, because the cells it pushes out pile up at its edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copy_flops_per_row 2
set copy_pin_gap 3.0
set copy_lane_pitch 2.7
set copy_lane_height 0.6
set copy_band_density 40
set copy_band_margin 4.0

# The channels are full, so global placement puts the lane selectors and write registers of the
# outer columns on the far side of their memories, column 0's in the centre and column 3's in
# the store strip. Column 0's copies stand in the centre too: held in the channel, they sent
# every selector input across the memories at mid-column, where global routing overflowed
# (run R5). Column 3's stay in the channel, since in the strip they took the vertical tracks
# that the store beat, in bit order along the east edge, needs at mid-height.
set copy_side {0 west 1 pins 2 pins 3 pins}
set copy_outer_gap 1.0

# instance names as written, without the escapes before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc column_banks {column} {
  set found {}
  for {set bank [expr {4 * $column}]} {$bank < 4 * $column + 4} {incr bank} {
    foreach inst [$::block getInsts] {
      if {[$inst isBlock] && [string first "g_bank\[$bank\]." [plain_name $inst]] == 0} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 4} {
    error "column $column holds [llength $found] memories, not 4"
  }
  return $found
}

proc copy_flops {column} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "u_xbar.g_column\[$column\].column_color" [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  return [lsort -dictionary $found]
}

proc placed_between {llx urx} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $llx && [$box xMin] < $urx} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

set copies_placed 0
for {set column 0} {$column < 4} {incr column} {
  set banks [column_banks $column]
  set flops [copy_flops $column]
  if {[llength $flops] != 256} {
    error "column $column has [llength $flops] color copy flops, not 256"
  }
  set field_lly 1e12
  set field_ury -1e12
  foreach bank $banks {
    set box [$bank getBBox]
    set field_lly [expr {min($field_lly, [$box yMin])}]
    set field_ury [expr {max($field_ury, [$box yMax])}]
    set bank_llx [$box xMin]
    set bank_urx [$box xMax]
    set orient [$bank getOrient]
  }
  set half_channel [expr {round($bank_channel / 2.0 * $dbu)}]
  set halo [expr {round($row_halo * $dbu)}]
  set pin_gap [expr {round($copy_pin_gap * $dbu)}]
  set side [dict get $copy_side $column]
  set outer_gap [expr {round($copy_outer_gap * $dbu)}]
  if {$side eq "west"} {
    set region_urx [expr {$bank_llx - $outer_gap}]
    set region_llx [expr {$region_urx - $half_channel + $pin_gap}]
  } elseif {$side eq "east"} {
    set region_llx [expr {$bank_urx + $outer_gap}]
    set region_urx [expr {$region_llx + $half_channel - $pin_gap}]
  } elseif {$orient eq "MY"} {
    set region_llx [expr {$bank_urx + $pin_gap}]
    set region_urx [expr {$bank_urx + $half_channel}]
  } else {
    set region_llx [expr {$bank_llx - $half_channel}]
    set region_urx [expr {$bank_llx - $pin_gap}]
  }
  set middle [expr {($field_lly + $field_ury) / 2}]
  set nearby [placed_between $region_llx $region_urx]

  # rows nearest the middle first, lanes left out
  set spans [lsort -integer -index 0 [lmap bank $banks {list [[$bank getBBox] yMin] [[$bank getBBox] yMax]}]]
  set gaps {}
  foreach below [lrange $spans 0 end-1] above [lrange $spans 1 end] {
    lappend gaps [list [lindex $below 1] [lindex $above 0]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $region_llx || [$box xMax] < $region_urx} continue
    set offset [expr {(([$box yMin] + [$box yMax]) / 2.0 - $middle) / $dbu}]
    set lane [expr {abs($offset - $copy_lane_pitch * round($offset / $copy_lane_pitch)) < $copy_lane_height / 2}]
    foreach gap $gaps {
      if {[$box yMin] < [lindex $gap 1] && [$box yMax] > [lindex $gap 0]} {
        set lane 1
      }
    }
    if {!$lane} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

  set pitch [expr {($region_urx - $region_llx) / $copy_flops_per_row}]
  set next 0
  foreach row $rows {
    if {$next >= [llength $flops]} break
    set site_width [[$row getSite] getWidth]
    set row_llx [[$row getBBox] xMin]
    set row_box [$row getBBox]
    set spans {}
    foreach box $nearby {
      lassign $box llx lly urx ury
      if {$lly < [$row_box yMax] && $ury > [$row_box yMin]} {
        lappend spans [list $llx $urx]
      }
    }
    for {set slot 0} {$slot < $copy_flops_per_row && $next < [llength $flops]} {incr slot} {
      set inst [lindex $flops $next]
      set width [[$inst getMaster] getWidth]
      set x [expr {$row_llx + $site_width * int(ceil(double($region_llx + $slot * $pitch - $row_llx) / $site_width))}]
      if {$x + $width > $region_urx} continue
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
        }
      }
      if {!$clear} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend spans [list $x [expr {$x + $width}]]
      incr next
    }
  }
  if {$next < [llength $flops]} {
    error "only $next of [llength $flops] color copy flops of column $column found room in the channel"
  }
  incr copies_placed $next

  # a density cap around the copies, over the whole channel or beside an outer column
  set copies_lly 1e12
  set copies_ury -1e12
  foreach inst $flops {
    set copies_lly [expr {min($copies_lly, [[$inst getBBox] yMin])}]
    set copies_ury [expr {max($copies_ury, [[$inst getBBox] yMax])}]
  }
  if {$side ne "pins"} {
    continue
  } elseif {$orient eq "MY"} {
    set band_llx [expr {($bank_urx + $halo) / double($dbu)}]
    set band_urx [expr {($bank_urx + 2 * $half_channel - $halo) / double($dbu)}]
  } else {
    set band_llx [expr {($bank_llx - 2 * $half_channel + $halo) / double($dbu)}]
    set band_urx [expr {($bank_llx - $halo) / double($dbu)}]
  }
  set band_lly [expr {$copies_lly / double($dbu) - $copy_band_margin}]
  set band_ury [expr {$copies_ury / double($dbu) + $copy_band_margin}]
  create_blockage -max_density $copy_band_density -region [list $band_llx $band_lly $band_urx $band_ury]
  puts "color copy band of column $column: x [format %.2f $band_llx] to [format %.2f $band_urx], y [format %.2f $band_lly] to [format %.2f $band_ury] um"
}
puts "color copy flops placed at mid-column: $copies_placed"

# flops held in rows nearest y, per_row of them spread over llx to urx (um), FIRM through
# global placement
proc hold_flops {flops llx urx y per_row {lane_pitch 0}} {
  set dbu $::dbu
  set region_llx [expr {round($llx * $dbu)}]
  set region_urx [expr {round($urx * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  set nearby [placed_between $region_llx $region_urx]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $region_llx || [$box xMax] < $region_urx} continue
    set offset [expr {(([$box yMin] + [$box yMax]) / 2.0 - $centre_y) / $dbu}]
    if {$lane_pitch > 0 && abs($offset - $lane_pitch * round($offset / $lane_pitch)) < $::copy_lane_height / 2} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set pitch [expr {($region_urx - $region_llx) / $per_row}]
  set next 0
  foreach row $rows {
    if {$next >= [llength $flops]} break
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set spans {}
    foreach box $nearby {
      lassign $box box_llx box_lly box_urx box_ury
      if {$box_lly < [$row_box yMax] && $box_ury > [$row_box yMin]} {
        lappend spans [list $box_llx $box_urx]
      }
    }
    for {set slot 0} {$slot < $per_row && $next < [llength $flops]} {incr slot} {
      set inst [lindex $flops $next]
      set width [[$inst getMaster] getWidth]
      set x [expr {[$row_box xMin] + $site_width * int(ceil(double($region_llx + $slot * $pitch - [$row_box xMin]) / $site_width))}]
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
        }
      }
      if {!$clear || $x + $width > $region_urx} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend spans [list $x [expr {$x + $width}]]
      incr next
    }
  }
  if {$next < [llength $flops]} {
    error "only $next of [llength $flops] flops found room at [format %.2f $y] um"
  }
}

proc flops_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary $found]
}

# current rate record beside the ready group
# The record feeds the rate lookup, whose other inputs are the origin fields at the middle of
# the west edge, which arrive late in the cycle. Held there through global placement, the record
# draws the lookup and the ready logic to those pins, where the rate memories would otherwise
# pull them south. Its rows leave lanes like the color copies', for the nets of the ready group
# and lane 0 that cross it eastwards (run R5).
set ready_ys {}
foreach bterm [$block getBTerms] {
  if {[regexp {^frag_(x|y|rate|valid|store|lane_valid)(\[|$)} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend ready_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set ready_y [expr {[tcl::mathop::+ {*}$ready_ys] / [llength $ready_ys]}]
set record_flops [flops_named {^u_rate\.record\[\d+\]}]
if {[llength $record_flops] != 256} {
  error "found [llength $record_flops] rate record flops, not 256"
}
hold_flops $record_flops 10.0 38.0 $ready_y 8 $copy_lane_pitch
puts "rate record flops held beside the ready group at y [format %.2f $ready_y] um"

# gpu_clk reset synchronizer at the centre
# Its input comes from the north edge and its live output gates the handshake outputs on the
# west, south and east edges, under the reset's bound of 1 ns from the port, so it stands
# midway rather than where the reset tree's loads would draw it.
set sync_flops [flops_named {^u_gpu_rst_sync\.}]
if {[llength $sync_flops] != 6} {
  error "found [llength $sync_flops] gpu_clk reset synchronizer flops, not 6"
}
set sync_x [expr {[tcl::mathfunc::min {*}[lmap inst [column_banks 0] {[$inst getBBox] xMin}]] / double($dbu) - 8.0}]
hold_flops $sync_flops [expr {$sync_x - 4.0}] $sync_x [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}] 2

# the test controls get their trees after global placement, which would buffer them otherwise
set_dont_touch [get_nets [list $scan_enable_port $test_mode_port]]
foreach {density region} $density_caps {
  create_blockage -max_density $density -region $region
}
global_placement -timing_driven -routability_driven -density $place_density


foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# the centre's density cap has steered global placement; soft from here on, it lets
# legalization keep the taps under it and later repairs put buffers into the room
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# spare cells
# The clusters stand where the plan puts them, found from the floorplan alone, so the plan must be
# the committed spare list: a floorplan that moves a spare stops here until the list is made
# again (make spare-list). They are placed after global placement, held FIRM on their sites, and
# legalization moves the placed cells off them; dont_touch keeps every repair from them.
source [file join [file dirname [info script]] spares.tcl]
set spare_plan [spare_plan]
spare_write_list $results_dir/spares.csv $spare_plan "flow/spares.tcl from the floorplan"
set spare_list [flow_setting SPARE_LIST doc/spares.csv]
if {![file readable $spare_list]
    || [exec tail -n +2 $spare_list] ne [exec tail -n +2 $results_dir/spares.csv]} {
  error "the spare plan ($results_dir/spares.csv) differs from $spare_list; make spare-list writes it again"
}
puts "spare cells placed: [spare_create $spare_plan] in [llength $spare_plan] clusters"

# test control trees
# scan_en reaches every flop and clock gate, and test_mode the reset bypasses. Both are held
# constant in the functional mode, where repair passes them by, so each gets a tree of its own:
# a leaf buffer for the pins of each tile, a middle buffer for each block of tiles, and one root
# beside the port, which drives the long wire into the core.
proc build_fanout_tree {port levels} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set level 0
  foreach {cell tile_um} $levels {
    if {$tile_um eq "port"} {
      set core [$::block getCoreArea]
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $::dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $::dbu)}]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name ${port}_tree_root -net_name ${port}_tree_root_net
      puts "$port tree root: $cell at the port"
      continue
    }
    set tile [expr {round($tile_um * $::dbu)}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" [list [$iterm getName] $x $y]
    }
    set index 0
    dict for {key members} $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $members {
        lassign $member name x y
        incr sum_x $x
        incr sum_y $y
        lappend pins $name
      }
      set count [llength $members]
      set location [list [expr {$sum_x / $count / double($::dbu)}] [expr {$sum_y / $count / double($::dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
        -buffer_name ${port}_tree_${level}_$index -net_name ${port}_tree_${level}_${index}_net
      incr index
    }
    puts "$port tree level $level: $index buffers of $cell"
    incr level
  }
}

unset_dont_touch [get_nets [list $scan_enable_port $test_mode_port]]
build_fanout_tree $scan_enable_port {BUFx4f_ASAP7_75t_R 12.0 BUFx8_ASAP7_75t_R 48.0 BUFx12f_ASAP7_75t_R port}
build_fanout_tree $test_mode_port {BUFx4f_ASAP7_75t_R 24.0 BUFx12f_ASAP7_75t_R port}

# the rest of the design's fan-outs are repaired with the test controls' case values lifted
estimate_parasitics -placement
unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable_port $test_mode_port]]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports_dir/place_timing.rpt
report_tns -digits 1 >> $reports_dir/place_timing.rpt
report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack -digits 1 >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports_dir/place_timing.rpt
report_design_area
report_design_area > $reports_dir/place_area.rpt

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/4_place.v

# a trial route for the congestion estimate; the routes are not kept
global_route -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt -verbose
