source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set netlist [flow_setting NETLIST build/handoff/reva/$design_top.v]
set sdc [flow_setting SDC build/handoff/reva/func.sdc]
set plain [flow_setting PLAIN 1]
set setup_file [flow_setting SETUP_FILE ""]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# plain constraint commands only
# a file that sets variables, defines or sources anything, or calls a procedure of its own
# needs more than the timer to read it
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_network set_input_delay set_input_transition set_load set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_sense set_timing_derate
}
set commands 0
if {$plain} {
  set channel [open $sdc]
  set chunk ""
  foreach line [split [read $channel] \n] {
    append chunk $line \n
    if {![info complete $chunk]} {
      continue
    }
    set trimmed [string trim $chunk]
    set chunk ""
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      continue
    }
    incr commands
    regexp {^(\S+)} $trimmed -> name
    if {$name ni $sdc_commands} {
      fail "$sdc: $name is not a plain constraint command"
    }
  }
  close $channel
}

# netlist at the slow corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# every object must match
# the timer's own capture runs its script out of scope and drops its errors, so this one is used
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$status} {
    append output "\nError: $message"
  }
  return $output
}

foreach line [split [captured {read_sdc $sdc}] \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "read_sdc: $line"
  }
}

# the sign-off times the routed block with propagated clocks, and so the comparison does
set_propagated_clock [all_clocks]

# What check_setup leaves open is written out for comparison with the project's own file.
# In shift mode the timer leaves every register behind a clock gate untimed, because a gate
# whose test enable is held at 1 passes no rising edge in it, so an open item alone is no fault.
set problems [string trim [captured {check_setup -verbose}]]
if {$setup_file ne ""} {
  set channel [open $setup_file w]
  puts $channel $problems
  close $channel
}
foreach line [split $problems \n] {
  if {[string match Warning:* $line]} {
    puts "check_setup: [string range $line 9 end]"
  }
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
}

puts "[file tail $sdc]: $commands commands, [llength [all_clocks]] clocks, [expr {$failures ? "FAIL" : "ok"}]"
exit [expr {$failures > 0}]
