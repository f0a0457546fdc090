// Keccak-f[1600] round constant, looked up from the round number.
module keccak_round_constant (
  input  logic [4:0]  round_index,
  output logic [63:0] round_constant
);

  always_comb begin
    case (round_index)
      5'd0:    round_constant = 64'h0000_0000_0000_0001;
      5'd1:    round_constant = 64'h0000_0000_0000_8082;
      5'd2:    round_constant = 64'h8000_0000_0000_808A;
      5'd3:    round_constant = 64'h8000_0000_8000_8000;
      5'd4:    round_constant = 64'h0000_0000_0000_808B;
      5'd5:    round_constant = 64'h0000_0000_8000_0001;
      5'd6:    round_constant = 64'h8000_0000_8000_8081;
      5'd7:    round_constant = 64'h8000_0000_0000_8009;
      5'd8:    round_constant = 64'h0000_0000_0000_008A;
      5'd9:    round_constant = 64'h0000_0000_0000_0088;
      5'd10:   round_constant = 64'h0000_0000_8000_8009;
      5'd11:   round_constant = 64'h0000_0000_8000_000A;
      5'd12:   round_constant = 64'h0000_0000_8000_808B;
      5'd13:   round_constant = 64'h8000_0000_0000_008B;
      5'd14:   round_constant = 64'h8000_0000_0000_8089;
      5'd15:   round_constant = 64'h8000_0000_0000_8003;
      5'd16:   round_constant = 64'h8000_0000_0000_8002;
      5'd17:   round_constant = 64'h8000_0000_0000_0080;
      5'd18:   round_constant = 64'h0000_0000_0000_800A;
      5'd19:   round_constant = 64'h8000_0000_8000_000A;
      5'd20:   round_constant = 64'h8000_0000_8000_8081;
      5'd21:   round_constant = 64'h8000_0000_0000_8080;
      5'd22:   round_constant = 64'h0000_0000_8000_0001;
      5'd23:   round_constant = 64'h8000_0000_8000_8008;
      default: round_constant = 64'h0000_0000_0000_0000;
    endcase
  end

endmodule
