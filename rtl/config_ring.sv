// Configuration ring and crossing

module config_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_core_ready,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_sdo,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        cfg_enable,
  output logic [31:0] cfg_holdoff,
  output logic [9:0]  cfg_depth,
  output logic [15:0] cfg_records,

  output logic        win_wr_valid,
  output logic [8:0]  win_wr_addr,
  output logic [15:0] win_wr_data,
  input  logic        win_wr_done
);

  localparam int FIELD_BITS = 85;

  // shift register of the fields
  logic                  shift_clock;
  logic [FIELD_BITS-1:0] shift_data;

  clock_gate u_shift_gate (
    .clk         (clk_ring),
    .enable      (ring_shift),
    .test_enable (scan_en),
    .gclk        (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      shift_data <= '0;
    end else begin
      shift_data <= {shift_data[FIELD_BITS-2:0], ring_sdi};
    end
  end

  // load the held copy and raise the request
  logic                  request;
  logic                  acknowledge;
  logic                  acknowledge_seen;
  logic                  update_taken;
  logic                  held_clock;
  logic [FIELD_BITS-1:0] held;

  // Qualify the update with the reset itself, because the held copy has no
  // reset and must keep its value through a ring reset. An update is also
  // refused while the core is in reset, as seen through a synchronizer on
  // clk_ring, so the decision changes only at clk_ring edges.
  assign update_taken = rst_ring_n && ring_core_ready && ring_update && !request && !acknowledge_seen;

  clock_gate u_held_gate (
    .clk         (clk_ring),
    .enable      (update_taken),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= shift_data;
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (update_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // report each update's outcome ahead of the fields
  // The status bit is the ring's last bit, so the next pass shifts it out
  // first. At an update edge the outcome wins over the shift.
  logic update_status;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      update_status <= 1'b0;
    end else if (ring_update) begin
      update_status <= update_taken;
    end else if (ring_shift) begin
      update_status <= shift_data[FIELD_BITS-1];
    end
  end

  assign ring_sdo = update_status;

  // bring the acknowledge back to the ring
  // A ring reset must leave this synchronizer alone, so that the ring side
  // stays busy until the core has seen the request fall.
  sync_2ff u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // take the request into the core
  logic request_seen;
  logic request_taken;
  logic copy;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A request is taken once no earlier window write waits. A write that the
  // core took stays in the core when a ring reset drops its request, and the
  // next request waits for it, so its fields cannot overwrite the write.
  assign copy = request_seen && !request_taken && !win_wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_seen && (request_taken || copy);
    end
  end

  // copy the held fields on the rising request
  logic core_clock;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (core_clock)
  );

  always_ff @(posedge core_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable  <= 1'b0;
      cfg_holdoff <= '0;
      cfg_depth   <= '0;
      cfg_records <= '0;
    end else begin
      cfg_enable  <= held[84];
      cfg_holdoff <= held[83:52];
      cfg_depth   <= held[51:42];
      cfg_records <= held[41:26];
    end
  end

  always_ff @(posedge core_clock) begin
    win_wr_addr <= held[24:16];
    win_wr_data <= held[15:0];
  end

  // hold a window write until the window unit has done it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_wr_valid <= 1'b0;
    end else if (copy) begin
      win_wr_valid <= held[25];
    end else if (win_wr_done) begin
      win_wr_valid <= 1'b0;
    end
  end

  // acknowledge once the taken update is complete, drop it after the request
  // Only the write of the request taken now completes it, not one that an
  // earlier request left waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen && (acknowledge || (request_taken && win_wr_done) || (copy && !held[25]));
    end
  end

endmodule
