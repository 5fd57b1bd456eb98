source [file join [file dirname [info script]] .. flow settings.tcl]

# half-perimeter wire of the logic between an interface's ports and its first registers, on a
# placed database: forward from the inputs, back from the outputs
set layout [flow_setting LAYOUT build/pnr/4_place.odb]
if {![file readable $layout]} {
  error "cone wire: cannot read $layout"
}
read_db $layout
read_slow_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc cone {pattern direction} {
  set seen [dict create]
  set pending {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[stops_cone $inst]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pending [$in getNet]
          }
        }
      }
    }
  }
  set total 0
  dict for {name net} $seen {
    incr total [hpwl $net]
  }
  return [list [dict size $seen] [expr {double($total) / $::dbu}]]
}

foreach {name pattern direction} {
  "fragment inputs" {^frag_} INPUT
  "ready group inputs" {^frag_(x|y|rate|valid|store|lane_valid)} INPUT
  "rate inputs" {^rate_} INPUT
  "store outputs" {^store_} OUTPUT
} {
  lassign [cone $pattern $direction] nets wire
  puts [format "cone wire: %-20s %6d nets %10.1f um" $name $nets $wire]
}
