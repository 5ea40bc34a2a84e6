// Coherent averager

module coherent_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The tag is held for the whole frame, so the first flag is not needed.
  input  logic        out_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  out_bin,
  input  logic [1:0]  out_tag,
  input  logic [15:0] out_re,
  input  logic [15:0] out_im,

  output logic        spec_valid,
  output logic [63:0] spec_bin,
  output logic [8:0]  spec_index,
  input  logic        spec_ready,

  output logic        trig_done,
  output logic        readout_done,
  output logic        busy
);

  logic        pipeline_clk;

  logic        update_read;

  logic [2:1]  update_valid;
  logic [8:0]  update_bin   [1:2];
  logic [15:0] update_re    [1:2];
  logic [15:0] update_im    [1:2];
  logic        update_first [1:2];
  logic        update_last  [1:2];

  logic        write_valid;
  logic [8:0]  write_bin;
  logic [31:0] write_i;
  logic [31:0] write_q;
  logic        write_last;
  logic        last_write;

  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] stored_i;
  logic [31:0] stored_q;

  logic        reading;
  logic [8:0]  read_bin;
  logic        issue;
  logic        read_pending;
  logic        data_waiting;
  logic [2:0]  occupancy;

  logic        pop;
  logic        hold_push;
  logic [2:0]  hold_valid;
  logic [2:0]  hold_load;
  logic        hold_waiting;
  logic [2:0]  taken_valid;
  logic [2:0]  taken_load;
  logic        last_offered;
  logic [8:0]  spec_index_next;
  logic [63:0] queue [1:2];
  logic [2:1]  queue_valid;

  // Read the stored sums unless the frame is the acquisition's first
  assign update_read = out_valid & ~out_tag[1];

  // Track bins through the read-modify-write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      write_valid  <= 1'b0;
    end else begin
      update_valid <= {update_valid[1], out_valid};
      write_valid  <= update_valid[2];
    end
  end

  // Run the pipeline clock only while a bin is inside
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (out_valid | (|update_valid) | data_waiting | spec_valid),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  // Wait for the read data
  always_ff @(posedge pipeline_clk) begin
    update_bin[1]   <= out_bin;
    update_re[1]    <= out_re;
    update_im[1]    <= out_im;
    update_first[1] <= out_tag[1];
    update_last[1]  <= out_tag[0];
    update_bin[2]   <= update_bin[1];
    update_re[2]    <= update_re[1];
    update_im[2]    <= update_im[1];
    update_first[2] <= update_first[1];
    update_last[2]  <= update_last[1];
  end

  // Add to the stored sums, or store for the first frame
  assign sum_i = (update_first[2] ? 32'd0 : stored_i) + 32'(signed'(update_re[2]));
  assign sum_q = (update_first[2] ? 32'd0 : stored_q) + 32'(signed'(update_im[2]));

  always_ff @(posedge pipeline_clk) begin
    write_bin  <= update_bin[2];
    write_i    <= sum_i;
    write_q    <= sum_q;
    write_last <= update_last[2];
  end

  // Finish the acquisition after bin 511 of its last frame is written
  // Position 511 of a frame is the only one that carries bin 511.
  assign last_write = write_valid & write_last & (&write_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_done <= 1'b0;
    end else begin
      trig_done <= last_write;
    end
  end

  // Issue readout reads while the queue, the data register and the read in
  // flight can still take one more bin without looking at spec_ready.
  assign occupancy = 3'(spec_valid) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(read_pending) + 3'(data_waiting);
  assign issue     = reading & (occupancy <= 3'd3);

  // Read bins 256 to 511, then 0 to 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_bin     <= 9'd256;
      read_pending <= 1'b0;
    end else begin
      if (last_write) begin
        reading <= 1'b1;
      end else if (issue & (read_bin == 9'd255)) begin
        reading <= 1'b0;
      end
      if (issue) begin
        read_bin <= read_bin + 9'd1;
      end
      read_pending <= issue;
    end
  end

  // Sum memories
  sram_512x32 u_ai_ram (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr (write_bin),
    .wr_mask (4'b1111),
    .wr_data (write_i),
    .rd_en   (update_read | issue),
    .rd_addr (reading ? read_bin : out_bin),
    .rd_data (stored_i)
  );

  sram_512x32 u_aq_ram (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr (write_bin),
    .wr_mask (4'b1111),
    .wr_data (write_q),
    .rd_en   (update_read | issue),
    .rd_addr (reading ? read_bin : out_bin),
    .rd_data (stored_q)
  );

  // Prepare the readout queue's next state for both outcomes
  // spec_ready arrives late in the cycle (6.0 ns of the 12 ns budget lies
  // outside the block), so every next state is worked out from registers for
  // a transfer and for none, and spec_ready only selects between the two.
  assign pop = spec_valid & spec_ready;

  assign hold_push       = data_waiting & ~queue_valid[2];
  assign hold_valid[0]   = spec_valid | hold_push;
  assign hold_valid[1]   = queue_valid[1] | (hold_push & spec_valid);
  assign hold_valid[2]   = queue_valid[2] | (hold_push & queue_valid[1]);
  assign hold_waiting    = read_pending | (data_waiting & queue_valid[2]);
  assign hold_load[0]    = hold_push & ~spec_valid;
  assign hold_load[1]    = hold_push & spec_valid & ~queue_valid[1];
  assign hold_load[2]    = hold_push & queue_valid[1];

  assign taken_valid[0]  = queue_valid[1] | data_waiting;
  assign taken_valid[1]  = queue_valid[2] | (data_waiting & queue_valid[1]);
  assign taken_valid[2]  = data_waiting & queue_valid[2];
  assign taken_load[0]   = data_waiting & ~queue_valid[1];
  assign taken_load[1]   = data_waiting & queue_valid[1] & ~queue_valid[2];
  assign taken_load[2]   = data_waiting & queue_valid[2];
  assign last_offered    = spec_valid & (spec_index == 9'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid   <= 1'b0;
      queue_valid  <= '0;
      data_waiting <= 1'b0;
    end else if (pop) begin
      spec_valid   <= taken_valid[0];
      queue_valid  <= {taken_valid[2], taken_valid[1]};
      data_waiting <= read_pending;
    end else begin
      spec_valid   <= hold_valid[0];
      queue_valid  <= {hold_valid[2], hold_valid[1]};
      data_waiting <= hold_waiting;
    end
  end

  // Move the queue's words, spec_bin being its head
  always_ff @(posedge pipeline_clk) begin
    if (pop) begin
      spec_bin <= taken_load[0] ? {stored_i, stored_q} : queue[1];
      queue[1] <= taken_load[1] ? {stored_i, stored_q} : queue[2];
      if (taken_load[2]) begin
        queue[2] <= {stored_i, stored_q};
      end
    end else begin
      if (hold_load[0]) begin
        spec_bin <= {stored_i, stored_q};
      end
      if (hold_load[1]) begin
        queue[1] <= {stored_i, stored_q};
      end
      if (hold_load[2]) begin
        queue[2] <= {stored_i, stored_q};
      end
    end
  end

  // Count transferred bins
  // spec_ready only selects between registers. The incremented index is kept
  // alongside, and its own next value is the index plus two, so that
  // synthesis cannot turn the select into a carry input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_index      <= 9'd256;
      spec_index_next <= 9'd257;
      readout_done    <= 1'b0;
    end else begin
      if (pop) begin
        spec_index      <= spec_index_next;
        spec_index_next <= spec_index + 9'd2;
      end
      readout_done <= spec_ready & last_offered;
    end
  end

  assign busy = (|update_valid) | write_valid | reading | read_pending | data_waiting | spec_valid;

endmodule
