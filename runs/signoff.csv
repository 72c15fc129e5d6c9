name,figure,value
vdec,bench_line_cycles,1336
vdec,cell_area_um2,542631
vdec,core_area_um2,3.17272e+07
vdec,die_area_um2,3.19888e+07
vdec,excepted_endpoints,8958
vdec,exceptions,20
vdec,hold_slack_ns,0.087129
vdec,max_delays_ns,9.7
vdec,multicycles,3
vdec,period_ns,9.708
vdec,power_mw,363.842
vdec,setup_slack_ns,0.481928
vdec,synth_cells,19954
vdec,timed_endpoints,24274
vdec,wire_length_um,3.76232e+06
vdec_stripe,bench_line_cycles,1336
vdec_stripe,cell_area_um2,1.16612e+06
vdec_stripe,core_area_um2,5.42814e+06
vdec_stripe,die_area_um2,5.53247e+06
vdec_stripe,excepted_endpoints,20
vdec_stripe,exceptions,7
vdec_stripe,hold_slack_ns,0.069607
vdec_stripe,max_delays_ns,9.7
vdec_stripe,period_ns,9.708
vdec_stripe,power_mw,80.9875
vdec_stripe,setup_slack_ns,0.361531
vdec_stripe,synth_cells,53345
vdec_stripe,timed_endpoints,56537
vdec_stripe,wire_length_um,5.41733e+06
