`timescale 1ns/1ps

module xtc_scan_tb;

  localparam int CHAINS = 10;
  localparam int PHASES = 4;
  localparam int MARGIN = 64;

  // phases of the stream sent into every chain
  localparam int ZEROS = 0;
  localparam int ONES = 1;
  localparam int RANDOM = 2;
  localparam int FLUSH = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  sorrento_xtc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .corr_valid    (1'b0),
    .corr_data     ('0),
    .strobe_shot   (1'b0),
    .strobe_adapt  (1'b0),
    .det_valid     (),
    .det_first     (),
    .det_data      (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period, in phase
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  int length [CHAINS];
  int measured [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int errors [CHAINS][PHASES];
  bit sent [CHAINS][];
  bit [31:0] state [CHAINS];

  function automatic bit next_random(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  int segment;
  int cycles;
  int failed;

  initial begin
    segment = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        $fatal(1, "missing +length%0d", chain);
      end
      if (length[chain] > segment)
        segment = length[chain];
    end
    // every phase outlasts the longest chain, so each chain is flushed
    // before the ones arrive and the random part is longer than any chain
    segment += MARGIN;
    cycles = PHASES * segment;

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      measured[chain] = -1;
      first_error[chain] = -1;
    end

    // shift
    // Data changes and the outputs are read at the falling edge, half a
    // period away from the capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic out = scan_out[chain];
        automatic int phase = cycle / segment;
        automatic bit value = phase == ONES || (phase == RANDOM && next_random(chain));
        if (cycle >= length[chain]) begin
          automatic int origin = cycle - length[chain];
          compared[chain]++;
          if ($isunknown(out))
            unknown[chain]++;
          if (out !== sent[chain][origin]) begin
            errors[chain][origin / segment]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        if (measured[chain] < 0 && cycle >= ONES * segment && out === 1'b1)
          measured[chain] = cycle - ONES * segment;
        sent[chain][cycle] = value;
        scan_in[chain] = value;
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = errors[chain][ZEROS] + errors[chain][ONES] + errors[chain][RANDOM] + errors[chain][FLUSH];
      automatic bit good = wrong == 0 && measured[chain] == length[chain];
      $display("chain %0d: %s, length %s, expected %0d, %0d bits compared, errors %0d zero %0d one %0d random %0d flush, %0d unknown%s",
               chain, good ? "PASS" : "FAIL", measured[chain] < 0 ? "not seen" : $sformatf("%0d", measured[chain]),
               length[chain], compared[chain], errors[chain][ZEROS], errors[chain][ONES], errors[chain][RANDOM],
               errors[chain][FLUSH], unknown[chain],
               first_error[chain] < 0 ? "" : $sformatf(", first error at cycle %0d", first_error[chain]));
      failed += !good;
    end
    $display("shifted %0d cycles of 40 ns in every chain", cycles);
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
