source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set layout [flow_setting LAYOUT $results_dir/final.odb]
set abstract [flow_setting ABSTRACT build/handoff/reva/$design_top.lef]

read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# keep-out
# the placement blockage that reaches the north-east corner of the die
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no placement blockage in the north-east corner"
}
set keepout_llx [um [$keepout xMin]]
set keepout_lly [um [$keepout yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]

# abstract
# Every layer that the block uses is blocked over the die, so the top routes nothing across
# it. The writer blocks the keep-out as well, so each of those rectangles is then cut into two
# that leave the corner open for the PLL.
write_abstract_lef -bloat_occupied_layers $abstract.whole
set channel [open $abstract.whole]
set lines [split [read $channel] \n]
close $channel

set south "RECT 0 0 $die_urx $keepout_lly ;"
set north_west "RECT 0 $keepout_lly $keepout_llx $die_ury ;"
set in_obs 0
set cut_layers {}
set layer ""
set channel [open $abstract w]
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$words eq "END"} {
    set in_obs 0
  }
  if {$in_obs} {
    regexp {^LAYER (\S+) ;$} $words -> layer
  }
  if {$in_obs && [string match RECT* $words]} {
    set corners [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    if {$corners ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      close $channel
      error "obstruction on $layer is not the whole die: $words"
    }
    regexp {^(\s*)} $line -> indent
    puts $channel $indent$south
    puts $channel $indent$north_west
    lappend cut_layers $layer
    continue
  }
  puts $channel $line
}
close $channel
file delete $abstract.whole

# pins
# every pin shape must lie on the die edge and outside the keep-out
set edges {}
set layers {}
set failures 0
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {!$signal} {
        dict incr layers "$layer_name supply"
        continue
      }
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
      if {$edge eq ""} {
        puts "FAIL [$bterm getName] is not on the die edge"
        incr failures
      }
      if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        puts "FAIL [$bterm getName] lies in the keep-out"
        incr failures
      }
      dict incr edges $edge
      dict incr layers $layer_name
    }
  }
}

puts "outline $die_urx x $die_ury um, keep-out from ($keepout_llx, $keepout_lly) to the north-east corner"
puts "obstructions over the die but the keep-out: [join $cut_layers { }]"
puts "signal pins by edge: [join [lmap {edge count} $edges {string cat "$edge $count"}] {, }]"
puts "pin shapes by layer: [join [lmap {layer count} $layers {string cat "$layer $count"}] {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $cut_layers} {
    puts "FAIL no obstruction on $layer"
    incr failures
  }
}
exit [expr {$failures > 0}]
