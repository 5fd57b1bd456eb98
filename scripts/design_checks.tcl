source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [flow_setting LAYOUT_DEF $results_dir/5_stitch.def]
set scan_def [flow_setting SCAN_DEF $results_dir/2_scan.def]

# targets of the specification
set slvt_limit 35.0
set hold_area_limit 10.0
# the fast grade may start at up to 48%
set utilization_range [dict get {base {45.0 47.0} fast {45.0 48.0} revd {45.0 47.0}} $grade]
set aspect_range {1.15 1.25}

# Hold repair names each buffer it inserts hold followed by a number, and no other
# step uses that prefix, so the name and a buffer or delay master mark a hold buffer.
set hold_prefix hold
set hold_masters {BUF* HB*}

set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {TAPCELL* FILLER* DECAP*}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach file [list $layout_def $scan_def] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc physical_only {master} {
  if {[$master getType] in $::physical_types} {
    return 1
  }
  foreach pattern $::physical_names {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# standard cells of the logic, without macros, taps and fill
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set spare_cells 0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  incr cells
  set area [area_of $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match $hold_prefix* [$inst getName]] && [matches_any [$master getName] $hold_masters]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $layout_def"
  exit 1
}

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set figure "SLVT: $slvt_cells of $cells cells, [format %.1f $slvt_share] %, limit $slvt_limit %"
if {$slvt_share > $slvt_limit} {
  fail $figure
} else {
  pass $figure
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set figure "hold buffers: $hold_cells cells named $hold_prefix*, [format %.1f $hold_area] of [format %.1f $cell_area] um2,\
  [format %.2f $hold_share] %, limit $hold_area_limit %"
if {$hold_share >= $hold_area_limit} {
  fail $figure
} else {
  pass $figure
}

# spare cells and the final utilization, reported
if {$spare_cells == 0} {
  fail "spares: no spare cell in $layout_def"
} else {
  pass "spares: $spare_cells cells, [format %.1f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $cell_area}]] % of the cell area (report)"
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
pass "final utilization: [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] % of the core,\
  cells [format %.1f $cell_area] um2 and memories [format %.1f $macro_area] um2 (report)"

# outline of the layout, which must be the scan netlist's
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
foreach {name box} [list die $die core $core] {
  lassign $box x0 y0 x1 y1
  set aspect [expr {double($y1 - $y0) / ($x1 - $x0)}]
  set figure "outline: $name [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um, height/width [format %.3f $aspect]"
  if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail "$figure, outside $aspect_range"
  } else {
    pass $figure
  }
}

# start utilization: cells and macros of the scan netlist before placement over the core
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
      fail "start utilization: $master_name of $scan_def is in no LEF"
    } elseif {![physical_only $master]} {
      set area [expr {$area + [area_of $master]}]
      incr counted
    }
  }
}
close $channel
if {$scan_die ne $die} {
  fail "outline: $layout_def has another die than $scan_def"
}
lassign $core x0 y0 x1 y1
set utilization [expr {100.0 * $area / ((double($x1 - $x0) / $dbu) * (double($y1 - $y0) / $dbu))}]
set figure "start utilization: [format %.2f $utilization] % of the fixed core ($counted cells and macros),\
  allowed $utilization_range %"
if {$counted == 0 || $utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  fail $figure
} else {
  pass $figure
}

if {$failures > 0} {
  puts "design checks: $failures failed"
  exit 1
}
puts "design checks: passed"
