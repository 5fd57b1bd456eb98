name,figure,value
idrija_cpr,bench_drain_cycles,256
idrija_cpr,bench_fill_cycles,128
idrija_cpr,bench_latency_cycles,12
idrija_cpr,cell_area_um2,10623.3
idrija_cpr,core_area_um2,30684.5
idrija_cpr,die_area_um2,32223
idrija_cpr,excepted_endpoints,1330
idrija_cpr,exceptions,26
idrija_cpr,hold_slack_ns,0.006987
idrija_cpr,max_delays_ns,23
idrija_cpr,period_ns,1
idrija_cpr,power_mw,140.977
idrija_cpr,setup_slack_ns,0.021379
idrija_cpr,synth_cells,54550
idrija_cpr,timed_endpoints,52983
idrija_cpr,wire_length_um,797601
idrija_cpr-revb,bench_drain_cycles,256
idrija_cpr-revb,bench_fill_cycles,128
idrija_cpr-revb,bench_latency_cycles,12
idrija_cpr-revb,cell_area_um2,10666.4
idrija_cpr-revb,core_area_um2,30684.5
idrija_cpr-revb,die_area_um2,32223
idrija_cpr-revb,eco_touched_pct,1.64722
idrija_cpr-revb,excepted_endpoints,1330
idrija_cpr-revb,exceptions,26
idrija_cpr-revb,hold_slack_ns,0.0051
idrija_cpr-revb,max_delays_ns,23
idrija_cpr-revb,period_ns,1
idrija_cpr-revb,power_mw,141.001
idrija_cpr-revb,setup_slack_ns,0.020158
idrija_cpr-revb,synth_cells,54550
idrija_cpr-revb,timed_endpoints,52983
idrija_cpr-revb,wire_length_um,798234
idrija_cpr_fast,bench_drain_cycles,256
idrija_cpr_fast,bench_fill_cycles,128
idrija_cpr_fast,bench_latency_cycles,12
idrija_cpr_fast,cell_area_um2,11832.2
idrija_cpr_fast,core_area_um2,30684.5
idrija_cpr_fast,die_area_um2,32223
idrija_cpr_fast,excepted_endpoints,1330
idrija_cpr_fast,exceptions,26
idrija_cpr_fast,hold_slack_ns,0.004335
idrija_cpr_fast,max_delays_ns,23.9
idrija_cpr_fast,period_ns,0.9
idrija_cpr_fast,power_mw,157.518
idrija_cpr_fast,setup_slack_ns,0.016145
idrija_cpr_fast,synth_cells,55821
idrija_cpr_fast,timed_endpoints,52983
idrija_cpr_fast,wire_length_um,834632
