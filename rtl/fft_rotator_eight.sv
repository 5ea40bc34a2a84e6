// FFT rotator for eight-point blocks
module fft_rotator_eight #(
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
  localparam logic [2:0] START = 3'(-INPUT_LATENCY);

  logic               stage_clk;
  logic [2:0]         position;
  logic [1:0]         exponent;
  logic signed [16:0] sum;
  logic signed [16:0] difference;
  logic signed [17:0] negative_sum;
  logic signed [16:0] negative_re;
  logic               diagonal;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic signed [24:0] high_re;
  logic signed [24:0] low_re;
  logic signed [24:0] high_im;
  logic signed [24:0] low_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  // Track the position of the sample at the input
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (restart) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Form e = n3 (k1 + 2 k2), which is 0 to 3 here
  assign exponent = position[0] ? {position[1], position[2]} : 2'b00;

  // Select the operands for W8^e
  // Odd exponents scale a sum or difference by 11,585 / 16,384, even ones
  // pass a part through at 16,384 / 16,384, with the sign that W8^e gives.
  assign sum = in_re + in_im;
  assign difference = in_im - in_re;
  assign negative_sum = -18'(in_re) - 18'(in_im);
  assign negative_re = -17'(in_re);

  always_ff @(posedge stage_clk) begin
    case (exponent)
      2'd0: begin
        operand_re <= 18'(in_re);
        operand_im <= 18'(in_im);
      end
      2'd1: begin
        operand_re <= 18'(sum);
        operand_im <= 18'(difference);
      end
      2'd2: begin
        operand_re <= 18'(in_im);
        operand_im <= 18'(negative_re);
      end
      default: begin
        operand_re <= 18'(difference);
        operand_im <= 18'(negative_sum);
      end
    endcase
    diagonal <= exponent[0];
  end

  // Multiply by 11,585 as 45 * 256 + 65, or by 16,384 as 64 * 256
  always_ff @(posedge stage_clk) begin
    high_re <= diagonal ? (25'(operand_re) <<< 5) + (25'(operand_re) <<< 3) + (25'(operand_re) <<< 2) + 25'(operand_re)
                        : 25'(operand_re) <<< 6;
    low_re <= diagonal ? (25'(operand_re) <<< 6) + 25'(operand_re) : '0;
    high_im <= diagonal ? (25'(operand_im) <<< 5) + (25'(operand_im) <<< 3) + (25'(operand_im) <<< 2) + 25'(operand_im)
                        : 25'(operand_im) <<< 6;
    low_im <= diagonal ? (25'(operand_im) <<< 6) + 25'(operand_im) : '0;
  end

  // Round
  assign sum_re = (32'(high_re) <<< 8) + 32'(low_re) + 32'sd8192;
  assign sum_im = (32'(high_im) <<< 8) + 32'(low_im) + 32'sd8192;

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
