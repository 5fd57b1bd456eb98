source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [flow_setting LAYOUT_DEF $results_dir/5_stitch.def]
set spef_ss [flow_setting SPEF_SS ""]
set spef_ff [flow_setting SPEF_FF ""]
set report_dir [flow_setting ECO_REPORT_DIR $reports_dir]

# revision B figures
set transition_limit 100.0
set hold_slack_limit 10.0
set touch_limit 3.0

foreach file [concat [list $layout_def $sdc_file] $spef_ss $spef_ff] {
  if {![file readable $file]} {
    puts "eco estimate: cannot read $file"
    exit 1
  }
}
file mkdir $report_dir
set_thread_count [expr {min($thread_count, 4)}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_def $layout_def
read_sdc $sdc_file

# a clock tree is there once a clock port drives buffers or inverters
set block [ord::get_db_block]
set tree 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
      }
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

if {$spef_ss ne "" && $spef_ff ne ""} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# data nets over the transition limit at SS; clock pins keep their own, lower limit
set_max_transition $transition_limit [current_design]
set slew_report $report_dir/eco_transition.rpt
report_check_types -max_slew -violators -corner ss > $slew_report
set slow_nets [dict create]
set channel [open $slew_report]
while {[gets $channel line] >= 0} {
  if {![regexp {\((VIOLATED|MET)\)} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    puts "eco estimate: unparsed line in $slew_report: $line"
    exit 1
  }
  if {$limit != $transition_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    set net [get_nets -quiet $pin]
  }
  if {$net eq ""} {
    puts "eco estimate: no net for $pin"
    exit 1
  }
  dict set slow_nets [get_full_name $net] 1
}
close $channel

# hold endpoints under the slack limit at FF
set hold_report $report_dir/eco_hold.rpt
report_checks -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_slack_limit -format end > $hold_report
set hold_endpoints [dict create]
set channel [open $hold_report]
while {[gets $channel line] >= 0} {
  if {![regexp {\((VIOLATED|MET)\)} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+) \(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((VIOLATED|MET)\)} $line -> endpoint]} {
    puts "eco estimate: unparsed line in $hold_report: $line"
    exit 1
  }
  dict set hold_endpoints $endpoint 1
}
close $channel

# each slow net and each hold endpoint is taken to touch one instance
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr instances
  }
}
set touched [expr {[dict size $slow_nets] + [dict size $hold_endpoints]}]
set share [expr {100.0 * $touched / $instances}]

puts "eco estimate on $layout_def with $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}]"
puts "data nets over $transition_limit ps at SS: [dict size $slow_nets]"
puts "hold endpoints under $hold_slack_limit ps at FF: [dict size $hold_endpoints]"
puts "touched instances: $touched of $instances, [format %.2f $share] %, against $touch_limit %\
  ([expr {$share <= $touch_limit ? "within" : "over"}])"
