name,figure,value
idrija_cpr,bench_drain_cycles,256
idrija_cpr,bench_fill_cycles,128
idrija_cpr,bench_latency_cycles,12
idrija_cpr,cell_area_um2,10854.6
idrija_cpr,core_area_um2,30684.5
idrija_cpr,die_area_um2,32223
idrija_cpr,excepted_endpoints,1330
idrija_cpr,exceptions,26
idrija_cpr,hold_slack_ns,0.006723
idrija_cpr,max_delays_ns,23
idrija_cpr,period_ns,1
idrija_cpr,power_mw,141.068
idrija_cpr,setup_slack_ns,0.013506
idrija_cpr,synth_cells,54550
idrija_cpr,timed_endpoints,52983
idrija_cpr,wire_length_um,824210
idrija_cpr-revb,bench_drain_cycles,256
idrija_cpr-revb,bench_fill_cycles,128
idrija_cpr-revb,bench_latency_cycles,12
idrija_cpr-revb,cell_area_um2,10901.8
idrija_cpr-revb,core_area_um2,30684.5
idrija_cpr-revb,die_area_um2,32223
idrija_cpr-revb,eco_touched_pct,1.73696
idrija_cpr-revb,excepted_endpoints,1330
idrija_cpr-revb,exceptions,26
idrija_cpr-revb,hold_slack_ns,0.004635
idrija_cpr-revb,max_delays_ns,23
idrija_cpr-revb,period_ns,1
idrija_cpr-revb,power_mw,141.092
idrija_cpr-revb,setup_slack_ns,0.014571
idrija_cpr-revb,synth_cells,54550
idrija_cpr-revb,timed_endpoints,52983
idrija_cpr-revb,wire_length_um,824826
idrija_cpr-revc,bench_drain_cycles,256
idrija_cpr-revc,bench_fill_cycles,128
idrija_cpr-revc,bench_latency_cycles,12
idrija_cpr-revc,cell_area_um2,10901.8
idrija_cpr-revc,core_area_um2,30684.5
idrija_cpr-revc,die_area_um2,32223
idrija_cpr-revc,excepted_endpoints,1330
idrija_cpr-revc,exceptions,26
idrija_cpr-revc,hold_slack_ns,0.005026
idrija_cpr-revc,max_delays_ns,23
idrija_cpr-revc,period_ns,1
idrija_cpr-revc,power_mw,141.092
idrija_cpr-revc,setup_slack_ns,0.015989
idrija_cpr-revc,synth_cells,54573
idrija_cpr-revc,timed_endpoints,52983
idrija_cpr-revc,wire_length_um,825241
idrija_cpr_fast,bench_drain_cycles,256
idrija_cpr_fast,bench_fill_cycles,128
idrija_cpr_fast,bench_latency_cycles,12
idrija_cpr_fast,cell_area_um2,11997.2
idrija_cpr_fast,core_area_um2,30684.5
idrija_cpr_fast,die_area_um2,32223
idrija_cpr_fast,excepted_endpoints,1330
idrija_cpr_fast,exceptions,26
idrija_cpr_fast,hold_slack_ns,0.005349
idrija_cpr_fast,max_delays_ns,23.9
idrija_cpr_fast,period_ns,0.9
idrija_cpr_fast,power_mw,157.61
idrija_cpr_fast,setup_slack_ns,0.009208
idrija_cpr_fast,synth_cells,55821
idrija_cpr_fast,timed_endpoints,52983
idrija_cpr_fast,wire_length_um,839973
idrija_cpr_revd,bench_drain_cycles,256
idrija_cpr_revd,bench_fill_cycles,128
idrija_cpr_revd,bench_latency_cycles,12
idrija_cpr_revd,cell_area_um2,12188.7
idrija_cpr_revd,core_area_um2,30684.5
idrija_cpr_revd,die_area_um2,32223
idrija_cpr_revd,excepted_endpoints,1328
idrija_cpr_revd,exceptions,26
idrija_cpr_revd,hold_slack_ns,0.002823
idrija_cpr_revd,max_delays_ns,23
idrija_cpr_revd,period_ns,1
idrija_cpr_revd,power_mw,87.4407
idrija_cpr_revd,setup_slack_ns,0.013718
idrija_cpr_revd,synth_cells,55690
idrija_cpr_revd,timed_endpoints,53050
idrija_cpr_revd,wire_length_um,873090
