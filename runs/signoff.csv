name,figure,value
seimas_fdc,bench_block_cycles,4407
seimas_fdc,cell_area_um2,6982.52
seimas_fdc,core_area_um2,21924.7
seimas_fdc,die_area_um2,23233.6
seimas_fdc,excepted_endpoints,590
seimas_fdc,exceptions,15
seimas_fdc,hold_slack_ns,0.003411
seimas_fdc,max_delays_ns,10.941
seimas_fdc,period_ns,0.941
seimas_fdc,power_mw,101.004
seimas_fdc,setup_slack_ns,0.011554
seimas_fdc,synth_cells,41916
seimas_fdc,timed_endpoints,31209
seimas_fdc,wire_length_um,322023
seimas_fdc_final,bench_block_cycles,4407
seimas_fdc_final,cell_area_um2,7725.43
seimas_fdc_final,core_area_um2,21924.7
seimas_fdc_final,die_area_um2,23233.6
seimas_fdc_final,excepted_endpoints,726
seimas_fdc_final,exceptions,15
seimas_fdc_final,hold_slack_ns,0.004808
seimas_fdc_final,max_delays_ns,10.941
seimas_fdc_final,period_ns,0.941
seimas_fdc_final,power_mw,101.776
seimas_fdc_final,setup_slack_ns,0.021938
seimas_fdc_final,synth_cells,47189
seimas_fdc_final,timed_endpoints,32621
seimas_fdc_final,wire_length_um,364368
