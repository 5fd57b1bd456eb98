set settings [dict create out build/synth top idrija_cpr sdc constraints/func.sdc threads 4 slots ""]
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
set out [dict get $settings out]
set top [dict get $settings top]
set platform [dict get $settings platform]
file mkdir $out
set_thread_count [dict get $settings threads]

# slow corner libraries
# the first threshold read gives the flops and, in layout, the clock buffers.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# cell choice
# flops stay plain rising-edge DFFHQN of the first threshold, so that layout can swap each for its
# scan twin (SDFH, QN only). DFFHQx4 has no scan twin. scan flops and latches are barred, and clock
# gates come only from the source. the small and odd-size cells are barred as in the layout flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFL* DHL* DLL* DFFHQx4*
    DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_L DFFASRHQN*_ASAP7_75t_SL
}

# design
set parameters {}
if {[dict get $settings slots] ne ""} {
    lappend parameters -parameter SLOTS=[dict get $settings slots]
}
read_rtl -top $top {*}$parameters $sources

# registers
# constant, equal and complementary registers stay as written, so that the netlist pairs register
# for register with the RTL in sign-off and in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# port budgets count from the registers' mean clock arrival, so the clock tree's depth must not be
# credited to input paths: clocks are taken as ideal here.
set_clock_latency 0 [all_clocks]

# The fragment inputs' paths into the registered ready and its slot-cycle count are the longest
# of the block, and their registers sit on a short branch of the clock tree, so the routed design
# gives them less than the ideal-clock estimate (run R4: -0.1 ps at sign-off). Synthesis times
# them 50 ps tighter than the constraints do, which give them 35% of the gpu_clk period.
set frag_input_delay [expr {0.35 * [get_property [get_clocks gpu_clk] period] + 50}]
set_input_delay -clock gpu_clk -max $frag_input_delay [get_ports {frag_valid frag_store frag_lane_valid* frag_color* frag_coverage* frag_x* frag_y* frag_rate*}]

synthesize -stages $out/stages

# results
# the estimate's paths count the buffers that layout adds. the checks after them time the netlist as
# written, with ideal clocks and without those buffers, so wide nets show slack that layout recovers.
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/timing.rpt
report_checks -path_count 10 -format end >> $out/timing.rpt
report_checks -path_count 10 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance > $out/electrical.rpt

# threshold mix
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set report [open $out/threshold.rpt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

# the specification caps SLVT at 35% of the standard cells.
if {$slvt_share > 0.35} {
    puts stderr [format "SLVT share %.1f%% is over the 35%% limit" [expr {100 * $slvt_share}]]
    exit 1
}
