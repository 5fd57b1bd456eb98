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

# setup and hold repair on a routed database. The logic stays as it is (no pin swaps, no rebuilt
# cones), and the repair neither moves cells along its paths nor places a crowded die again, so
# new and resized cells are left to the legalizer. An upsized cell can still push a neighbour
# aside by a site or two. Hold repair pads only the ends that miss the margin: by default it also
# pads ends that just meet it, which took 1,007 delay cells for three failing ends.
proc flow_eco_setup {margin} {
  set_opt_config -keep_logic 1
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}

proc flow_eco_hold {margin} {
  set_opt_config -keep_logic 1
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# setup repair on a routed database that may size, buffer and restructure freely, and values a
# slack gain over the area it costs more than the default does
proc flow_full_setup {margin} {
  set_opt_config -area_per_period 20
  repair_timing -setup -setup_margin $margin
}
