name,figure,value
beam_quad-func,bench_cancel_0khz_db,29
beam_quad-func,bench_cancel_100khz_db,4
beam_quad-func,bench_cancel_10khz_db,23
beam_quad-func,bench_cancel_20khz_db,17
beam_quad-func,bench_cancel_250khz_db,1
beam_quad-func,bench_cancel_50khz_db,9
beam_quad-func,bench_pass_cycles,2036
beam_quad-func,bench_sample_interval,11
beam_quad-func,bench_shift_fill_cycles,900
beam_quad-func,bench_shift_window_from_ns,37880
beam_quad-func,bench_shift_window_to_ns,49880
beam_quad-func,cell_area_um2,433763
beam_quad-func,core_area_um2,1.6199e+06
beam_quad-func,die_area_um2,1.64171e+06
beam_quad-func,excepted_endpoints,14032
beam_quad-func,exceptions,11
beam_quad-func,hold_slack_ns,0.068069
beam_quad-func,max_delays_ns,8.695
beam_quad-func,period_ns,8.695
beam_quad-func,power_mw,25.1587
beam_quad-func,setup_slack_ns,0.204359
beam_quad-func,synth_cells,16953
beam_quad-func,timed_endpoints,36528
beam_quad-func,wire_length_um,1.873e+06
beam_quad-shift,bench_cancel_0khz_db,29
beam_quad-shift,bench_cancel_100khz_db,4
beam_quad-shift,bench_cancel_10khz_db,23
beam_quad-shift,bench_cancel_20khz_db,17
beam_quad-shift,bench_cancel_250khz_db,1
beam_quad-shift,bench_cancel_50khz_db,9
beam_quad-shift,bench_pass_cycles,2036
beam_quad-shift,bench_sample_interval,11
beam_quad-shift,bench_shift_fill_cycles,900
beam_quad-shift,bench_shift_window_from_ns,37880
beam_quad-shift,bench_shift_window_to_ns,49880
beam_quad-shift,cell_area_um2,433763
beam_quad-shift,core_area_um2,1.6199e+06
beam_quad-shift,die_area_um2,1.64171e+06
beam_quad-shift,excepted_endpoints,14032
beam_quad-shift,exceptions,11
beam_quad-shift,hold_slack_ns,0.068069
beam_quad-shift,max_delays_ns,8.695
beam_quad-shift,period_ns,8.695
beam_quad-shift,power_mw,19.6125
beam_quad-shift,setup_slack_ns,0.204359
beam_quad-shift,synth_cells,16953
beam_quad-shift,timed_endpoints,36528
beam_quad-shift,wire_length_um,1.873e+06
biya_adsb-func,bench_cancel_0khz_db,29
biya_adsb-func,bench_cancel_100khz_db,4
biya_adsb-func,bench_cancel_10khz_db,23
biya_adsb-func,bench_cancel_20khz_db,17
biya_adsb-func,bench_cancel_250khz_db,1
biya_adsb-func,bench_cancel_50khz_db,9
biya_adsb-func,bench_pass_cycles,2023
biya_adsb-func,bench_sample_interval,11
biya_adsb-func,cell_area_um2,1.48589e+06
biya_adsb-func,core_area_um2,1.17162e+07
biya_adsb-func,die_area_um2,1.28024e+07
biya_adsb-func,excepted_endpoints,57688
biya_adsb-func,exceptions,29
biya_adsb-func,hold_slack_ns,0.000166
biya_adsb-func,max_delays_ns,8.695
biya_adsb-func,period_ns,8.695
biya_adsb-func,power_mw,155.908
biya_adsb-func,setup_slack_ns,0.122667
biya_adsb-func,synth_cells,48395
biya_adsb-func,timed_endpoints,135416
biya_adsb-func,wire_length_um,5.96484e+06
biya_adsb-shift,power_mw,55.4991
