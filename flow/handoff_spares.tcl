source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

set layout [flow_setting LAYOUT $results_dir/final.odb]
set spare_list [flow_setting SPARE_LIST build/handoff/reva/spares.csv]
set reference [flow_setting SPARE_REFERENCE doc/spares.csv]
set failures 0

proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL $message"
  }
}

# committed list, in its own row order
set channel [open $reference]
set rows [lrange [split [string trimright [read $channel] \n] \n] 2 end]
close $channel
set committed [dict create]
foreach row $rows {
  lassign [split $row ,] name master cluster x y
  dict set committed $name [list [dict size $committed] $master $x $y]
}
if {[dict size $committed] == 0} {
  fail "$reference lists no spare cell"
}

# spares of the layout
read_db $layout
set clusters [spare_clusters_of_layout]
set found [dict create]
foreach cluster $clusters {
  foreach member [lindex $cluster 2] {
    lassign $member name master x y
    dict set found $name [list $master [spare_um $x] [spare_um $y]]
  }
}
set moved 0
if {[dict size $found] == 0} {
  fail "$layout holds no spare cell (no instance named $spare_prefix*), so it was not built with the spare stage"
} else {
  dict for {name entry} $committed {
    lassign $entry position master x y
    if {![dict exists $found $name]} {
      fail "$name ($master) of $reference is not in $layout"
      continue
    }
    lassign [dict get $found $name] layout_master layout_x layout_y
    if {$layout_master ne $master} {
      fail "$name is a $layout_master in $layout and a $master in $reference"
    } elseif {![[[ord::get_db_block] findInst $name] isPlaced]} {
      fail "$name is not placed in $layout"
    } elseif {$layout_x ne $x || $layout_y ne $y} {
      incr moved
    }
  }
}
set extra 0
foreach name [dict keys $found] {
  if {![dict exists $committed $name]} {
    incr extra
  }
}

# the list in the committed order, cells outside it last
set last [dict size $committed]
set clusters [lmap cluster $clusters {
  lassign $cluster index zone members
  set keyed [lmap member $members {
    set name [lindex $member 0]
    linsert $member end [expr {[dict exists $committed $name] ? [lindex [dict get $committed $name] 0] : $last}]
  }]
  list $index $zone [lsort -integer -index end $keyed]
}]

puts "spares of $layout: [dict size $found] cells in [llength $clusters] clusters,\
  $moved away from the place in $reference, $extra not in it"
if {$failures > 20} {
  puts "FAIL and [expr {$failures - 20}] more"
}
if {$failures} {
  puts "spares.csv: FAIL, faults against $reference: $failures"
  exit 1
}
spare_write_list $spare_list $clusters "flow/handoff_spares.tcl from $layout"
puts "spares.csv: every cell of $reference, at its place in the layout: ok"
