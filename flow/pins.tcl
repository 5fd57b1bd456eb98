# pin plan
# Each position follows from the port list, the outline and the macros, never from a
# placement, so the pins hold still when the netlist changes. A span runs along its edge from
# the south end (west and east edges) or the west end (south and north edges), and its pins
# stand at one pitch, a whole number of tracks, centred in the span.

set pin_layers {west M4 east M4 south M5 north M5}
set pin_depth 0.084
set pin_width 0.024
set pin_clearance 2.0
set pin_edge_margin 4.0

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# macro outlines
proc macro_boxes {master_name} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::dbu}
      }]
    }
  }
  return $boxes
}

proc bounds {boxes} {
  set llx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set lly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set urx [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set ury [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $llx $lly $urx $ury]
}

lassign [bounds [macro_boxes $bank_master]] field_llx field_lly field_urx field_ury
set rate_boxes [lsort -real -index 0 [macro_boxes $rate_master]]
lassign [bounds $rate_boxes] rate_llx rate_lly rate_urx rate_ury
set keepout_west [expr {$die_width - $keepout_size}]
set keepout_south [expr {$die_height - $keepout_size}]

# ports by query
proc bus {name {first ""} {last ""}} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name\[*\]"
  }
  set bits [lsort -integer $bits]
  if {$first eq ""} {
    set first [lindex $bits 0]
    set last [lindex $bits end]
  }
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    if {$bit ni $bits} {
      error "pins: $name has no bit $bit"
    }
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc port {name} {
  if {[$::block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  return [list $name]
}

proc width_of {name} {
  return [llength [bus $name]]
}

# west edge: lane 0 south of the ready group, lane 1 north of it
# The fields that decide frag_ready stand together at the middle of the edge, since their
# paths to the registered frag_ready are the block's tightest.
set color_bits [expr {[width_of frag_color] / 2}]
set coverage_bits [expr {[width_of frag_coverage] / 2}]
set ready_group [concat [bus frag_x] [bus frag_y] [port frag_valid] [port frag_ready] \
  [port frag_store] [bus frag_lane_valid] [bus frag_rate]]
set west_ports [concat \
  [bus frag_color 0 [expr {$color_bits - 1}]] \
  [bus frag_coverage 0 [expr {$coverage_bits - 1}]] \
  $ready_group \
  [bus frag_coverage $coverage_bits [expr {2 * $coverage_bits - 1}]] \
  [bus frag_color $color_bits [expr {2 * $color_bits - 1}]]]

# east edge: the store beat over the bank field, its handshake at the middle
set data_bits [width_of store_data]
set east_ports [concat \
  [bus store_data 0 [expr {$data_bits / 2 - 1}]] \
  [port store_valid] [port store_last] [port store_ready] \
  [bus store_data [expr {$data_bits / 2}] [expr {$data_bits - 1}]]]

# south edge: rate image over the rate memories, its handshake between them
set rate_bits [width_of rate_data]
set rate_ports [concat \
  [bus rate_data 0 [expr {$rate_bits / 2 - 1}]] \
  [port rate_valid] [port rate_ready] \
  [bus rate_data [expr {$rate_bits / 2}] [expr {$rate_bits - 1}]]]

# south-west: register port with the cfg_clk chain's ends
set cfg_chain [expr {[width_of scan_in] - 1}]
set register_ports [concat \
  [list "scan_in\[$cfg_chain\]"] [port cfg_clk] [port cfg_rst_n] [port reg_req] [port reg_we] \
  [bus reg_addr] [bus reg_wdata] [port reg_ack] [bus reg_rdata] [list "scan_out\[$cfg_chain\]"]]

# north edge: gpu_clk beside the keep-out where the PLL is, the test controls at the middle,
# and the gpu_clk chains in chain order on either side of them
set control_ports [concat [port gpu_rst_n] [port scan_en] [port test_mode]]
set middle [expr {$die_width / 2}]
set clock_x [expr {$keepout_west - $pin_clearance - 1.0}]
set scan_west_lo $pin_edge_margin
set scan_west_hi [expr {$middle - 4.0}]
set scan_east_lo [expr {$middle + 4.0}]
set scan_east_hi [expr {$clock_x - 4.0}]
set west_share [expr {($scan_west_hi - $scan_west_lo) / ($scan_west_hi - $scan_west_lo + $scan_east_hi - $scan_east_lo)}]
set west_chains [expr {round($cfg_chain * $west_share)}]
set scan_west_ports {}
set scan_east_ports {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $west_chains} {
    lappend scan_west_ports {*}$pair
  } else {
    lappend scan_east_ports {*}$pair
  }
}

# spans: edge, from, to (um along the edge), ports in order
set spans [list \
  [list west $pin_edge_margin [expr {$die_height - $pin_edge_margin}] $west_ports] \
  [list east $field_lly $field_ury $east_ports] \
  [list south $rate_llx $rate_urx $rate_ports] \
  [list south $pin_edge_margin [expr {$rate_llx - $pin_clearance}] $register_ports] \
  [list north $scan_west_lo $scan_west_hi $scan_west_ports] \
  [list north [expr {$middle - 1.2}] [expr {$middle + 1.2}] $control_ports] \
  [list north $scan_east_lo $scan_east_hi $scan_east_ports] \
  [list north $clock_x $clock_x [port gpu_clk]]]

# positions on the tracks of each edge's layer
proc track_grid {layer horizontal} {
  set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  return [list [expr {double([lindex $tracks 0]) / $::dbu}] \
    [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $::dbu}]]
}

set placed [dict create]
set pin_rows {}
foreach span $spans {
  lassign $span edge from to ports
  set layer [dict get $pin_layers $edge]
  set horizontal [expr {$edge in {west east}}]
  lassign [track_grid $layer $horizontal] origin track
  set count [llength $ports]
  if {$count > 1} {
    set pitch [expr {$track * floor(($to - $from) / ($count - 1) / $track + 1e-6)}]
    if {$pitch < $track} {
      error "pins: $count pins do not fit the $edge span [format %.2f $from] to [format %.2f $to] um"
    }
  } else {
    set pitch 0.0
  }
  set first [expr {($from + $to) / 2 - $pitch * ($count - 1) / 2}]
  set first [expr {$origin + $track * round(($first - $origin) / $track)}]
  set index 0
  foreach name $ports {
    if {[dict exists $placed $name]} {
      error "pins: $name stands in two spans"
    }
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set x [expr {$pin_depth / 2}]; set y $along }
      east  { set x [expr {$die_width - $pin_depth / 2}]; set y $along }
      south { set x $along; set y [expr {$pin_depth / 2}] }
      north { set x $along; set y [expr {$die_height - $pin_depth / 2}] }
    }
    if {$x > $keepout_west - $pin_clearance && $y > $keepout_south - $pin_clearance} {
      error "pins: $name at [format %.3f $x] [format %.3f $y] um is within $pin_clearance um of the keep-out"
    }
    set size [expr {$horizontal ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    dict set placed $name 1
    lappend pin_rows [list $name $edge $layer [format %.3f $x] [format %.3f $y]]
    incr index
  }
  puts [format "pins: %-5s %3d on %s from %.3f to %.3f um at %.3f um" $edge $count $layer \
    $first [expr {$first + $pitch * ($count - 1)}] $pitch]
}

# every signal port has a place in the plan
set left_out {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend left_out [$bterm getName]
  }
}
if {[llength $left_out] > 0} {
  error "pins: the plan leaves out [llength $left_out] ports: [lrange $left_out 0 9]"
}

# pin list for the hand-off
set pin_list [open $results_dir/pins.csv w]
puts $pin_list "# generated by flow/pins.tcl from the port list, the outline and the macro positions"
puts $pin_list "port,edge,layer,x_um,y_um"
foreach row $pin_rows {
  puts $pin_list [join $row ,]
}
close $pin_list
