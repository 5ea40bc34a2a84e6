name,figure,value
zfft,bench_clocks_per_spectrum,512
zfft,bench_cycles,112800
zfft,bench_fft_points,512
zfft,spectrum_interval_ratio,1
