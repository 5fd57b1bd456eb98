# median position of each pipeline stage's registers in a layout
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [flow_setting STAGE_LAYOUT $results_dir/4_place.odb]
set stages {
  frag_in_c0 {^u_frag_in\.c0_q}
  rate_record {^u_rate\.record}
  expand_c2 {^u_expand\.c2_}
  xbar_c3 {^u_xbar\.c3_}
  xbar_c4 {^u_xbar\.c4_}
  merge_c4 {^u_merge\.c4_}
  merge_c5 {^u_merge\.c5_}
}

if {![file readable $layout]} {
  error "cannot read $layout"
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set xs [dict create]
set ys [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {stage pattern} $stages {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      dict lappend xs $stage [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict lappend ys $stage [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
}

puts [format "%-12s %6s %8s %8s" stage flops x_um y_um]
set missing 0
foreach {stage pattern} $stages {
  if {![dict exists $xs $stage]} {
    puts "FAIL $stage: no register matches $pattern"
    incr missing
    continue
  }
  puts [format "%-12s %6d %8.1f %8.1f" $stage [llength [dict get $xs $stage]] \
    [median [dict get $xs $stage]] [median [dict get $ys $stage]]]
}
if {$missing} {
  exit 1
}
