set design_top idrija_cpr

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the router's own options stand in a file that the make include names
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# grade
# The base grade is revision A's. The fast grade runs gpu_clk at GPU_PERIOD (900 ps), which the
# constraints read, and is built in its own folder from the second stepping's constraint copies.
# Revision D (revd) is a layout of its own from its patched RTL copy, with the same copies at
# 1000 ps.
set grade [flow_setting GRADE base]
if {$grade ni {base fast revd}} {
  error "GRADE is base, fast or revd, not $grade"
}
set build_dir [dict get {base build fast build/fast revd build/revd} $grade]
set sdc_dir [dict get {base constraints fast build/fast/constraints revd build/revd/constraints} $grade]

set platform_dir [flow_setting PLATFORM_DIR [file join [flow_setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set netlist [flow_setting NETLIST $build_dir/synth/$design_top.v]
set sdc_file [flow_setting SDC_FILE $sdc_dir/func.sdc]
set results_dir [flow_setting RESULTS_DIR $build_dir/pnr]
set reports_dir [file join $results_dir reports]

# at most 8 threads
set thread_count [expr {min([flow_setting NUM_CORES 8], 8)}]

# technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set vt_flavours {R L SL}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# memories
set bank_master fakeregfile_128x64
set rate_master fakeram7_256x32
set macro_lefs [list $platform_dir/lef/$bank_master.lef $platform_dir/lef/$rate_master.lef]

# slow corner, cells first since the first library sets the units
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$bank_master.lib $platform_dir/lib/NLDM/$rate_master.lib

# repairs use RVT and LVT only, which keeps the SLVT share where synthesis left it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  set_dont_use $::dont_use_cells
}

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_top_layer M9

# floorplan
# The outline is release 1.0's, which came from 46% at height/width 1.20, and the pins stand
# on it, so it is fixed. A netlist that no longer fits it at 45% to 47% stops the floorplan.
# The fast grade's synthesis sizes cells up, so it may start at up to 48%, beyond which the
# wire-bound crossbar loses its tracks.
set die_width 164.16
set die_height 196.29
set core_margin 2.16
set utilization_range [dict get {base {45.0 47.0} fast {45.0 48.0} revd {45.0 47.0}} $grade]
set keepout_size 30.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# macro rows step by 2.16 um, a multiple of both the row and the M4 track pitch
set macro_step_y 2.16
set bank_pitch 34.56
set bank_channel 15.12
set bank_back_gap 1.08
set store_strip 15.12
set field_keepout_gap 2.16
set rate_channel 20.52
set rate_south_gap 10.8
# the global router's gcells are 0.57 um squares from the die's origin on this kit's tracks, and
# a memory edge inside a gcell row takes part of that row's tracks, so the rate memories' top
# edge, which the centre's nets cross, lies on a gcell boundary (run R7)
set gcell_size 0.57
set row_halo 0.54
set min_channel 14.0
# the centre keeps 20% free for later buffers. at 60% the crossbar and merge spread over the bank
# field, where M6 is the only horizontal signal layer, and global routing overflowed there.
set centre_density_cap 80

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_tie_pin L
set scan_tie_fanout 48
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_async_flops {DFFASRHQNx1}

proc scan_twin {master_name} {
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]
      && [dict exists $::scan_twins $base]} {
    return "[dict get $::scan_twins $base]_$suffix"
  }
  return ""
}

# the centre region (expander, crossbar, merge) spans from this share of the way from the
# core's west edge to the bank field, and leaves this share of the core's height free at the top
set centre_west_share 0.3
set centre_north_share 0.1

# placement
set place_density 0.62

# Revision D's last global route overflowed by a track in the store strip just south of the
# handshake pins, and then at rate memory 1's corners (run D2), so its placement caps the store
# strip's middle and the pocket east of rate memory 1. Regions in um, density in percent.
set density_caps [dict get {base {} fast {} revd {
  50 {148.0 76.0 164.16 104.0}
  40 {60.52 17.28 70.0 59.28}
}} $grade]

# global routing reserve by layer, the same for both grades; extra is added on M2 to M5 when the
# margin is measured
set route_reserve {M2-M3 0.25 M4-M5 0.25 M6-M7 0.10}

proc route_reserve {extra} {
  foreach {layers share} $::route_reserve {
    if {$layers in {M2-M3 M4-M5}} {
      set share [expr {$share + $extra}]
    }
    set_global_routing_layer_adjustment $layers $share
  }
}

# overflow by layer from the final congestion table of a global route's log
proc route_overflow {log} {
  set in_table 0
  set rows 0
  set layers {}
  foreach line [split $log \n] {
    if {[string match "*Final congestion report*" $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer tracks]} {
      incr rows
      if {$tracks > 0} {
        lappend layers $layer $tracks
      }
    }
  }
  if {$rows == 0} {
    error "a global route printed no congestion table, so its overflow is unknown; detailed routing is not started"
  }
  return $layers
}

proc hot_gcells {report} {
  set handle [open $report]
  set boxes [regexp -all -inline {bbox = \([^)]*\) - \([^)]*\)} [read $handle]]
  close $handle
  return [lmap box $boxes {string range $box 7 end}]
}

# spare cells
# One cluster is the gates that a patch of the control logic needs, LVT since a metal patch
# cannot resize them, and a tie cell for their inputs. Clusters stand on a square grid of
# spare_pitch over the standard-cell area, with a second, offset row of points over the west
# band and the centre region, so that those hold twice as many. Each cluster takes the nearest
# free place within spare_slide of its point, off taps, memories and hard blockages, and none
# stands within spare_keep_back of the core's edge, where the pins' nets enter, or in a channel
# between two bank columns, which the color copies and write registers fill.
set spare_masters {
  inv2 INVx2_ASAP7_75t_L
  inv4 INVx4_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_prefix spare_
set spare_pitch 15.0
set spare_keep_back 4.0
set spare_slide 5.0
