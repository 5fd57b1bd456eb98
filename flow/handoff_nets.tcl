source [file join [file dirname [info script]] settings.tcl]

set layout [flow_setting LAYOUT $results_dir/final.odb]
set net_list [flow_setting NET_LIST build/handoff/reva/work/nets.txt]

read_db $layout
set block [ord::get_db_block]

# one line a signal net: its name, then its ports and its cell pins with their cells, in any order
set out [open $net_list w]
puts $out "design [$block getName]"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    lappend pins "[$inst getName]:[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
  }
  puts $out [join [concat [list [$net getName]] $pins] \t]
  incr count
}
close $out
puts "signal nets of [$block getName] in $layout: $count"
