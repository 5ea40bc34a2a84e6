// FFT delay-line port checks

module delay_line_port_check #(
  parameter int LENGTH = 256
) (
  input logic       clk,
  input logic       write_select_n,
  input logic       write_enable_n,
  input logic [3:0] write_mask,
  input logic [7:0] write_address,
  input logic       read_select_n,
  input logic [7:0] read_address
);

  localparam int ORDER = $clog2(LENGTH);

  logic [7:0] distance;

  assign distance = read_address - write_address;

  initial begin
    $display("delay_line_check: %m, %0d words", LENGTH);
  end

  // Check both macro ports at every edge
  always @(posedge clk) begin
    writes_with_reads: assert (write_select_n == read_select_n)
      else $error("delay line of %0d words: write select %b with read select %b",
                  LENGTH, !write_select_n, !read_select_n);
    if (!write_select_n) begin
      whole_word: assert (!write_enable_n && write_mask == 4'hf)
        else $error("delay line of %0d words: write enable %b, mask %b", LENGTH, !write_enable_n, write_mask);
      read_ahead: assert (distance[ORDER-1:0] == ORDER'(3))
        else $error("delay line of %0d words: write address %0d, read address %0d", LENGTH,
                    write_address, read_address);
    end
  end

endmodule

// Bind to the macro pins below each wrapper, so that a fault between a
// wrapper's ports and its macro is seen too. Only tests/run_bench.sh builds
// this file, because the sign-off bench must not reach inside the design.
bind fft_r22sdf delay_line_port_check #(.LENGTH(256)) u_f256_check (
  .clk           (clk),
  .write_select_n(u_f256_ram.u_macro.csb0),
  .write_enable_n(u_f256_ram.u_macro.web0),
  .write_mask    (u_f256_ram.u_macro.wmask0),
  .write_address (u_f256_ram.u_macro.addr0),
  .read_select_n (u_f256_ram.u_macro.csb1),
  .read_address  (u_f256_ram.u_macro.addr1)
);

bind fft_r22sdf delay_line_port_check #(.LENGTH(128)) u_f128_check (
  .clk           (clk),
  .write_select_n(u_f128_ram.u_macro.csb0),
  .write_enable_n(u_f128_ram.u_macro.web0),
  .write_mask    (u_f128_ram.u_macro.wmask0),
  .write_address (u_f128_ram.u_macro.addr0),
  .read_select_n (u_f128_ram.u_macro.csb1),
  .read_address  (u_f128_ram.u_macro.addr1)
);

bind fft_r22sdf delay_line_port_check #(.LENGTH(64)) u_f64_check (
  .clk           (clk),
  .write_select_n(u_f64_ram.u_macro.csb0),
  .write_enable_n(u_f64_ram.u_macro.web0),
  .write_mask    (u_f64_ram.u_macro.wmask0),
  .write_address (u_f64_ram.u_macro.addr0),
  .read_select_n (u_f64_ram.u_macro.csb1),
  .read_address  (u_f64_ram.u_macro.addr1)
);
