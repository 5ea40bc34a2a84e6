# zfft scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Every chain shifts and the raw reset ports reach the flip-flops. scan_en
# and scan_mode are left free, so that the enable and the reset bypass keep
# their checks in this mode.

# Drivers, loads and transitions
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.6 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]

# Long-life grade
if {[info exists ::SIGNOFF_CORNER]} {
    source build/grade/$::SIGNOFF_CORNER.tcl
} else {
    source build/grade/ss_100C_1v60.tcl
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Every port at 16 ns, 40% of the shift clock
set core_inputs [get_ports {iq_valid iq_i[*] iq_q[*] trig_valid trig_count[*] trig_frac[*] spec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {trig_armed trig_accepted trig_done spec_valid spec_bin[*] spec_index[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs [get_ports {ring_sdi ring_shift ring_update scan_in[7]}]
set ring_outputs [get_ports {ring_sdo scan_out[7]}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Clock-domain crossings
# The configuration request, held copy and acknowledge are the only paths
# between the clocks' registers. Each reaches a synchronizer or a register
# that a synchronized request enables, so each is bounded to one core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The ring-to-core direction takes the same bound as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold relation exists in this direction either.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Asynchronous resets
# In its own domain a raw reset reaches only clear pins: those of its
# reset_sync, which synchronizes the release, and under scan_mode those of
# every flip-flop through the bypass. Assertion has no relation to the
# clock, so these paths are bounded like a crossing.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks clk_ring]
# The raw resets have no hold relation to their clocks.
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_ring_n] -to [get_clocks clk_ring]

# Core reset seen by the ring side
# rst_core_n reaches clk_ring only at the D pin of the first flip-flop of
# u_ring_core_sync, a two-flop synchronizer without a clear, whose second
# flip-flop alone feeds the update decision. rst_ring_n reaches no clk_core
# pin. The port has no relation to clk_ring, so the path is bounded like the
# clocks' crossings and has no hold relation. A data pin is left unconstrained
# by a bound from an unclocked port, so the zero input delay only starts the
# path for the bound.
set_input_delay 0.0 -clock clk_ring [get_ports rst_core_n]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_ring]

# Scan controls
# scan_en and scan_mode reach flip-flops of both domains and change only
# while the clocks are quiet between test phases, so they are bounded like
# asynchronous inputs rather than timed against one clock.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# The scan controls have no hold relation to either clock.
set_false_path -hold -from [get_ports {scan_en scan_mode}]
