source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set views_dir [flow_setting VIEWS_DIR build/handoff/reva]
set work_dir [flow_setting WORK_DIR $views_dir/work]
set netlist $views_dir/$design_top.v
set corner [flow_setting CORNER SS]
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

# Every data input that the block reads must have a setup and a hold arc, and each reset a
# setup arc (its hold is not checked). scan_en and test_mode are constant in func and have none.
set data_inputs {frag_* rate_* store_* reg_* scan_in}
set reset_inputs {gpu_rst_n cfg_rst_n}
set arcs [view_arcs $views_dir/${design_top}_$corner.lib]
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
    fail "$corner: $pin has the arcs {$types}, not setup and hold"
  } elseif {$port in $reset_inputs && "setup_rising" ni $types} {
    fail "$corner: $pin has no setup arc"
  }
}
puts "$corner: inputs without arcs, unread in the netlist: [join $unread { }]"
dict for {related pins} $combinational {
  set pins [lsort -unique $pins]
  set shown [lrange [lsort -dictionary $pins] 0 3]
  puts "$corner: combinational arcs from $related to [llength $pins] outputs ([join $shown { }][expr {[llength $pins] > 4 ? " ..." : ""}])"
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
read_liberty $views_dir/${design_top}_$corner.lib
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $views_dir/$design_top.lef
read_verilog $work_dir/top.v
link_design handoff_top

# the block's own boundary: inputs driven by BUFx2, 4 fF loads and an ideal clock edge at the
# clock pins, as the mean register arrival is measured
create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_input_delay -clock gpu_clk 0 [get_ports frag_valid]
set_output_delay -clock gpu_clk 0 [get_ports store_data*]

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

proc path_figure {side field args} {
  set path_end [find_timing_paths -path_delay $side {*}$args]
  if {$path_end eq ""} {
    fail "no $side path [join $args]"
    return 0.0
  }
  return [format %.1f [sta::time_sta_ui [$path_end $field]]]
}

set early [path_figure min data_arrival_time -to [get_ports store_data*]]
set late [path_figure max data_arrival_time -to [get_ports store_data*]]
set setup [path_figure max margin -from [get_ports frag_valid]]
set hold [path_figure min margin -from [get_ports frag_valid]]
puts "$corner: gpu_clk insertion [internal_latency gpu_clk] ps, cfg_clk insertion [internal_latency cfg_clk] ps"
puts "$corner: store_data clock-to-output $early to $late ps, frag_valid setup $setup ps and hold $hold ps"

# the fast view must not carry the slow corner's clock-to-output
set channel [open $work_dir/clock_to_output_$corner w]
puts $channel $late
close $channel
set known {}
foreach name {SS TT FF} {
  if {[file readable $work_dir/clock_to_output_$name]} {
    set channel [open $work_dir/clock_to_output_$name]
    dict set known $name [string trim [read $channel]]
    close $channel
  }
}
if {[dict size $known] == 3} {
  lassign [dict values $known] slow typical fast
  if {!($fast < $typical && $typical < $slow)} {
    fail "store_data clock-to-output does not fall from SS to FF: $slow, $typical, $fast ps"
  }
}

puts "$corner views: [expr {$failures ? "FAIL" : "ok"}]"
exit [expr {$failures > 0}]
