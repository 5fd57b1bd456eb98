# spare cells: the plan, the list and the cells
# Sourced after settings.tcl with a floorplan loaded. The plan is found by query from the
# floorplan alone (core, rows, memories, hard blockages and taps), never from a placement, so
# every layout of the same floorplan plans the same clusters, and the committed spare list
# (doc/spares.csv) stays valid for revisions A and B and the fast grade.
#
# spare_plan             the clusters: {index zone {{instance master x y orient} ...}}, in um
# spare_write_list FILE  the list (instance, master, cluster, x, y) of a plan or of a layout
# spare_create PLAN      the cells of a plan, tied, held and untouchable by repair

proc spare_block {} {
  return [ord::get_db_block]
}

proc spare_um {value} {
  return [format %.3f [expr {double($value) / [[spare_block] getDbUnitsPerMicron]}]]
}

# boxes in database units that no cluster may touch: hard blockages, the channels between bank
# columns over the field's height, and the memories
proc spare_excluded {} {
  set block [spare_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq $::bank_master} {
      dict lappend columns [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  dict for {x banks} $columns {
    set lly [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
    set ury [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]
    lappend spans [list $x [lindex [lindex $banks 0] 2] $lly $ury]
  }
  set spans [lsort -integer -index 0 $spans]
  set min_channel [expr {round($::min_channel * [$block getDbUnitsPerMicron])}]
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    if {[lindex $east 0] - [lindex $west 1] >= $min_channel} {
      lappend boxes [list [lindex $west 1] [expr {min([lindex $west 2], [lindex $east 2])}] \
        [lindex $east 0] [expr {max([lindex $west 3], [lindex $east 3])}]]
    }
  }
  return $boxes
}

# the west band and the centre region, where the clusters stand twice as dense
proc spare_dense_boxes {} {
  set block [spare_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set field_llx 1e12
  set rate_top -1e12
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::bank_master} {
      set field_llx [expr {min($field_llx, [[$inst getBBox] xMin])}]
    } elseif {$name eq $::rate_master} {
      set rate_top [expr {max($rate_top, [[$inst getBBox] yMax])}]
    }
  }
  if {$field_llx == 1e12 || $rate_top == -1e12} {
    error "spare plan: no bank field or rate memory in the floorplan"
  }
  set centre_llx [expr {round([$core xMin] + $::centre_west_share * ($field_llx - [$core xMin]))}]
  set centre_urx [expr {round($field_llx - $::row_halo * $dbu)}]
  set centre_lly [expr {round($rate_top + $::macro_step_y * $dbu)}]
  set centre_ury [expr {round([$core yMax] - $::centre_north_share * ([$core yMax] - [$core yMin]))}]
  return [list \
    [list [$core xMin] [$core yMin] $centre_llx [$core yMax]] \
    [list $centre_llx $centre_lly $centre_urx $centre_ury]]
}

proc spare_inside {x y box} {
  lassign $box llx lly urx ury
  return [expr {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury}]
}

proc spare_within {box outer} {
  lassign $box llx lly urx ury
  lassign $outer ollx olly ourx oury
  return [expr {$llx >= $ollx && $lly >= $olly && $urx <= $ourx && $ury <= $oury}]
}

proc spare_touches {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  return [expr {$allx < $burx && $bllx < $aurx && $ally < $bury && $blly < $aury}]
}

proc spare_plan {} {
  set block [spare_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::spare_pitch * $dbu)}]
  set keep_back [expr {round($::spare_keep_back * $dbu)}]
  set slide [expr {round($::spare_slide * $dbu)}]

  # the cluster's cells, left to right in one row, the tie cell last
  set cells {}
  set width 0
  foreach {role master_name} [concat $::spare_masters [list tie $::spare_tie_master]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare plan: no cell $master_name in the libraries"
    }
    lappend cells $role $master_name $width
    incr width [$master getWidth]
  }

  set excluded [spare_excluded]
  set dense [spare_dense_boxes]
  set inner [list [expr {[$core xMin] + $keep_back}] [expr {[$core yMin] + $keep_back}] \
    [expr {[$core xMax] - $keep_back}] [expr {[$core yMax] - $keep_back}]]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # grid points: the coarse grid, and over the dense boxes a row of points midway between its rows
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y [expr {$pitch / 2}]} {
    set offset [expr {(($y - [$core yMin] - $pitch / 2) / ($pitch / 2)) % 2}]
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set zone coarse
      foreach box $dense {
        if {[spare_inside $x $y $box]} {
          set zone dense
        }
      }
      if {$offset && $zone ne "dense"} continue
      lappend points [list $x $y $zone]
    }
  }

  set clusters {}
  set taken {}
  foreach point $points {
    lassign $point x y zone
    # the nearest free place within spare_slide of the point, rows nearest first
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($centre - $y) <= $slide && $x >= [$box xMin] - $slide && $x <= [$box xMax] + $slide} {
        lappend rows [list [expr {abs($centre - $y)}] $row]
      }
    }
    set candidates {}
    foreach entry $rows {
      lassign $entry dy row
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + $site * round(double($x - $width / 2 - [$box xMin]) / $site)}]
      for {set step [expr {-$slide / $site}]} {$step * $site <= $slide} {incr step} {
        set llx [expr {$start + $step * $site}]
        lappend candidates [list [expr {hypot($dy, $step * $site)}] $llx $row]
      }
    }
    set found ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance llx row
      set box [$row getBBox]
      set place [list $llx [$box yMin] [expr {$llx + $width}] [$box yMax]]
      if {$llx < [$box xMin] || $llx + $width > [$box xMax] || ![spare_within $place $inner]} continue
      set clear 1
      foreach other [concat $excluded $fixed $taken] {
        if {[spare_touches $place $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set found [list $place [$row getOrient]]
        break
      }
    }
    if {$found eq ""} continue
    lassign $found box orient
    lappend taken $box
    set index [format %03d [llength $clusters]]
    set members {}
    foreach {role master_name offset} $cells {
      lappend members [list $::spare_prefix${index}_$role $master_name \
        [expr {[lindex $box 0] + $offset}] [lindex $box 1] $orient]
    }
    lappend clusters [list $index $zone $members]
  }
  return $clusters
}

# the list: one row a cell, lower left corner in um
proc spare_write_list {file clusters generator} {
  set out [open $file w]
  puts $out "# generated by $generator"
  puts $out "instance,master,cluster,x,y"
  foreach cluster $clusters {
    lassign $cluster index zone members
    foreach member $members {
      lassign $member name master x y
      puts $out "$name,$master,$index,[spare_um $x],[spare_um $y]"
    }
  }
  close $out
}

# the spares of a layout, found by name, as clusters for spare_write_list
proc spare_clusters_of_layout {} {
  set clusters [dict create]
  foreach inst [[spare_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^[string map {_ \\_} $::spare_prefix](\\d+)_" $name -> index]} continue
    lassign [$inst getLocation] x y
    dict lappend clusters $index [list $name [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  set result {}
  foreach index [lsort [dict keys $clusters]] {
    lappend result [list $index layout [lsort -index 0 [dict get $clusters $index]]]
  }
  return $result
}

proc spare_create {clusters} {
  set block [spare_block]
  set db [ord::get_db]
  set created 0
  foreach cluster $clusters {
    lassign $cluster index zone members
    set tie_name [lindex [lindex $members end] 0]
    set net [odb::dbNet_create $block ${tie_name}_net]
    $net setSigType SIGNAL
    set insts {}
    foreach member $members {
      lassign $member name master_name x y orient
      if {[$block findInst $name] ne "NULL"} {
        error "spare cell $name is in the design already"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      incr created
    }
    [[lindex $insts end] findITerm $::spare_tie_pin] connect $net
    foreach inst [lrange $insts 0 end-1] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    $net setDoNotTouch 1
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
  }
  global_connect
  return $created
}
