source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $reports_dir

read_db $results_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster $scan_tie_cell]

# swap every flop to its scan twin, which keeps D, CLK and QN; the twin has two
# more pins, so the flop is made anew under its own name
set scan_flops {}
set async_flops {}
set foreign {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    lappend scan_flops $name
  } elseif {[regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> base] && $base in $scan_async_flops} {
    lappend async_flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend foreign "[$inst getName] ($master_name)"
  }
}
if {[llength $foreign] > 0} {
  error "flops without a scan twin: [lrange $foreign 0 9]"
}

# only the two asynchronous flops of each reset synchronizer stay as they are
if {[llength $async_flops] != 4} {
  error "expected 4 asynchronous reset synchronizer flops, found [llength $async_flops]: $async_flops"
}

# SI is tied low until the chains are stitched after placement. One tie cell serves
# a few dozen flops of one module, and dont_touch keeps repair from giving every
# flop a tie cell of its own, which the stitching would only remove again.
set groups [dict create]
foreach name [lsort -dictionary $scan_flops] {
  set module ""
  regexp {^(.*)\.[^.]*$} $name -> module
  dict lappend groups $module $name
}
set tie_count 0
dict for {module names} $groups {
  for {set first 0} {$first < [llength $names]} {incr first $scan_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
    set net [odb::dbNet_create $block scan_tie_$tie_count]
    [$tie findITerm $scan_tie_pin] connect $net
    foreach name [lrange $names $first [expr {$first + $scan_tie_fanout - 1}]] {
      [[$block findInst $name] findITerm SI] connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr tie_count
  }
}

set report [open $reports_dir/scan_swap.rpt w]
puts $report "scan flops [llength $scan_flops], SE on $scan_enable_port, SI tied low by $tie_count $scan_tie_cell"
puts $report "asynchronous reset synchronizer flops left: [join $async_flops {, }]"
close $report
puts [exec cat $reports_dir/scan_swap.rpt]

write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
