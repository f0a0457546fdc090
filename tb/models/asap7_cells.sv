// Behavioural models of the few kit cells that the RTL instantiates, for the project's own simulations.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
