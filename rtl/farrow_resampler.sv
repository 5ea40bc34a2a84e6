// Farrow resampler

module farrow_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic [8:0]  tap_index,
  input  logic [7:0]  tap_frac,
  input  logic [1:0]  tap_tag,
  input  logic [31:0] tap_m1,
  input  logic [31:0] tap_0,
  input  logic [31:0] tap_p1,
  input  logic [31:0] tap_p2,

  output logic        y_valid,
  output logic        y_first,
  output logic [8:0]  y_index,
  output logic [1:0]  y_tag,
  output logic [15:0] y_i,
  output logic [15:0] y_q,
  output logic        busy
);

  // Clocks from tap to output
  localparam int LATENCY = 6;

  // Rounding constant of the one-sixth scaling, in units of 2^-17
  localparam logic signed [33:0] HALF_LSB = 34'sd65536;

  logic [LATENCY:1] valid;
  logic             pipeline_clk;

  logic             first [1:LATENCY];
  logic [8:0]       index [1:LATENCY];
  logic [1:0]       tag   [1:LATENCY];
  logic [7:0]       frac  [1:3];

  // Track valid samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], tap_valid};
    end
  end

  assign busy = |valid;

  // Run the pipeline clock only while a sample is inside
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tap_valid | (|valid[LATENCY-1:1])),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  // Carry the record fields along
  always_ff @(posedge pipeline_clk) begin
    first[1] <= tap_first;
    index[1] <= tap_index;
    tag[1]   <= tap_tag;
    frac[1]  <= tap_frac;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      first[stage] <= first[stage-1];
      index[stage] <= index[stage-1];
      tag[stage]   <= tag[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      frac[stage] <= frac[stage-1];
    end
  end

  // Same arithmetic for I (upper half word) and Q (lower half word)
  for (genvar part = 0; part < 2; part++) begin : g_part
    localparam int LOW = 16 * (1 - part);

    logic signed [19:0] minus_one;
    logic signed [19:0] zero;
    logic signed [19:0] plus_one;
    logic signed [19:0] plus_two;

    logic signed [15:0] center [1:5];
    logic signed [19:0] d3;
    logic signed [19:0] d2;
    logic signed [16:0] span;
    logic signed [19:0] d1;
    logic signed [28:0] step2;
    logic signed [20:0] h2;
    logic signed [29:0] step1;
    logic signed [21:0] h1;
    logic signed [30:0] step0;
    logic signed [21:0] p;
    logic signed [21:0] p_late;
    logic signed [28:0] times85;
    /* verilator lint_off UNUSEDSIGNAL */
    // The low 18 bits only carry into the result.
    logic signed [33:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        y;

    assign minus_one = 20'(signed'(tap_m1[LOW +: 16]));
    assign zero      = 20'(signed'(tap_0[LOW +: 16]));
    assign plus_one  = 20'(signed'(tap_p1[LOW +: 16]));
    assign plus_two  = 20'(signed'(tap_p2[LOW +: 16]));

    // Form the sub-filter outputs
    always_ff @(posedge pipeline_clk) begin
      d3        <= plus_two - minus_one + (zero <<< 1) + zero - (plus_one <<< 1) - plus_one;
      d2        <= (minus_one <<< 1) + minus_one + (plus_one <<< 1) + plus_one - (zero <<< 2) - (zero <<< 1);
      span      <= 17'(plus_one - minus_one);
      center[1] <= tap_0[LOW +: 16];
    end

    // Take one Horner step per stage
    // The addend goes in scaled by 256, so that each step is one sum of
    // products and the floor is a plain shift. d1 is formed one stage late as
    // 3 (x1 - x-1) - d3, which is the same sum.
    assign step2 = signed'({1'b0, frac[1]}) * d3 + (29'(d2) <<< 8);
    assign step1 = signed'({1'b0, frac[2]}) * h2 + (30'(d1) <<< 8);
    assign step0 = signed'({1'b0, frac[3]}) * h1;

    always_ff @(posedge pipeline_clk) begin
      h2 <= 21'(step2 >>> 8);
      d1 <= (20'(span) <<< 1) + 20'(span) - d3;
      h1 <= 22'(step1 >>> 8);
      p  <= 22'(step0 >>> 8);
    end

    // Scale by 10,923 / 65,536 with rounding, and add the center tap
    // 10,923 p equals (85 * 257 p + p) / 2, which needs only shifted adds.
    assign scaled = (34'(times85) <<< 8) + 34'(times85) + 34'(p_late) + HALF_LSB + (34'(center[5]) <<< 17);

    always_ff @(posedge pipeline_clk) begin
      times85 <= (29'(p) <<< 6) + (29'(p) <<< 4) + (29'(p) <<< 2) + 29'(p);
      p_late  <= p;
    end

    // Halve and narrow to 16 bits
    // The halved sum always fits, because the cubic weights add up to at most
    // 1.25 in magnitude, so no clip is needed. The sum is kept to 34 bits for
    // the same reason.
    always_ff @(posedge pipeline_clk) begin
      y <= scaled[33:18];
    end

    // Delay the center tap to the last stage
    always_ff @(posedge pipeline_clk) begin
      for (int stage = 2; stage <= 5; stage++) begin
        center[stage] <= center[stage-1];
      end
    end

    if (part == 0) begin : g_in_phase
      assign y_i = y;
    end else begin : g_quadrature
      assign y_q = y;
    end
  end

  assign y_valid = valid[LATENCY];
  assign y_first = first[LATENCY];
  assign y_index = index[LATENCY];
  assign y_tag   = tag[LATENCY];

endmodule
