// FFT twiddle rotator
module fft_rotator #(
  parameter int ORDER = 9,
  parameter int INPUT_LATENCY = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic               restart,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);
  localparam int EIGHTH = 1 << (ORDER - 3);
  localparam logic [ORDER-1:0] AHEAD_START = ORDER'(2 - INPUT_LATENCY);

  logic               stage_clk;
  logic [ORDER-1:0]   ahead;
  logic [ORDER-3:0]   part;
  logic [ORDER-1:0]   exponent_next;
  logic [ORDER-1:0]   exponent;
  logic [2:0]         octant;
  logic [ORDER-4:0]   offset;
  logic [ORDER-3:0]   index;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic               swap;
  logic [14:0]        real_magnitude;
  logic [14:0]        imag_magnitude;
  logic               real_negative;
  logic               imag_negative;
  logic               negate_re_re;
  logic               negate_im_im;
  logic               negate_re_im;
  logic               negate_im_re;
  logic [15:0]        offset_re;
  logic [15:0]        offset_im;
  logic [15:0]        factor_re_re;
  logic [15:0]        factor_im_im;
  logic [15:0]        factor_re_im;
  logic [15:0]        factor_im_re;
  logic [22:0]        high_re_re;
  logic [23:0]        low_re_re;
  logic [22:0]        high_im_im;
  logic [23:0]        low_im_im;
  logic [22:0]        high_re_im;
  logic [23:0]        low_re_im;
  logic [22:0]        high_im_re;
  logic [23:0]        low_im_re;
  logic [31:0]        bias_re;
  logic [31:0]        bias_im;
  logic [31:0]        sum_re;
  logic [31:0]        sum_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  // Count two samples ahead of the input
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (restart) begin
      ahead <= AHEAD_START;
    end else begin
      ahead <= ahead + 1'b1;
    end
  end

  // Form the exponent n3 (k1 + 2 k2) one sample ahead
  assign part = ahead[ORDER-3:0];
  assign exponent_next = (ahead[ORDER-1] ? ORDER'(part) : '0) + (ahead[ORDER-2] ? ORDER'({part, 1'b0}) : '0);

  always_ff @(posedge stage_clk) begin
    exponent <= exponent_next;
  end

  // Look up the octant and set swap and signs
  assign octant = exponent[ORDER-1:ORDER-3];
  assign offset = exponent[ORDER-4:0];
  assign index = octant[0] ? (ORDER-2)'(EIGHTH - offset) : (ORDER-2)'(offset);
  assign swap = octant[0] ^ octant[1];

  fft_twiddle_rom #(
    .ORDER(ORDER)
  ) u_twiddle_rom (
    .index (index),
    .cosine(cosine),
    .sine  (sine)
  );

  always_ff @(posedge stage_clk) begin
    real_magnitude <= swap ? sine : cosine;
    imag_magnitude <= swap ? cosine : sine;
    real_negative <= octant[1] ^ octant[2];
    imag_negative <= !octant[2];
  end

  // Multiply magnitudes by offset-binary samples
  // Offset binary keeps the products unsigned (x = x' - 2^15 and -x = ~x' - 2^15 + 1).
  // The corrections depend on the twiddle alone and go into the bias.
  assign negate_re_re = real_negative;
  assign negate_im_im = !imag_negative;
  assign negate_re_im = imag_negative;
  assign negate_im_re = real_negative;

  assign offset_re = {!in_re[15], in_re[14:0]};
  assign offset_im = {!in_im[15], in_im[14:0]};
  assign factor_re_re = offset_re ^ {16{negate_re_re}};
  assign factor_im_im = offset_im ^ {16{negate_im_im}};
  assign factor_re_im = offset_re ^ {16{negate_re_im}};
  assign factor_im_re = offset_im ^ {16{negate_im_re}};

  always_ff @(posedge stage_clk) begin
    high_re_re <= factor_re_re * real_magnitude[14:8];
    low_re_re <= factor_re_re * real_magnitude[7:0];
    high_im_im <= factor_im_im * imag_magnitude[14:8];
    low_im_im <= factor_im_im * imag_magnitude[7:0];
    high_re_im <= factor_re_im * imag_magnitude[14:8];
    low_re_im <= factor_re_im * imag_magnitude[7:0];
    high_im_re <= factor_im_re * real_magnitude[14:8];
    low_im_re <= factor_im_re * real_magnitude[7:0];
    bias_re <= 32'd8192 - {2'b00, 15'(real_magnitude + imag_magnitude), 15'b0}
             + (negate_re_re ? 32'(real_magnitude) : '0) + (negate_im_im ? 32'(imag_magnitude) : '0);
    bias_im <= 32'd8192 - {2'b00, 15'(real_magnitude + imag_magnitude), 15'b0}
             + (negate_re_im ? 32'(imag_magnitude) : '0) + (negate_im_re ? 32'(real_magnitude) : '0);
  end

  // Sum the partial products and round
  assign sum_re = {1'b0, high_re_re, 8'b0} + 32'(low_re_re) + {1'b0, high_im_im, 8'b0} + 32'(low_im_im) + bias_re;
  assign sum_im = {1'b0, high_re_im, 8'b0} + 32'(low_re_im) + {1'b0, high_im_re, 8'b0} + 32'(low_im_re) + bias_im;

  always_ff @(posedge stage_clk) begin
    product_re <= 16'(sum_re >>> 14);
    product_im <= 16'(sum_im >>> 14);
  end

  // Keep 16 bits
  // No magnitude inside the transform reaches full scale, so the rounded
  // product always fits and needs no clip.
  assign out_re = product_re;
  assign out_im = product_im;
endmodule
