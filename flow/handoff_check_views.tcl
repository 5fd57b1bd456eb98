source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set views_dir [flow_setting VIEWS_DIR build/handoff/reva]
set work_dir [flow_setting WORK_DIR $views_dir/work]
set netlist $views_dir/$design_top.v
set mode [flow_setting MODE func]
set corner [flow_setting CORNER SS]
set view $views_dir/${design_top}_${mode}_$corner.lib
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set channel [open $netlist]
set netlist_text [read $channel]
close $channel

# ports of the block, from the netlist
set ports {}
set declarations {}
foreach line [split $netlist_text \n] {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    dict set ports $name $direction
    lappend declarations "  $direction $range $name;"
  } elseif {[dict size $ports] > 0} {
    break
  }
}

# arcs by pin, from the text of a view
proc view_arcs {path} {
  set channel [open $path]
  set arcs {}
  set pin ""
  set related ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    }
    regexp {^\s*related_pin : "([^"]+)"} $line -> related
    if {[regexp {^\s*timing_type : (\w+);} $line -> type] && $pin ne ""} {
      dict lappend arcs $pin [list $type $related]
    }
  }
  close $channel
  return $arcs
}

if {![file readable $view]} {
  fail "$mode $corner: $view is missing"
  puts "$mode $corner views: FAIL"
  exit 1
}

# Every data input that the block reads must have a setup and a hold arc, and each reset a
# setup arc (its hold is not checked). scan_en and test_mode are constant in both modes and have
# none.
set data_inputs {frag_* rate_* store_* reg_* scan_in}
set reset_inputs {gpu_rst_n cfg_rst_n}
set arcs [view_arcs $view]
set unread {}
set combinational {}
dict for {pin pin_arcs} $arcs {
  set port [regsub {\[\d+\]$} $pin ""]
  set types [lsort -unique [lmap arc $pin_arcs {lindex $arc 0}]]
  foreach arc $pin_arcs {
    lassign $arc type related
    if {$type eq "combinational"} {
      dict lappend combinational $related $pin
    }
  }
  set data 0
  foreach pattern $data_inputs {
    if {[string match $pattern $port] && [dict get $ports $port] eq "input"} {
      set data 1
    }
  }
  if {$data} {
    if {"setup_rising" in $types && "hold_rising" in $types} {
      continue
    }
    if {$types eq "" && [string first "($pin)" $netlist_text] < 0} {
      lappend unread $pin
      continue
    }
    fail "$mode $corner: $pin has the arcs {$types}, not setup and hold"
  } elseif {$port in $reset_inputs && "setup_rising" ni $types} {
    fail "$mode $corner: $pin has no setup arc"
  }
}
puts "$mode $corner: inputs without arcs, unread in the netlist: [join $unread { }]"
dict for {related pins} $combinational {
  set pins [lsort -unique $pins]
  set shown [lrange [lsort -dictionary $pins] 0 3]
  puts "$mode $corner: combinational arcs from $related to [llength $pins] outputs ([join $shown { }][expr {[llength $pins] > 4 ? " ..." : ""}])"
}

# top of one instance, every port wired straight to a top port of the same name
file mkdir $work_dir
set channel [open $work_dir/top.v w]
puts $channel "module handoff_top ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_top u_block ([join [lmap port [dict keys $ports] {string cat .$port ($port)}] {, }]);"
puts $channel "endmodule"
close $channel

# one corner a session, because with several loaded the timer takes every corner's clock
# insertion from the first view
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_liberty $view
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $views_dir/$design_top.lef
read_verilog $work_dir/top.v
link_design handoff_top

# the block's own boundary: inputs driven by BUFx2, 4 fF loads and an ideal clock edge at the
# clock pins, as the mean register arrival is measured
set gpu_period [flow_setting GPU_PERIOD 1000]
set periods [dict get [list func [list gpu_clk $gpu_period cfg_clk 10000] shift {gpu_clk 10000 cfg_clk 10000}] $mode]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ports of the figures, each bit timed on the clock of its arcs in the view
lassign [dict get {func {frag_valid store_data} shift {scan_in scan_out}} $mode] input_port output_port
dict for {pin pin_arcs} $arcs {
  set port [regsub {\[\d+\]$} $pin ""]
  set clock ""
  foreach arc $pin_arcs {
    if {[dict exists $periods [lindex $arc 1]]} {
      set clock [lindex $arc 1]
    }
  }
  if {$clock eq ""} {
    continue
  }
  if {$port eq $input_port} {
    set_input_delay -clock $clock 0 [get_ports $pin]
  } elseif {$port eq $output_port} {
    set_output_delay -clock $clock 0 [get_ports $pin]
  }
}

# figures
# the timer's own capture runs its script out of scope and drops its errors, so this one is used
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $output
}

proc internal_latency {clock} {
  set text [captured {report_clock_latency -include_internal_latency -clocks $clock}]
  if {![regexp {([-\d.]+)\s+([-\d.]+) internal clock latency} $text -> early late]} {
    error "no internal latency of $clock"
  }
  return [format "%.1f to %.1f" $early $late]
}

# the worst of the paths that the timer gives, one for each clock
proc path_figure {side field args} {
  set path_ends [find_timing_paths -path_delay $side {*}$args]
  if {$path_ends eq ""} {
    fail "no $side path [join $args]"
    return 0.0
  }
  set worst [lindex $path_ends 0]
  foreach path_end $path_ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return [format %.1f [sta::time_sta_ui [$worst $field]]]
}

set early [path_figure min data_arrival_time -to [get_ports $output_port*]]
set late [path_figure max data_arrival_time -to [get_ports $output_port*]]
set setup [path_figure max margin -from [get_ports $input_port*]]
set hold [path_figure min margin -from [get_ports $input_port*]]
puts "$mode $corner: gpu_clk insertion [internal_latency gpu_clk] ps, cfg_clk insertion [internal_latency cfg_clk] ps"
puts "$mode $corner: $output_port clock-to-output $early to $late ps, $input_port setup $setup ps and hold $hold ps"

# the fast view must not carry the slow corner's clock-to-output
set channel [open $work_dir/clock_to_output_${mode}_$corner w]
puts $channel $late
close $channel
set known {}
foreach name {SS TT FF} {
  if {[file readable $work_dir/clock_to_output_${mode}_$name]} {
    set channel [open $work_dir/clock_to_output_${mode}_$name]
    dict set known $name [string trim [read $channel]]
    close $channel
  }
}
if {[dict size $known] == 3} {
  lassign [dict values $known] slow typical fast
  if {!($fast < $typical && $typical < $slow)} {
    fail "$mode: $output_port clock-to-output does not fall from SS to FF: $slow, $typical, $fast ps"
  }
}

puts "$mode $corner views: [expr {$failures ? "FAIL" : "ok"}]"
exit [expr {$failures > 0}]
