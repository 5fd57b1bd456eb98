source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $results_dir $reports_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_libraries
read_verilog $netlist
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f $value]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# start utilization of the fixed outline, with flops at their scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_urx $die_width
set die_ury $die_height
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_urx - $core_margin}]
set core_ury [expr {$die_ury - $core_margin}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  error "the netlist fills [format %.2f $utilization] % of the fixed core, outside $utilization_range %"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $die_urx] [um $die_ury]] \
  -core_area [list [um $core_llx] [um $core_lly] [um $core_urx] [um $core_ury]]
source $platform_dir/openRoad/make_tracks.tcl

# keep-out for the clock PLL in the north-east corner
set keepout_llx [expr {$die_urx - $keepout_size}]
set keepout_lly [expr {$die_ury - $keepout_size}]
create_blockage -region [list [um $keepout_llx] [um $keepout_lly] [um $die_urx] [um $die_ury]]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [dbu $keepout_llx] [dbu $keepout_lly] [dbu $die_urx] [dbu $die_ury]
}

# rows leave the keep-out, so taps and rails stay out of it too
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu $keepout_lly] && [$box xMax] > [dbu $keepout_llx]} {
    set site [$row getSite]
    set sites [expr {([dbu $keepout_llx] - [$box xMin]) / [$site getWidth]}]
    if {$sites > 0} {
      odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] \
        [$row getOrient] [$row getDirection] $sites [$row getSpacing]
    }
    odb::dbRow_destroy $row
  }
}

# memories
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc snap_down {x origin step} {
  return [expr {$origin + $step * floor(($x - $origin) / $step + 1e-6)}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [macros_of $bank_master]
set rates [macros_of $rate_master]
if {[llength $banks] != 16 || [llength $rates] != 2} {
  error "expected 16 $bank_master and 2 $rate_master, found [llength $banks] and [llength $rates]"
}
set bank_width [expr {double([[$db findMaster $bank_master] getWidth]) / $dbu}]
set bank_height [expr {double([[$db findMaster $bank_master] getHeight]) / $dbu}]
set rate_width [expr {double([[$db findMaster $rate_master] getWidth]) / $dbu}]
set rate_height [expr {double([[$db findMaster $rate_master] getHeight]) / $dbu}]

# pin edges against the M5 tracks
# The banks' M4 supply pins stop 48 nm inside the pin edge. Where the nearest M5 track lies
# just inside that edge, the pin vias' M4 pads come 17 nm from the supply pins and the router
# cannot clear the column. Each column therefore steps west by whole sites until an M5 track
# lies 2 to 20 nm outside its pin edge.
set m5_tracks [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]

proc pin_edge_clear {x orient} {
  set edge [dbu [expr {$orient eq "MY" ? $x + $::bank_width : $x}]]
  set outward [expr {$orient eq "MY" ? 1 : -1}]
  set track [expr {[lindex $::m5_tracks 0] + $::m5_pitch * (($edge - [lindex $::m5_tracks 0]) / $::m5_pitch)}]
  foreach candidate [list [expr {$track - $::m5_pitch}] $track [expr {$track + $::m5_pitch}]] {
    set distance [expr {($candidate - $edge) * $outward}]
    if {$distance >= [dbu 0.002] && $distance <= [dbu 0.020]} {
      return 1
    }
  }
  return 0
}

proc column_at {x orient} {
  set x [snap_down $x $::core_llx $::site_width]
  for {set step 0} {$step < 16} {incr step} {
    if {[pin_edge_clear $x $orient]} {
      return $x
    }
    set x [expr {$x - $::site_width}]
  }
  error "no site within 16 steps gives a clear pin edge for a column at [um $x] um"
}

# bank field columns, counted from the store strip westwards
set column_orient {0 MY 1 R0 2 MY 3 R0}
set column_x(3) [column_at [expr {$core_urx - $store_strip - $bank_width}] R0]
set column_x(2) [column_at [expr {$column_x(3) - $bank_channel - $bank_width}] MY]
set column_x(1) [column_at [expr {$column_x(2) - $bank_back_gap - $bank_width}] R0]
set column_x(0) [column_at [expr {$column_x(1) - $bank_channel - $bank_width}] MY]

set field_height [expr {3 * $bank_pitch + $bank_height}]
set field_y [snap_down [expr {$keepout_lly - $field_keepout_gap - $field_height}] $core_lly $macro_step_y]
set field_top [expr {$field_y + $field_height}]
if {$field_y < $core_lly} {
  error "the bank field ([um $field_height] um) does not fit below the keep-out"
}

# bank k: double column k/8, west or east column by bit 2, row by bits 1:0
set index 0
foreach bank $banks {
  set column [expr {2 * ($index / 8) + ($index % 8) / 4}]
  set row [expr {$index % 4}]
  place_macro -macro_name $bank -exact -orientation [dict get $column_orient $column] \
    -location [list [um $column_x($column)] [um [expr {$field_y + $row * $bank_pitch}]]]
  incr index
}

# rate memories face each other across the rate logic, halfway between the west edge and the field
set rate_centre [expr {($core_llx + $column_x(0)) / 2}]
set rate_x(0) [snap_down [expr {$rate_centre - $rate_channel / 2 - $rate_width}] $core_llx $site_width]
set rate_x(1) [snap_down [expr {$rate_centre + $rate_channel / 2}] $core_llx $site_width]
set rate_y [expr {$core_lly + $rate_south_gap}]
for {set step 0} {abs(($rate_y + $rate_height) / $gcell_size - round(($rate_y + $rate_height) / $gcell_size)) > 1e-6} {incr step} {
  if {$step == 30} {
    error "no macro row within 30 steps puts the rate memories' top edge on a gcell boundary"
  }
  set rate_y [expr {$rate_y + $macro_step_y}]
}
place_macro -macro_name [lindex $rates 0] -exact -orientation MY -location [list [um $rate_x(0)] [um $rate_y]]
place_macro -macro_name [lindex $rates 1] -exact -orientation R0 -location [list [um $rate_x(1)] [um $rate_y]]
set rate_top [expr {$rate_y + $rate_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

set gaps [list \
  west_rate [expr {$rate_x(0) - $core_llx}] \
  rate_field [expr {$column_x(0) - $rate_x(1) - $rate_width}] \
  store_strip [expr {$core_urx - $column_x(3) - $bank_width}]]
foreach {name gap} $gaps {
  if {$gap < $min_channel + $row_halo} {
    error "channel $name is [um $gap] um, under [um [expr {$min_channel + $row_halo}]] um"
  }
}

# narrow gaps in the field are closed: back to back columns and between stacked banks
create_blockage -region [list [um [expr {$column_x(1) + $bank_width}]] [um $field_y] [um $column_x(2)] [um $field_top]]
foreach column {0 1 2 3} {
  for {set row 0} {$row < 3} {incr row} {
    set gap_lly [expr {$field_y + $row * $bank_pitch + $bank_height}]
    set gap_ury [expr {$field_y + ($row + 1) * $bank_pitch}]
    create_blockage -region [list [um $column_x($column)] [um $gap_lly] \
      [um [expr {$column_x($column) + $bank_width}]] [um $gap_ury]]
  }
}

# crossbar and merge region keeps room for later hold and slew buffers
set centre_llx [expr {$core_llx + $centre_west_share * ($column_x(0) - $core_llx)}]
set centre_urx [expr {$column_x(0) - $row_halo}]
set centre_lly [expr {$rate_top + $macro_step_y}]
set centre_ury [expr {$core_ury - $centre_north_share * $core_height}]
create_blockage -max_density $centre_density_cap \
  -region [list [um $centre_llx] [um $centre_lly] [um $centre_urx] [um $centre_ury]]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

source [file join [file dirname [info script]] pins.tcl]

set report [open $reports_dir/floorplan.rpt w]
puts $report "die [um $die_urx] x [um $die_ury] um, core [um $core_width] x [um $core_height] um"
puts $report "cells [um $cell_area] um2 with scan twins, macros [um $macro_area] um2"
puts $report "start utilization [format %.2f $utilization] %, allowed $utilization_range %"
puts $report "bank field x [um $column_x(0)] to [um [expr {$column_x(3) + $bank_width}]], y [um $field_y] to [um $field_top]"
puts $report "keep-out from x [um $keepout_llx] y [um $keepout_lly]"
close $report
puts [exec cat $reports_dir/floorplan.rpt]

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
