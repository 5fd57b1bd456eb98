name,figure,value
idrija_cpr,cell_area_um2,13628.9
idrija_cpr,core_area_um2,36151.6
idrija_cpr,die_area_um2,37819.8
idrija_cpr,hold_slack_ns,-0.002786
idrija_cpr,period_ns,1
idrija_cpr,setup_slack_ns,-0.273903
idrija_cpr,synth_cells,72840
