source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [flow_setting LAYOUT build/pnr/final.def]
set corner [flow_setting CORNER SS]
set mode [flow_setting MODE func]
set spef [flow_setting SPEF ""]
set limit [flow_setting CLOCK_SLEW_LIMIT 60]
set_thread_count [flow_setting NUM_CORES 4]

if {$corner ni {SS TT FF}} {
  error "clock slew: unknown corner $corner"
}
set mode_sdc $sdc_dir/$mode.sdc
foreach file [list $layout $mode_sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    error "clock slew: cannot read $file"
  }
}

# layout and the corner's libraries
# the memories have a typical view only, which serves every corner
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file readable $lib]} {
    error "clock slew: no $corner library $lib"
  }
  read_liberty $lib
}
if {[file extension $layout] ne ".odb"} {
  read_def $layout
}
set block [ord::get_db_block]

# constraints as a session after the tree reads them
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} elseif {$routed} {
  # the extractor's result reaches the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  set status [catch {read_spef $extracted} message]
  file delete $extracted
  if {$status} {
    error $message
  }
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clock networks
# each clock is followed from its source over every net, and on through any cell whose
# output the timer counts as clock network, so buffers, clock gates and muxes are passed
# and the walk stops at the clock pins of flops and memories
proc driven_nets {pin} {
  if {![get_property $pin is_port]} {
    return [get_nets -quiet -of_objects $pin]
  }
  set bterm [$::block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  return [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
}

proc clock_network_pins {clock} {
  set found {}
  set drivers [get_property $clock sources]
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set driver [lindex $drivers $index]
    dict set found [get_full_name $driver] $driver
    foreach net [driven_nets $driver] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $found $name]} continue
        dict set found $name $load
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[sta::is_clock $output] && ![dict exists $found [get_full_name $output]]} {
            lappend drivers $output
          }
        }
      }
    }
  }
  return $found
}

set slews {}
set pins {}
set pin_clocks {}
foreach clock [all_clocks] {
  dict for {name pin} [clock_network_pins $clock] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict set slews $name $slew
    dict set pins $name $pin
    dict lappend pin_clocks $name [get_name $clock]
  }
}

# every clock pin of the Liberty views must have been reached
set clock_ports {}
foreach lib_cell [get_lib_cells */*] {
  foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
      dict lappend clock_ports [get_name $lib_cell] [get_name $lib_pin]
    }
  }
}
set missed {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![dict exists $clock_ports $reference]} continue
  foreach port [dict get $clock_ports $reference] {
    set name [get_full_name $cell]/$port
    if {![dict exists $slews $name]} {
      lappend missed $name
    }
  }
}

# result
set over {}
set worst 0.0
set worst_pin none
dict set pin_clocks none {}
dict for {name slew} $slews {
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
set clock_counts {}
set empty {}
foreach clock [all_clocks] {
  set count 0
  dict for {name clocks} $pin_clocks {
    if {[get_name $clock] in $clocks} {
      incr count
    }
  }
  lappend clock_counts "[get_name $clock] $count"
  if {$count <= [llength [get_property $clock sources]]} {
    lappend empty [get_name $clock]
  }
}

# worst pins with their nets
proc net_of_pin {pin} {
  if {[get_property $pin is_port]} {
    return [lindex [driven_nets $pin] 0]
  }
  return [get_nets -quiet -of_objects $pin]
}

proc wire_length {net} {
  set name [get_full_name $net]
  set dbnet [$::block findNet $name]
  if {$dbnet eq "NULL"} {
    return "no wire"
  }
  if {[$dbnet getWire] ne "NULL"} {
    with_output_to_variable text [list report_wire_length -net $name -detailed_route]
    if {[regexp {wire length: ([\d.]+) *um} $text -> length]} {
      return [format "wire %.0f um" $length]
    }
  }
  # an unrouted net gives the half perimeter of its pins
  set box [$dbnet getTermBBox]
  return [format "span %.0f um" [expr {([$box dx] + [$box dy]) / double([$::block getDbUnitsPerMicron])}]]
}

proc pin_place {pin} {
  set net [net_of_pin $pin]
  if {$net eq ""} {
    return "no net"
  }
  set drivers {}
  set fanout 0
  foreach net_pin [get_pins -quiet -of_objects $net] {
    if {[get_property $net_pin direction] eq "output"} {
      lappend drivers "[get_full_name $net_pin] ([get_property [get_cells -of_objects $net_pin] ref_name])"
    } else {
      incr fanout
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers "port [get_full_name $port]"
    } else {
      incr fanout
    }
  }
  if {[llength $drivers] == 0} {
    set drivers {none}
  }
  return [format "net %s, driver %s, fanout %d, %s" [get_full_name $net] [join $drivers " "] $fanout [wire_length $net]]
}

set worst_count [flow_setting CLOCK_SLEW_WORST 10]
set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]

set failed [expr {[llength $over] > 0 || [dict size $slews] == 0 || [llength $missed] > 0 || [llength $empty] > 0}]
puts [format "%s %s: %d clock pins (%s), worst %.1f ps at %s (%s), %d over %s ps, parasitics %s: %s" \
  $corner $mode [dict size $slews] [join $clock_counts ", "] $worst $worst_pin \
  [join [dict get $pin_clocks $worst_pin] " "] [llength $over] $limit $parasitics [expr {$failed ? "FAIL" : "ok"}]]
foreach {name slew} [lrange $ranked 0 [expr {2 * $worst_count - 1}]] {
  puts [format "  worst %s %s: %.1f ps at %s (%s), %s" $corner $mode $slew $name \
    [join [dict get $pin_clocks $name] " "] [pin_place [dict get $pins $name]]]
}
foreach item [lsort -real -decreasing -index 1 $over] {
  lassign $item name slew
  puts [format "  over %s %s: %.1f ps at %s (%s)" $corner $mode $slew $name [join [dict get $pin_clocks $name] " "]]
}
foreach name [lrange [lsort $missed] 0 19] {
  puts "  unreached $corner $mode: $name lies on no clock network"
}
if {[llength $missed] > 20} {
  puts "  unreached $corner $mode: [llength $missed] clock pins in all"
}
foreach name $empty {
  puts "  empty $corner $mode: $name reaches no pin beyond its source"
}
if {[dict size $slews] == 0} {
  puts "  empty $corner $mode: no clock pin found"
}
exit $failed
