// Zoom-spectrum block

module zfft (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        iq_valid,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,

  input  logic        trig_valid,
  input  logic [47:0] trig_count,
  input  logic [7:0]  trig_frac,
  output logic        trig_armed,
  output logic        trig_accepted,
  output logic        trig_done,

  output logic        spec_valid,
  output logic [63:0] spec_bin,
  output logic [8:0]  spec_index,
  input  logic        spec_ready,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_sdo,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis, so the inputs stay open here.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_core_ready;

  logic        cfg_enable;
  logic [31:0] cfg_holdoff;
  logic [9:0]  cfg_depth;
  logic [15:0] cfg_records;
  logic        win_wr_valid;
  logic [8:0]  win_wr_addr;
  logic [15:0] win_wr_data;
  logic        win_wr_done;

  logic        rec_valid;
  logic [9:0]  rec_addr;
  logic [7:0]  rec_frac;
  logic [1:0]  rec_tag;
  logic        rec_start;
  logic        rec_end;
  logic        records_idle;
  logic        readout_done;

  logic        tap_valid;
  logic        tap_first;
  logic [8:0]  tap_index;
  logic [7:0]  tap_frac;
  logic [1:0]  tap_tag;
  logic [31:0] tap_m1;
  logic [31:0] tap_0;
  logic [31:0] tap_p1;
  logic [31:0] tap_p2;

  logic        y_valid;
  logic        y_first;
  logic [8:0]  y_index;
  logic [1:0]  y_tag;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic        farrow_busy;

  logic        w_valid;
  logic        w_first;
  logic [1:0]  w_tag;
  logic [15:0] w_i;
  logic [15:0] w_q;

  logic        out_valid;
  logic        out_first;
  logic [8:0]  out_bin;
  logic [1:0]  out_tag;
  logic [15:0] out_re;
  logic [15:0] out_im;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n)
  );

  // Let the ring side see the core's reset
  // A two-flop synchronizer without a clear, so that the ring side's update
  // decision changes only at clk_ring edges. It follows rst_core_n two
  // clk_ring edges later both ways, so the ring side takes updates again no
  // earlier than the core leaves reset.
  sync_2ff u_ring_core_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (ring_core_ready)
  );

  // Configuration
  config_ring u_config (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_rst_n),
    .ring_core_ready (ring_core_ready),
    .ring_sdi        (ring_sdi),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_sdo        (ring_sdo),
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_depth       (cfg_depth),
    .cfg_records     (cfg_records),
    .win_wr_valid    (win_wr_valid),
    .win_wr_addr     (win_wr_addr),
    .win_wr_data     (win_wr_data),
    .win_wr_done     (win_wr_done)
  );

  // Triggers and records
  trigger_aligner u_aligner (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .iq_valid      (iq_valid),
    .trig_valid    (trig_valid),
    .trig_count    (trig_count),
    .trig_frac     (trig_frac),
    .trig_armed    (trig_armed),
    .trig_accepted (trig_accepted),
    .cfg_enable    (cfg_enable),
    .cfg_holdoff   (cfg_holdoff),
    .cfg_depth     (cfg_depth),
    .cfg_records   (cfg_records),
    .rec_valid     (rec_valid),
    .rec_addr      (rec_addr),
    .rec_frac      (rec_frac),
    .rec_tag       (rec_tag),
    .rec_start     (rec_start),
    .rec_end       (rec_end),
    .readout_done  (readout_done),
    .records_idle  (records_idle)
  );

  capture_ring u_capture (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .iq_valid  (iq_valid),
    .iq_i      (iq_i),
    .iq_q      (iq_q),
    .rec_valid (rec_valid),
    .rec_addr  (rec_addr),
    .rec_frac  (rec_frac),
    .rec_tag   (rec_tag),
    .rec_start (rec_start),
    .rec_end   (rec_end),
    .tap_valid (tap_valid),
    .tap_first (tap_first),
    .tap_index (tap_index),
    .tap_frac  (tap_frac),
    .tap_tag   (tap_tag),
    .tap_m1    (tap_m1),
    .tap_0     (tap_0),
    .tap_p1    (tap_p1),
    .tap_p2    (tap_p2)
  );

  // Data path
  // Only the resampler's busy flag has a user at this level, so the busy
  // outputs of the window, FFT and averager are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  farrow_resampler u_farrow (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tap_valid (tap_valid),
    .tap_first (tap_first),
    .tap_index (tap_index),
    .tap_frac  (tap_frac),
    .tap_tag   (tap_tag),
    .tap_m1    (tap_m1),
    .tap_0     (tap_0),
    .tap_p1    (tap_p1),
    .tap_p2    (tap_p2),
    .y_valid   (y_valid),
    .y_first   (y_first),
    .y_index   (y_index),
    .y_tag     (y_tag),
    .y_i       (y_i),
    .y_q       (y_q),
    .busy      (farrow_busy)
  );

  window_multiplier u_window (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .early_index  (tap_index),
    .early_valid  (tap_valid),
    .y_valid      (y_valid),
    .y_first      (y_first),
    .y_index      (y_index),
    .y_tag        (y_tag),
    .y_i          (y_i),
    .y_q          (y_q),
    .w_valid      (w_valid),
    .w_first      (w_first),
    .w_tag        (w_tag),
    .w_i          (w_i),
    .w_q          (w_q),
    .win_wr_valid (win_wr_valid),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .win_wr_done  (win_wr_done),
    .records_idle (records_idle),
    .farrow_busy  (farrow_busy),
    .busy         ()
  );

  fft_r22sdf u_fft (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_valid),
    .in_first  (w_first),
    .in_tag    (w_tag),
    .in_re     (w_i),
    .in_im     (w_q),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_bin   (out_bin),
    .out_tag   (out_tag),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      ()
  );

  coherent_averager u_averager (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_bin      (out_bin),
    .out_tag      (out_tag),
    .out_re       (out_re),
    .out_im       (out_im),
    .spec_valid   (spec_valid),
    .spec_bin     (spec_bin),
    .spec_index   (spec_index),
    .spec_ready   (spec_ready),
    .trig_done    (trig_done),
    .readout_done (readout_done),
    .busy         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Leave the scan outputs low until scan insertion
  assign scan_out = 8'h00;

endmodule
