name,figure,value
zfft,bench_clocks_per_spectrum,512
zfft,bench_cycles,112800
zfft,bench_fft_points,512
zfft,cell_area_um2,674511
zfft,core_area_um2,5.17698e+06
zfft,die_area_um2,5.22793e+06
zfft,excepted_endpoints,15248
zfft,exceptions,16
zfft,hold_slack_ns,-0.011682
zfft,max_delays_ns,12
zfft,period_ns,12
zfft,power_mw,135.651
zfft,setup_slack_ns,-0.09778
zfft,spectrum_interval_ratio,1
zfft,synth_cells,84390
zfft,timed_endpoints,33519
zfft,wire_length_um,3.48041e+06
