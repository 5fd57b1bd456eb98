source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set layout [flow_setting LAYOUT $results_dir/final.odb]
set spef_prefix [flow_setting SPEF_PREFIX build/signoff/$design_top/parasitics/]
set mode_sdc [flow_setting MODE_SDC constraints/func.sdc]
set standalone_sdc [flow_setting STANDALONE_SDC build/handoff/reva/func.sdc]
set model_sdc [flow_setting MODEL_SDC ""]
set corners {SS TT FF}

# layout, corners and parasitics
# the parasitics go in ahead of the constraints, because the port delays are resolved against
# the clock arrivals while the file is read
read_db $layout
define_corners {*}$corners
foreach corner $corners {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
foreach corner $corners {
  read_spef -corner $corner $spef_prefix$corner.spef
}
set ::clock_tree_built 1

# recorder
# The mode's file runs in an interpreter of its own, in which every constraint command is
# written out with its words resolved and is then applied to the layout here. Object queries
# come back as their own text, so the written file queries the objects again when it is read.
set object_queries {
  all_clocks all_inputs all_outputs all_registers current_design
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
}
set query_texts {}
set records {}
set reference_pins {}

proc sdc_word {word} {
  if {[dict exists $::query_texts $word]} {
    return $word
  }
  return [list $word]
}

proc sdc_line {words} {
  return [join [lmap word $words {sdc_word $word}]]
}

proc record_command {name args} {
  set words [list $name {*}$args]
  if {$name in $::object_queries} {
    set text "\[[sdc_line $words]\]"
    dict set ::query_texts $text 1
    return $text
  }
  lappend ::records [list command $words]
  uplevel #0 [sdc_line $words]
  return ""
}

# arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# a clock pin reached from the port over buffers and inverters only
proc ungated {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set name [get_full_name $net]
    if {[dict exists $::net_ungated $name]} {
      return [dict get $::net_ungated $name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set result 1
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set result 0
      break
    }
    set net [get_nets -of_objects $inputs]
  }
  dict set ::net_ungated [get_full_name [get_nets -of_objects $pin]] $result
  return $result
}
set net_ungated {}

# The port delays count from the mean register arrival that the sign-off command's
# mean_clock_arrival gives at each corner, and refer to the register clock pin that its
# at_mean_arrival finds nearest that mean at every corner. With UNGATED_REFERENCE set, the pin is taken from registers that no clock gate
# drives instead: in shift mode the open-source timer passes no rising edge through a gate
# whose test enable is held at 1, and a port delay that refers to a gated register is then
# lost without a warning.
set ungated_reference [flow_setting UNGATED_REFERENCE 0]

proc record_mean_arrival {clock} {
  set means {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  set best ""
  if {!$::ungated_reference} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
      set best [lindex $words $index+1]
    }
  } else {
    set best_offset 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro] || ![ungated $pin]} {
        continue
      }
      set offset 0.0
      dict for {corner mean} $means {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          set offset ""
          break
        }
        set offset [expr {max($offset, abs($arrival - $mean))}]
      }
      if {$offset ne "" && ($best eq "" || $offset < $best_offset)} {
        set best $pin
        set best_offset $offset
      }
    }
  }
  if {$best eq ""} {
    error "no reference register found for $clock"
  }
  set pin_name [get_full_name $best]
  set text "\[get_pins [list $pin_name]\]"
  dict set ::query_texts $text 1
  set arrivals [dict map {corner mean} $means {clock_arrival $best $clock $corner}]
  dict set ::reference_pins $clock [list $pin_name $means $arrivals]
  return [list -clock $clock -reference_pin $text]
}

proc record_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set chunk ""
  foreach line [split $text \n] {
    append chunk $line \n
    if {![info complete $chunk]} {
      continue
    }
    set trimmed [string trim $chunk]
    if {$trimmed eq ""} {
      lappend ::records [list blank]
    } elseif {[string index $trimmed 0] eq "#"} {
      lappend ::records [list comment [string trimright $chunk]]
    } else {
      $::recorder eval $chunk
    }
    set chunk ""
  }
}

# files of the project are written out in line, and a file from outside it (the sign-off
# command's port budget procedures) is only sourced here
proc record_source {path} {
  set full_path [file normalize $path]
  if {[string match "[pwd]/*" $full_path]} {
    record_file $path
  } else {
    uplevel #0 [list source $path]
  }
  return ""
}

set recorder [interp create]
$recorder eval {
  rename unknown ""
  rename source ""
}
$recorder alias unknown record_command
$recorder alias source record_source
$recorder alias at_mean_arrival record_mean_arrival
$recorder alias mean_clock_arrival mean_clock_arrival
record_file $mode_sdc

# output
# propagated clocks go in after the last clock, since the file describes the routed block
set last_clock -1
for {set index 0} {$index < [llength $records]} {incr index} {
  lassign [lindex $records $index] kind words
  if {$kind eq "command" && [lindex $words 0] in {create_clock create_generated_clock}} {
    set last_clock $index
  }
}
if {$last_clock < 0} {
  error "$mode_sdc creates no clock"
}
set propagated [list command {set_propagated_clock {[all_clocks]}}]
dict set query_texts {[all_clocks]} 1
set records [linsert $records $last_clock+1 $propagated]

proc write_records {path model} {
  set channel [open $path w]
  puts $channel "# $::design_top, [file rootname [file tail $::mode_sdc]] mode, written from $::mode_sdc for the routed layout"
  dict for {clock reference} $::reference_pins {
    lassign $reference pin_name means arrivals
    set offset [tcl::mathfunc::max {*}[lmap corner [dict keys $means] {
      expr {abs([dict get $arrivals $corner] - [dict get $means $corner])}
    }]]
    puts $channel [format "# %s port delays count from %s, within %.1f ps of the mean register arrival at %s" \
      $clock $pin_name $offset [join [dict keys $means] {, }]]
  }
  if {$model} {
    puts $channel "# for the timing views, the clock ports have no driving cell"
  }
  set gap 1
  foreach record $::records {
    lassign $record kind value
    if {$kind eq "blank"} {
      set gap 1
      continue
    }
    if {$gap} {
      puts $channel ""
      set gap 0
    }
    if {$kind eq "comment"} {
      puts $channel $value
      continue
    }
    if {$model && [lindex $value 0] eq "set_driving_cell"} {
      set index [lsearch -exact $value {[all_inputs]}]
      if {$index < 0} {
        close $channel
        error "cannot take the clock ports out of: [sdc_line $value]"
      }
      lset value $index {[all_inputs -no_clocks]}
      dict set ::query_texts {[all_inputs -no_clocks]} 1
    }
    puts $channel [sdc_line $value]
  }
  close $channel
}

write_records $standalone_sdc 0
if {$model_sdc ne ""} {
  write_records $model_sdc 1
}

# reference pins against the mean register arrival at each corner
dict for {clock reference} $reference_pins {
  lassign $reference pin_name means arrivals
  dict for {corner mean} $means {
    puts [format "%s %s: mean register arrival %.1f ps, %s %.1f ps" $clock $corner \
      $mean $pin_name [dict get $arrivals $corner]]
  }
}
puts "wrote $standalone_sdc"
