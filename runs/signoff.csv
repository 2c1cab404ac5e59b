name,figure,value
vdcm_enc,bench_cycles_per_block,16
vdcm_enc,bench_narrow_cycles_per_block,16
vdcm_enc,cell_area_um2,11749
vdcm_enc,core_area_um2,46606.1
vdcm_enc,die_area_um2,48544
vdcm_enc,excepted_endpoints,128
vdcm_enc,exceptions,16
vdcm_enc,hold_slack_ns,0.00095
vdcm_enc,max_delays_ns,10.909
vdcm_enc,period_ns,0.909
vdcm_enc,power_mw,75.2539
vdcm_enc,setup_slack_ns,0.008016
vdcm_enc,synth_cells,74686
vdcm_enc,timed_endpoints,46314
vdcm_enc,wire_length_um,692433
vdcm_enc-eco1,bench_cycles_per_block,16
vdcm_enc-eco1,cell_area_um2,11749
vdcm_enc-eco1,core_area_um2,46606.1
vdcm_enc-eco1,die_area_um2,48544
vdcm_enc-eco1,excepted_endpoints,128
vdcm_enc-eco1,exceptions,16
vdcm_enc-eco1,hold_slack_ns,0.00095
vdcm_enc-eco1,max_delays_ns,10.909
vdcm_enc-eco1,period_ns,0.909
vdcm_enc-eco1,power_mw,75.2755
vdcm_enc-eco1,setup_slack_ns,0.008016
vdcm_enc-eco1,synth_cells,74865
vdcm_enc-eco1,timed_endpoints,46314
vdcm_enc-eco1,wire_length_um,692434
vdcm_enc-eco2,bench_cycles_per_block,16
vdcm_enc-eco2,cell_area_um2,11749
vdcm_enc-eco2,core_area_um2,46606.1
vdcm_enc-eco2,die_area_um2,48544
vdcm_enc-eco2,excepted_endpoints,136
vdcm_enc-eco2,exceptions,16
vdcm_enc-eco2,hold_slack_ns,0.001029
vdcm_enc-eco2,max_delays_ns,10.909
vdcm_enc-eco2,period_ns,0.909
vdcm_enc-eco2,power_mw,75.289
vdcm_enc-eco2,setup_slack_ns,0.007983
vdcm_enc-eco2,synth_cells,75015
vdcm_enc-eco2,timed_endpoints,46328
vdcm_enc-eco2,wire_length_um,693649
