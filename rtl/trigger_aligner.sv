// Trigger decision and record queue

module trigger_aligner #(
  parameter int CW = 48
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          iq_valid,

  input  logic          trig_valid,
  input  logic [CW-1:0] trig_count,
  input  logic [7:0]    trig_frac,
  output logic          trig_armed,
  output logic          trig_accepted,

  input  logic          cfg_enable,
  input  logic [31:0]   cfg_holdoff,
  input  logic [9:0]    cfg_depth,
  input  logic [15:0]   cfg_records,

  output logic          rec_valid,
  output logic [9:0]    rec_addr,
  output logic [7:0]    rec_frac,
  output logic [1:0]    rec_tag,
  input  logic          rec_start,
  input  logic          rec_end,

  input  logic          readout_done,
  output logic          records_idle
);

  localparam int N           = 512;
  localparam int MIN_HOLDOFF = N / 2;
  localparam int RING_SIZE   = 1024;
  localparam int WINDOW_LOW  = -512;
  localparam int WINDOW_HIGH = 1000;
  localparam int QUEUE_DEPTH = 4;

  // A queued start is kept as S - 1 modulo 2048. Sample S + N + 1 has been
  // taken once the sample count is N + 3 ahead of it.
  localparam logic signed [10:0] READY_DISTANCE = 11'(N + 3);

  // trigger port registers
  logic          trigger_valid;
  logic [CW-1:0] trigger_count;
  logic [7:0]    trigger_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
    end else begin
      trigger_valid <= trig_valid;
    end
  end

  always_ff @(posedge clk) begin
    trigger_count <= trig_count;
    trigger_frac  <= trig_frac;
  end

  // sample counter
  // iq_valid arrives late, so it only selects between registers. The
  // incremented count is kept alongside, and its own next value is the count
  // plus two, so that synthesis cannot turn the select into a carry input.
  logic [CW-1:0] sample_count;
  logic [CW-1:0] sample_count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count      <= '0;
      sample_count_next <= CW'(1);
    end else if (iq_valid) begin
      sample_count      <= sample_count_next;
      sample_count_next <= sample_count + CW'(2);
    end
  end

  // rule 2, holdoff against the held earliest timestamp
  logic          holdoff_active;
  logic [CW-1:0] earliest;
  logic [CW-1:0] holdoff_difference;
  logic          holdoff_pass;

  assign holdoff_difference = trigger_count - earliest;
  assign holdoff_pass       = !holdoff_active || !holdoff_difference[CW-1];

  // rule 3, record inside the ring window
  // The window is 0 <= K + D + 512 - T <= 1,512 modulo 2^CW. To keep a
  // full-width adder out of the decision, only the low 11 bits are summed,
  // and the upper bits of T must then equal those of K moved by the carry
  // or borrow of that sum.
  logic [9:0]     depth;
  logic [12:0]    low_offset;
  logic [CW-12:0] count_high;
  logic [CW-12:0] count_high_next;
  logic [CW-12:0] count_high_previous;
  logic [CW-12:0] trigger_high;
  logic           high_match;
  logic           window_pass;
  logic           start_pass;

  assign low_offset   = {2'b00, sample_count[10:0]} + 13'(depth) + 13'(-WINDOW_LOW)
                        - {2'b00, trigger_count[10:0]};
  assign count_high   = sample_count[CW-1:11];
  assign trigger_high = trigger_count[CW-1:11];

  assign high_match = (low_offset[12:11] == 2'b00 && trigger_high == count_high)
                      || (low_offset[12:11] == 2'b01 && trigger_high == count_high_next)
                      || (low_offset[12:11] == 2'b11 && trigger_high == count_high_previous);

  // keep the upper count bits plus and minus one in registers
  // The incremented copy lags for one cycle after the upper bits change, but
  // the low count bits are 0 in that cycle, so the low sum cannot carry.
  always_ff @(posedge clk) begin
    count_high_next <= count_high + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_high_previous <= '1;
    end else if (iq_valid && sample_count[10:0] == '1) begin
      count_high_previous <= count_high;
    end
  end

  assign window_pass = high_match && low_offset[10:0] <= 11'(WINDOW_HIGH - WINDOW_LOW);
  assign start_pass  = trigger_count > CW'(depth);

  logic          acquisition_open;

  // rule 4, queue room
  // An acquisition's first record also waits until no record is queued or
  // being read. Only records of one acquisition then share the queue, all of
  // one depth and a holdoff apart, which the bound of rule 3 counts on. Only
  // an aborted acquisition can leave records behind for the next one.
  logic [2:0] outstanding;
  logic       queue_pass;

  assign queue_pass = acquisition_open ? outstanding < 3'(QUEUE_DEPTH) : outstanding == '0;

  // decide
  logic          accept;
  logic          first_record;
  logic          last_record;
  logic [15:0]   accepted_count;
  logic [15:0]   records;
  logic [31:0]   holdoff_span;
  logic [10:0]   start_before;
  logic [CW-1:0] next_earliest;

  assign accept        = trigger_valid && cfg_enable && trig_armed && holdoff_pass
                         && window_pass && start_pass && queue_pass;
  assign first_record  = !acquisition_open;
  assign last_record   = accepted_count == records;
  assign start_before  = trigger_count[10:0] - {1'b0, depth} - 11'd1;
  assign next_earliest = trigger_count + CW'(holdoff_span);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_accepted <= 1'b0;
    end else begin
      trig_accepted <= accept;
    end
  end

  // hold the earliest acceptable timestamp
  // The holdoff ends 1,024 samples after E, because an earlier trigger then
  // fails rule 3 anyway and the signed compare can no longer turn over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_active <= 1'b0;
    end else if (accept) begin
      holdoff_active <= 1'b1;
    end else if (sample_count == earliest + CW'(RING_SIZE)) begin
      holdoff_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      earliest <= next_earliest;
    end
  end

  // track the acquisition
  // Clearing enable closes an open acquisition. Its records already accepted
  // still pass into the averager, and the next first record overwrites them.
  logic readout_pending;
  logic next_pending;
  logic next_open;

  assign next_pending = (readout_pending && !readout_done) || (accept && last_record);
  assign next_open    = accept ? !last_record : acquisition_open && cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition_open <= 1'b0;
      accepted_count   <= '0;
      readout_pending  <= 1'b0;
      trig_armed       <= 1'b0;
    end else begin
      acquisition_open <= next_open;
      if (accept) begin
        accepted_count <= last_record ? '0 : accepted_count + 1'b1;
      end else if (!cfg_enable) begin
        accepted_count <= '0;
      end
      readout_pending <= next_pending;
      trig_armed      <= cfg_enable && !next_pending;
    end
  end

  // follow the configuration until an acquisition opens, then hold it
  // The held values are the ones its first decision used, and taking them
  // one cycle late keeps the selection off the decision path.
  always_ff @(posedge clk) begin
    if (!next_open) begin
      holdoff_span <= (cfg_holdoff < 32'(MIN_HOLDOFF)) ? 32'(MIN_HOLDOFF) : cfg_holdoff;
      depth        <= cfg_depth;
      records      <= cfg_records;
    end
  end

  // count records accepted and not yet read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (accept && !rec_end) begin
      outstanding <= outstanding + 1'b1;
    end else if (!accept && rec_end) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  assign records_idle = outstanding == '0;

  // stage each accepted record for one cycle before the queue
  // The decision then drives a single flip-flop, and the queue's slot decode
  // and write enables stay off the one-cycle decision loop.
  logic        staged_valid;
  logic [10:0] staged_start;
  logic [7:0]  staged_frac;
  logic [1:0]  staged_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    staged_start <= start_before;
    staged_frac  <= trigger_frac;
    staged_tag   <= {first_record, last_record};
  end

  // queue of accepted records, head in slot 0
  // queue_start is packed for the same reason as an FFT stage's delay line:
  // synthesis widened it into one memory word and renamed its bits
  logic [QUEUE_DEPTH-1:0][10:0] queue_start;
  logic [7:0]  queue_frac  [QUEUE_DEPTH];
  logic [1:0]  queue_tag   [QUEUE_DEPTH];
  logic [2:0]  queue_fill;
  logic [2:0]  write_slot;

  assign write_slot = queue_fill - {2'b00, rec_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= '0;
    end else begin
      queue_fill <= write_slot + {2'b00, staged_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (staged_valid && write_slot == 3'(slot)) begin
        queue_start[slot] <= staged_start;
        queue_frac[slot]  <= staged_frac;
        queue_tag[slot]   <= staged_tag;
      end else if (rec_start && slot < QUEUE_DEPTH - 1) begin
        queue_start[slot] <= queue_start[slot + 1];
        queue_frac[slot]  <= queue_frac[slot + 1];
        queue_tag[slot]   <= queue_tag[slot + 1];
      end
    end
  end

  // flag the head record once its last sample is in the ring
  logic [10:0] head_distance;
  logic [10:0] second_distance;
  logic        head_ready;
  logic        second_ready;

  assign head_distance   = sample_count[10:0] - queue_start[0];
  assign second_distance = sample_count[10:0] - queue_start[1];
  assign head_ready      = queue_fill != '0 && signed'(head_distance) >= READY_DISTANCE;
  assign second_ready    = queue_fill > 3'd1 && signed'(second_distance) >= READY_DISTANCE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= rec_start ? second_ready : head_ready;
    end
  end

  assign rec_addr = queue_start[0][9:0];
  assign rec_frac = queue_frac[0];
  assign rec_tag  = queue_tag[0];

endmodule
