source [file join [file dirname [info script]] settings.tcl]

set def_file [flow_setting PICTURE_DEF $results_dir/4_place.def]
set image_file [flow_setting PICTURE_FILE [file rootname $def_file].png]
set routed [flow_setting PICTURE_ROUTED 0]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by top-level instance
# Each unit takes one of the viewer's eight highlight groups, whose colours OpenROAD fixes.
set units {
  input    0 {u_frag_in u_rate g_rate_mem}
  expander 7 {u_expand}
  crossbar 3 {u_xbar}
  merge    4 {u_merge}
  banks    1 {g_bank}
  store    5 {u_store}
  cfg      6 {u_cfg_rx u_regs u_cfg_rst_sync}
  spares   2 {}
}
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
foreach {unit group prefixes} $units {
  puts "unit $unit: [lindex $group_colours $group]"
  if {$unit eq "spares"} {
    set spare_group $group
  }
  foreach prefix $prefixes {
    dict set prefix_group $prefix $group
  }
}

# named cells and memories
set seeds {}
set drawn {}
set spare_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set prefix [lindex [split $name .\\] 0]
  if {[dict exists $prefix_group $prefix]} {
    set cell_group($inst) [dict get $prefix_group $prefix]
    lappend seeds $inst
    if {![[$inst getMaster] isBlock]} {
      lappend drawn $inst
    }
  } elseif {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
    set cell_group($inst) $spare_group
    lappend drawn $inst
    dict lappend spare_boxes $cluster [$inst getBBox]
  }
}

# numbered cells
# Synthesis keeps the hierarchy only in the names of flops and clock gates and numbers every
# other cell. Since the units register their outputs, a numbered cell joins the unit of the
# nearest named cell or memory that it drives, through buffers, and a cell left over (one that
# drives only ports) joins the unit that drives it.
proc spread {frontier own_side other_side} {
  global cell_group
  set reached {}
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm $own_side] || $net eq "NULL" || [info exists done($net)]
            || [$net getSigType] ne "SIGNAL"} continue
        set done($net) 1
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          if {[$pin $other_side] && ![info exists cell_group($other)]} {
            set cell_group($other) $cell_group($inst)
            lappend next $other
          }
        }
      }
    }
    lappend reached {*}$next
    set frontier $next
  }
  return $reached
}
set reached [spread $seeds isInputSignal isOutputSignal]
lappend reached {*}[spread [concat $seeds $reached] isOutputSignal isInputSignal]
foreach inst $reached {
  if {[string match {_*_} [$inst getName]]} {
    lappend drawn $inst
  }
}

# A placed design shows the units, macros and blockages without wires, since the grid would
# hide the cells. A routed one adds its signal wires, faint. Every other cell (buffers, clock
# tree, taps and fill) is left out.
set draw {
  foreach category {Combinational Sequential {Buffers/Inverters/Timing opt.} Buffers/Inverters/Netlist
                    {Clock tree/Buffer/Inverter} {Clock tree/Clock gate} {Level shifter}} {
    gui::set_display_controls Instances/StdCells/$category visible false
  }
  foreach category {{Fill cell} Welltap Endcap {Tie high/low}} {
    gui::set_display_controls Instances/Physical/$category visible false
  }
  gui::set_display_controls Misc/Instances/Names visible false
  foreach net {Power Ground} {
    gui::set_display_controls Nets/$net visible false
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
    gui::set_display_controls Layers/$layer visible false
  }
  if {$routed} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls Layers/$layer visible true
      gui::set_display_controls Layers/$layer color #a0a0a030
    }
  }

  foreach inst $drawn {
    gui::highlight_inst [$inst getName] $cell_group($inst)
  }

  # a dot on every spare cluster, whose row of cells is under two pixels high
  dict for {cluster boxes} $spare_boxes {
    set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x [expr {($west + $east) / 2.0 / $dbu}]
    set y [expr {($south + $north) / 2.0 / $dbu}]
    gui::add_label $x $y \u25cf center [lindex $group_colours $spare_group] 9
  }

  # legend under the die
  set die [$block getDieArea]
  set x [expr {double([$die xMin]) / $dbu}]
  set y [expr {double([$die yMin]) / $dbu - 7}]
  foreach {unit group prefixes} $units {
    gui::add_label $x $y $unit {left center} [lindex $group_colours $group] 14
    set x [expr {$x + double([$die dx]) / $dbu / ([llength $units] / 3)}]
  }
  set area [list [expr {double([$die xMin]) / $dbu - 2}] [expr {double([$die yMin]) / $dbu - 10}] \
    [expr {double([$die xMax]) / $dbu + 2}] [expr {double([$die yMax]) / $dbu + 2}]]
  save_image -area $area -width [flow_setting PICTURE_WIDTH 900] $image_file
}

# highlights and labels work only in the GUI, so the drawing runs in one that closes after it
gui::show $draw false
