// Scan shift through every chain of a level's netlist
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  // Bits of a chain's output compared at the measured length, at the least
  localparam int WINDOW = 128;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  // Shift mode at every level. The top takes scan_clk through its root muxes, so its functional
  // clocks are left open.
  `DUT dut (
    .`CLOCK   (clock),
    .scan_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Stimulus
  // Every chain gets the prefix 1111_0000, then a walking one whose place gives the chain's
  // index, then a sequence of its own from a 31-bit LFSR, so that crossed chains can't match.
  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'(chain + 1) * 31'h2545_f491;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 8) begin
          stimulus[cycle][chain] = cycle < 4;
        end else if (cycle < 8 + CHAINS) begin
          stimulus[cycle][chain] = cycle - 8 == chain;
        end else begin
          stimulus[cycle][chain] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  end

  // Shift
  // response[n] is sampled after n rising edges, so a chain of L flops returns stimulus[n] in
  // response[n + L].
  initial begin
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end
    measure();
    $finish;
  end

  // Measure
  // A chain's length is the first delay at which every bit that had time to arrive matches, in
  // one polarity, with no x or z.
  task automatic measure();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      int inverted = 0;
      for (int delay = 0; delay <= CYCLES - WINDOW && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match = 1'b1;
          for (int cycle = 0; cycle + delay < CYCLES && match; cycle++) begin
            match = response[cycle + delay][chain] === (stimulus[cycle][chain] ^ polarity[0]);
          end
          if (match) begin
            found = delay;
            inverted = polarity;
          end
        end
      end
      if (found < 0) begin
        $display("measured %0d none", chain);
      end else begin
        $display("measured %0d %0d %0d", chain, found, inverted);
      end
    end
  endtask

endmodule
