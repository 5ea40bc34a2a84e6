// Flip-flop models for netlist runs

`timescale 1ns/1ps

// These stand in for the kit's flip-flop models in Verilator netlist runs
// only. The simulator updates a sequential UDP's output at once, so in the
// kit's models a flip-flop that feeds another on the same edge passes its new
// value on. These update with nonblocking assignments, as a flip-flop does.
// Read them ahead of the kit's library, whose modules of the same names are
// then ignored as duplicates.

module sky130_fd_sc_hd__dfxtp_1 (
  output reg Q,
  input      CLK,
  input      D
);

  always @(posedge CLK) begin
    Q <= D;
  end

endmodule

module sky130_fd_sc_hd__dfrtp_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sky130_fd_sc_hd__dfstp_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      SET_B
);

  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else begin
      Q <= D;
    end
  end

endmodule
