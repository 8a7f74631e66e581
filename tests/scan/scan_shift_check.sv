// ===========================================================================
// scan_shift_check.sv  Random shift through every chain, length and polarity
// ===========================================================================

module scan_shift_check #(
  parameter int CHAINS = 16
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 100 MHz shift clock
  localparam time PERIOD = 10ns;

  // Bits compared behind the longest chain, and room for the longest
  localparam int WINDOW = 128;
  localparam int LIMIT  = 8192;

  // Traced chains, one word each: twice the length plus the polarity
  logic [31:0]      expected [CHAINS];
  logic [LIMIT-1:0] sent     [CHAINS];
  logic [LIMIT-1:0] received [CHAINS];

  int    cycles;
  int    failures;
  string chains_file;

  initial begin
    clk     = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE with the traced chains");
    end
    $readmemh(chains_file, expected);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $fatal(1, "%s holds no entry for chain %0d", chains_file, chain);
      end
      cycles = (expected[chain] >> 1) + WINDOW > cycles ? (expected[chain] >> 1) + WINDOW : cycles;
    end
    if (cycles > LIMIT) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d", cycles - WINDOW, LIMIT - WINDOW);
    end

    // Shift: drive after the falling edge, sample before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain]     = sent[chain][cycle];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // Measure: the first delay at which the output repeats the input,
    // straight or inverted, over the rest of the run
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic polarity;
      logic found;

      found = 1'b0;
      for (int delay = 0; delay <= cycles - WINDOW && !found; delay++) begin
        logic match;
        polarity = received[chain][delay] ^ sent[chain][0];
        match    = !$isunknown(polarity);
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = received[chain][cycle] === (sent[chain][cycle - delay] ^ polarity);
        end
        if (match) begin
          found  = 1'b1;
          length = delay;
        end
      end

      if (found && length == int'(expected[chain] >> 1) && polarity == expected[chain][0]) begin
        $display("PASS  shift chain %0d  %0d flops, %s", chain, length,
                 polarity ? "inverting" : "not inverting");
      end else if (found) begin
        failures++;
        $display("FAIL  shift chain %0d  %0d flops, %s, traced %0d, %s", chain, length,
                 polarity ? "inverting" : "not inverting", expected[chain] >> 1,
                 expected[chain][0] ? "inverting" : "not inverting");
      end else begin
        failures++;
        $display("FAIL  shift chain %0d  output never follows the input, traced %0d flops",
                 chain, expected[chain] >> 1);
      end
    end

    if (failures > 0) begin
      $fatal(1, "Scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("Scan shift: every chain passed, %0d cycles", cycles);
    $finish;
  end

endmodule
