name,figure,value
zfft,bench_clocks_per_spectrum,512
zfft,bench_cycles,112800
zfft,bench_fft_points,512
zfft,cell_area_um2,673641
zfft,core_area_um2,5.17869e+06
zfft,die_area_um2,5.22965e+06
zfft,excepted_endpoints,18218
zfft,exceptions,24
zfft,hold_slack_ns,0.082857
zfft,max_delays_ns,12
zfft,period_ns,12
zfft,power_mw,132.656
zfft,setup_slack_ns,0.308399
zfft,spectrum_interval_ratio,1
zfft,synth_cells,84811
zfft,timed_endpoints,36452
zfft,wire_length_um,3.56448e+06
zfft-eco,bench_clocks_per_spectrum,512
zfft-eco,bench_cycles,112800
zfft-eco,bench_fft_points,512
zfft-eco,cell_area_um2,671424
zfft-eco,core_area_um2,5.17698e+06
zfft-eco,die_area_um2,5.22793e+06
zfft-eco,excepted_endpoints,17278
zfft-eco,exceptions,16
zfft-eco,hold_slack_ns,0.082861
zfft-eco,max_delays_ns,12
zfft-eco,period_ns,12
zfft-eco,power_mw,132.184
zfft-eco,setup_slack_ns,0.304715
zfft-eco,spectrum_interval_ratio,1
zfft-eco,synth_cells,84418
zfft-eco,timed_endpoints,36406
zfft-eco,wire_length_um,3.51215e+06
