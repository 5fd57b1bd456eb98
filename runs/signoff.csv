name,figure,value
idrija_cpr,bench_drain_cycles,256
idrija_cpr,bench_fill_cycles,128
idrija_cpr,bench_latency_cycles,12
idrija_cpr,cell_area_um2,10716.2
idrija_cpr,core_area_um2,30684.5
idrija_cpr,die_area_um2,32223
idrija_cpr,excepted_endpoints,1320
idrija_cpr,exceptions,26
idrija_cpr,hold_slack_ns,0.007703
idrija_cpr,max_delays_ns,23
idrija_cpr,period_ns,1
idrija_cpr,power_mw,141.013
idrija_cpr,setup_slack_ns,0.010838
idrija_cpr,synth_cells,54688
idrija_cpr,timed_endpoints,52959
idrija_cpr,wire_length_um,801950
idrija_cpr-revb,bench_drain_cycles,256
idrija_cpr-revb,bench_fill_cycles,128
idrija_cpr-revb,bench_latency_cycles,12
idrija_cpr-revb,cell_area_um2,10751.6
idrija_cpr-revb,core_area_um2,30684.5
idrija_cpr-revb,die_area_um2,32223
idrija_cpr-revb,eco_touched_pct,1.68215
idrija_cpr-revb,excepted_endpoints,1320
idrija_cpr-revb,exceptions,26
idrija_cpr-revb,hold_slack_ns,0.00504
idrija_cpr-revb,max_delays_ns,23
idrija_cpr-revb,period_ns,1
idrija_cpr-revb,power_mw,141.035
idrija_cpr-revb,setup_slack_ns,0.008969
idrija_cpr-revb,synth_cells,54688
idrija_cpr-revb,timed_endpoints,52959
idrija_cpr-revb,wire_length_um,802530
