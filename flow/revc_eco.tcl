source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db [flow_setting REVC_INPUT build/revb/final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc applied_flop {bit} {
  foreach inst [$::block getInsts] {
    if {[string match "u_cfg_rx.applied_q\\\[$bit\\\]*" [plain_name $inst]]} {
      return $inst
    }
  }
  error "no register u_cfg_rx.applied_q\[$bit\]"
}

# spare clusters of the committed list, nearest to a point first
set clusters [dict create]
set handle [open [flow_setting SPARE_LIST doc/spares.csv]]
foreach line [lrange [split [string trim [read $handle]] \n] 2 end] {
  lassign [split $line ,] name master cluster
  dict lappend clusters $cluster $name
}
close $handle

proc nearest_cluster {point taken} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  dict for {cluster names} $::clusters {
    if {$cluster in $taken} continue
    set inst [$::block findInst [lindex $names 0]]
    if {$inst eq "NULL"} {
      error "spare [lindex $names 0] of the list is not in the layout"
    }
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cluster
    }
  }
  return [list $best [expr {$best_distance / $::dbu}]]
}

proc spare {cluster role} {
  set inst [$::block findInst spare_${cluster}_$role]
  if {$inst eq "NULL"} {
    error "no spare spare_${cluster}_$role"
  }
  return $inst
}

# patch points
# The kill term comes from the applied RATE_ENABLE (bit 1) and MODE (bits 2 to 4). Their scan
# flops have only QN, so the decode takes the inverted bits: AND2 of the inverted RATE_ENABLE and
# MODE[2], XOR2 of the inverted MODE[1] and MODE[0], and NAND2 of both for the inverted kill.
foreach {role bit} {rate_enable 1 mode0 2 mode1 3 mode2 4} {
  set flop [applied_flop $bit]
  set inverted($role) [[$flop findITerm QN] getNet]
}
lassign [nearest_cluster [centre $flop] {}] decode_cluster decode_distance

# each frag_rate port drives one input cell at the west edge, whose output net runs to the logic
# on wires up to M7. That net keeps its wires: a spare buffer takes the port, since a port must
# meet a buffer first, and the gate sits between it and the input cell.
set inputs {}
foreach bit {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "frag_rate\[$bit\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "frag_rate\[$bit\] drives [llength $loads] pins, not one input cell"
  }
  lappend inputs $bit $net [lindex $loads 0]
}
set input_point [centre [[lindex $inputs 2] getInst]]
lassign [nearest_cluster $input_point [list $decode_cluster]] gate_cluster(0) gate_distance(0)
lassign [nearest_cluster $input_point [list $decode_cluster $gate_cluster(0)]] gate_cluster(1) gate_distance(1)
lassign [nearest_cluster $input_point [list $decode_cluster $gate_cluster(0) $gate_cluster(1)]] buffer_cluster(0) buffer_distance(0)
lassign [nearest_cluster $input_point [list $decode_cluster $gate_cluster(0) $gate_cluster(1) $buffer_cluster(0)]] \
  buffer_cluster(1) buffer_distance(1)

# the port buffers: BUFx2 and BUFx4 of the gate clusters and of the next two
set port_buffers {}
foreach cluster [list $gate_cluster(0) $gate_cluster(1) $buffer_cluster(0) $buffer_cluster(1)] {
  lappend port_buffers [spare $cluster buf2] [spare $cluster buf4]
}

# a cluster gives four AND functions: AND2, AO21 with B on the tie, OA21 with A2 on the tie and
# AO22 with B1 and B2 on the tie
set and_gates {}
foreach side {0 1} {
  set cluster $gate_cluster($side)
  lappend and_gates [list [spare $cluster and2] A B] [list [spare $cluster ao21] A1 A2] \
    [list [spare $cluster oa21] A1 B] [list [spare $cluster ao22] A1 A2]
}
set used [concat [lmap gate $and_gates {lindex $gate 0}] $port_buffers [list [spare $decode_cluster and2] \
  [spare $decode_cluster xor2] [spare $decode_cluster nand2] [spare $decode_cluster buf4]]]

# rewiring
# The spares are dont_touch, which also bars connecting their pins, so the used cells and their
# tie nets are freed for the edit and held again after it.
set tie_nets {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 0
}

global_route -start_incremental
set touched [dict create]
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set enable_off [new_net revc_rate_image_off]
set mode_odd [new_net revc_mode_odd]
set decoded_kill_n [new_net revc_rate_kill_n_decoded]
set kill_n [new_net revc_rate_kill_n]
set gate [spare $decode_cluster and2]
rewire $gate A $inverted(rate_enable)
rewire $gate B $inverted(mode2)
rewire $gate Y $enable_off
set gate [spare $decode_cluster xor2]
rewire $gate A $inverted(mode1)
rewire $gate B $inverted(mode0)
rewire $gate Y $mode_odd
set gate [spare $decode_cluster nand2]
rewire $gate A $enable_off
rewire $gate B $mode_odd
rewire $gate Y $decoded_kill_n

# the inverted kill runs some 95 um to the west edge on M2 to M4, whose resistance slows its edge
# past the 100 ps limit (run E3), so BUFx4 repeaters of the clusters nearest a third and two thirds
# of the way carry it
set gate [spare $decode_cluster buf4]
rewire $gate A $decoded_kill_n
set stage_net [new_net revc_rate_kill_n_0]
rewire $gate Y $stage_net
lassign [centre $gate] start_x start_y
lassign $input_point end_x end_y
set repeater_clusters {}
foreach share {0.33 0.67} {
  set point [list [expr {round($start_x + $share * ($end_x - $start_x))}] [expr {round($start_y + $share * ($end_y - $start_y))}]]
  lassign [nearest_cluster $point [concat [list $decode_cluster $gate_cluster(0) $gate_cluster(1) $buffer_cluster(0) \
    $buffer_cluster(1)] $repeater_clusters]] cluster distance
  lappend repeater_clusters $cluster
  set gate [spare $cluster buf4]
  lappend used $gate
  $gate setDoNotTouch 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
  rewire $gate A $stage_net
  if {$share > 0.5} {
    set stage_net $kill_n
  } else {
    set stage_net [new_net revc_rate_kill_n_1]
  }
  rewire $gate Y $stage_net
}

set index 0
foreach {bit port_net load} $inputs {
  lassign [lindex $and_gates $index] gate pin_a pin_b
  set buffered [new_net revc_frag_rate_in_$bit]
  set gated [new_net revc_frag_rate_$bit]
  set buffer [lindex $port_buffers $index]
  rewire $buffer A $port_net
  rewire $buffer Y $buffered
  rewire $gate $pin_a $buffered
  rewire $gate $pin_b $kill_n
  rewire $gate Y $gated
  rewire [$load getInst] [[$load getMTerm] getName] $gated
  incr index
}
foreach inst $used {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# routing
# Only the touched nets lose their wires, and they are routed on M2 to M4. The router also moves
# neighbours' wires where the new ones cross them, and with M5 open it moved a neighbour's M6
# wires too (run E3). M6 to M9 and their vias stay as revision B has them, which the mask comparison
# checks, and it lists every net that changed.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal M2-M4
global_route -end_incremental -congestion_report_file $reports_dir/revc_congestion.rpt
detailed_route -output_drc $reports_dir/revc_drc.rpt -verbose 1
set markers 0
if {[file exists $reports_dir/revc_drc.rpt]} {
  set handle [open $reports_dir/revc_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
if {$markers > 0} {
  error "the ECO's routes leave $markers router markers, listed in $reports_dir/revc_drc.rpt"
}

set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $results_dir/final.v

# spare cells taken, for the floorplan check and the hand-off's spare list
set handle [open $results_dir/spares_used.txt w]
puts $handle [join [lsort [lmap inst $used {$inst getName}]] \n]
close $handle

# figures
flow_extract $platform_dir/rcx_patterns.rules
set report [open $reports_dir/revc_eco.rpt w]
puts $report "decode (AND2, XOR2, NAND2, BUFx4) in cluster $decode_cluster, [format %.1f $decode_distance] um from u_cfg_rx.applied_q"
foreach side {0 1} {
  puts $report "AND functions ahead of the frag_rate input cells in cluster $gate_cluster($side), [format %.1f $gate_distance($side)] um from them"
  puts $report "port buffers in cluster $buffer_cluster($side), [format %.1f $buffer_distance($side)] um from them, and in the gate clusters"
}
puts $report "repeaters on the inverted kill in clusters [join $repeater_clusters {, }]"
puts $report "spare cells used: [llength $used]; nets routed again: [dict size $touched]"
foreach {group pattern} {ready_q {u_frag_in.ready_q*} wait_q {u_frag_in.wait_q*} c0_q {u_frag_in.c0_q*}} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
  set path [lindex [find_timing_paths -from [get_ports frag_rate*] -to $pins -path_delay max -scene slow] 0]
  puts $report "setup from frag_rate to $group at SS (extracted here): [format %.1f [get_property $path slack]] ps"
}
set path [lindex [find_timing_paths -through [get_nets revc_rate_kill_n] -path_delay max -scene slow] 0]
puts $report "setup through the kill net at SS: [format %.1f [get_property $path slack]] ps"
set path [lindex [find_timing_paths -through [get_nets revc_rate_kill_n] -path_delay min -scene fast] 0]
puts $report "hold through the kill net at FF: [format %.1f [get_property $path slack]] ps"
close $report
puts [exec cat $reports_dir/revc_eco.rpt]
