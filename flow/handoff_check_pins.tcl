source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set layout [flow_setting LAYOUT $results_dir/final.odb]
set pin_list [flow_setting PINS build/handoff/reva/pins.csv]
set failures 0

proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL $message"
  }
}

# pin list
# a comment naming its generator, the header, then one row a port with the centre in um
set channel [open $pin_list]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![string match "#*" [lindex $lines 0]]} {
  fail "$pin_list: the first line is not a comment"
}
if {[lindex $lines 1] ne "port,edge,layer,x_um,y_um"} {
  fail "$pin_list: the second line is not the header port,edge,layer,x_um,y_um"
}
set listed {}
set number 2
foreach line [lrange $lines 2 end] {
  incr number
  set fields [split $line ,]
  lassign $fields port edge layer x y
  if {[llength $fields] != 5 || $edge ni {west east south north} || $layer ni {M4 M5}
      || ![regexp {^\d+\.\d{3}$} $x] || ![regexp {^\d+\.\d{3}$} $y]} {
    fail "$pin_list line $number is not a pin row: $line"
    continue
  }
  if {[dict exists $listed $port]} {
    fail "$pin_list lists $port twice"
    continue
  }
  dict set listed $port [list $edge $layer $x $y]
}

# pins of the layout
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Centres are compared in nm, to 1 nm, which the list's three decimals in um resolve.
set edges {}
set layers {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set port [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "$port has [llength $boxes] pin shapes in the layout, not one"
    continue
  }
  set box [lindex $boxes 0]
  set edge ""
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) * 500.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) * 500.0 / $dbu}]
  dict incr edges $edge
  dict incr layers $layer
  if {![dict exists $listed $port]} {
    fail "$port is not in $pin_list"
    continue
  }
  lassign [dict get $listed $port] listed_edge listed_layer listed_x listed_y
  dict unset listed $port
  set shown [format "%s %s (%.3f, %.3f)" $edge $layer [expr {$x / 1000}] [expr {$y / 1000}]]
  if {$edge ne $listed_edge || $layer ne $listed_layer
      || abs($listed_x * 1000 - $x) > 1.0 || abs($listed_y * 1000 - $y) > 1.0} {
    fail "$port is at $shown in the layout, and at $listed_edge $listed_layer ($listed_x, $listed_y) in $pin_list"
  }
}
foreach port [dict keys $listed] {
  fail "$pin_list lists $port, which the layout does not have"
}

puts "pins of $layout: $ports, by edge [join [lmap {edge count} $edges {string cat "$edge $count"}] {, }],\
  by layer [join [lmap {layer count} $layers {string cat "$layer $count"}] {, }]"
if {$failures > 20} {
  puts "FAIL and [expr {$failures - 20}] more differences"
}
puts "[file tail $pin_list]: [expr {$failures ? "FAIL (differences from the layout: $failures)" : "every port once, on the edge, layer and centre of the layout: ok"}]"
exit [expr {$failures > 0}]
