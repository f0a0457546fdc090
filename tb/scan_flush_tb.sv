// Scan flush of a netlist: a pattern shifted through every chain must leave it after the chain's length.
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_flush_pkg::*;

  localparam real PERIOD_NS = 10.0;       // shift mode, 100 MHz
  localparam int CHECKED_BITS = 128;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_flush_dut u_dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // A hash of chain and cycle, so that every chain carries its own sequence and a
  // chain that is too long, too short or joined to another does not match.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;

    mixed = cycle * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 13);
    return mixed[7];
  endfunction

  // SHIFT
  // Each cycle drives scan_in while the clock is low and samples scan_out just before
  // the rising edge. The lockup latch at the end of a chain adds no cycle, so the bit
  // driven in cycle c leaves in cycle c + LENGTH, inverted once by every SDFH flop.
  int mismatches [CHAINS];
  int longest;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    longest = 0;
    foreach (LENGTH[k]) begin
      mismatches[k] = 0;
      if (LENGTH[k] > longest) begin
        longest = LENGTH[k];
      end
    end

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, cycle);
      end
      #(PERIOD_NS * 0.4);

      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k] && cycle < LENGTH[k] + CHECKED_BITS) begin
          if (scan_out[k] !== (pattern(k, cycle - LENGTH[k]) ^ INVERT[k])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("%t: chain %0d, bit %0d: scan_out %b, expected %b", $realtime, k,
                       cycle - LENGTH[k], scan_out[k], pattern(k, cycle - LENGTH[k]) ^ INVERT[k]);
            end
          end
        end
      end

      #(PERIOD_NS * 0.1) clk = 1'b1;
      #(PERIOD_NS * 0.5) clk = 1'b0;
    end

    // VERDICT
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", k, LENGTH[k], mismatches[k], CHECKED_BITS);
    end
    if (mismatches.sum() == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("%0d chains do not shift", mismatches.sum() with (int'(item != 0)));
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end
endmodule
