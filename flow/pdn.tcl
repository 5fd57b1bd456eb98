source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results_dir/2_scan.odb
set block [ord::get_db_block]

# the grid stays out of the PLL keep-out on the supply layers as well
set die [$block getDieArea]
set keepout_size_dbu [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[$die xMax] - $keepout_size_dbu}] [expr {[$die yMax] - $keepout_size_dbu}] [$die xMax] [$die yMax]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the bank field draws most of the current, so its vertical straps are twice as dense,
# and M8 is at that density everywhere
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set field_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set field_x [expr {min($field_x, [[$inst getBBox] xMin])}]
  }
}
set field_offset [expr {double($field_x - [$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

proc vertical_straps {layer width spacing pitch offset end} {
  set count [expr {int(floor(($end - $offset - 2 * $width - $spacing) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}

# rails on M1 and M2, sparse straps on M5 to M7, wide straps on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
vertical_straps M5 0.12 0.072 10.8 2.7 $field_offset
vertical_straps M5 0.12 0.072 5.4 [expr {$field_offset + 1.08}] $core_width
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
vertical_straps M7 0.544 0.128 21.6 5.4 $field_offset
vertical_straps M7 0.544 0.128 10.8 [expr {$field_offset + 2.7}] $core_width
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
vertical_straps M9 1.6 1.0 21.6 5.4 $field_offset
vertical_straps M9 1.6 1.0 10.8 [expr {$field_offset + 2.7}] $core_width
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 straps across their M4 supply pins, a pair every 2.16 um
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $bank_master $rate_master] \
  -halo $row_halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.24 -pitch 2.16 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
