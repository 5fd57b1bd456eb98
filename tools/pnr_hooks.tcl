# steps for which the flow uses the router's own options; the flow's scripts call these procs

# legalizes only the cells that moved or are new, where the plain legalizer reruns every row
proc flow_legalize {} {
  detailed_placement -use_diamond_legalizer
}

# a buffer-only clock tree with a bound on sink slew and on skew
proc flow_clock_tree {buffers root_buffer sink_slew_ps skew_ps} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_sink_slew $sink_slew_ps -max_skew $skew_ps -no_inverters
}

# extraction that goes on past a wire that does not reach its pin, so that timing still reports
proc flow_extract {rules_file} {
  extract_parasitics -ext_model_file $rules_file -allow_connection_faults
}
