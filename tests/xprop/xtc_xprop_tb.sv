`timescale 1ns/1ps

module xtc_xprop_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.3;
  localparam real RESET_AT_NS = 32.0;
  localparam int IDLE_CYCLES = 300;
  localparam int SHOT_SAMPLES = 48;
  localparam int TAIL_CYCLES = 300;
  localparam int REPORT_LIMIT = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         corr_valid = 1'b0;
  logic [95:0]  corr_data = '0;
  logic         strobe_shot = 1'b0;
  logic         strobe_adapt = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          det_valid;
  wire          det_first;
  wire [127:0]  det_data;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [9:0]    scan_out;

  sorrento_xtc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .corr_valid     (corr_valid),
    .corr_data      (corr_data),
    .strobe_shot    (strobe_shot),
    .strobe_adapt   (strobe_adapt),
    .det_valid      (det_valid),
    .det_first      (det_first),
    .det_data       (det_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // clocks, asynchronous to each other
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // release edges
  // a domain is released on the second rising edge of its clock after its
  // port rises, and its outputs are judged from the edge after that
  int  core_edges = -1;
  int  ring_edges = -1;
  wire core_judged = core_edges >= 3;
  wire ring_judged = ring_edges >= 3;

  always @(posedge clk)
    if (core_edges >= 0)
      core_edges++;

  always @(posedge ring_clk)
    if (ring_edges >= 0)
      ring_edges++;

  always @(rst_n)
    core_edges = rst_n === 1'b1 ? 0 : -1;

  always @(ring_rst_n)
    ring_edges = ring_rst_n === 1'b1 ? 0 : -1;

  // output signatures
  // a run from a random two-state start must give the same outputs as the
  // four-state run, which the run script compares by these signatures
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;
  logic [63:0] core_signature = 64'hcbf2_9ce4_8422_2325;
  logic [63:0] ring_signature = 64'hcbf2_9ce4_8422_2325;

  function automatic logic [63:0] mix(logic [63:0] signature, logic [63:0] value);
    return (signature ^ value) * FNV_PRIME;
  endfunction

  // checks, once a cycle
  int  core_checked = 0;
  int  ring_checked = 0;
  int  unknowns = 0;
  int  det_valid_count = 0;
  int  det_first_count = 0;
  int  ring_byte_count = 0;
  logic [7:0] returned_header = '0;

  task automatic report_unknown(string name, string value, string domain, int cycle);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("XPROP FAIL: %s is %s in %s cycle %0d after release (%0.1f ns)",
             name, value, domain, cycle, $realtime);
  endtask

  always @(negedge clk)
    if (core_judged) begin
      core_checked++;
      if ($isunknown(det_valid))
        report_unknown("det_valid", $sformatf("%b", det_valid), "clk", core_edges - 2);
      if ($isunknown(det_first))
        report_unknown("det_first", $sformatf("%b", det_first), "clk", core_edges - 2);
      if ($isunknown(det_data))
        report_unknown("det_data", $sformatf("%h", det_data), "clk", core_edges - 2);
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out), "clk", core_edges - 2);
      core_signature = mix(core_signature, {52'd0, scan_out, det_first, det_valid});
      core_signature = mix(core_signature, det_data[63:0]);
      core_signature = mix(core_signature, det_data[127:64]);
      if (det_valid === 1'b1)
        det_valid_count++;
      if (det_first === 1'b1)
        det_first_count++;
    end

  always @(negedge ring_clk)
    if (ring_judged) begin
      ring_checked++;
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), "ring_clk", ring_edges - 2);
      if ($isunknown(ring_out_data))
        report_unknown("ring_out_data", $sformatf("%h", ring_out_data), "ring_clk", ring_edges - 2);
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out), "ring_clk", ring_edges - 2);
      ring_signature = mix(ring_signature, {55'd0, ring_out_valid, ring_out_data});
      if (ring_out_valid === 1'b1) begin
        if (ring_byte_count == 0)
          returned_header = ring_out_data;
        ring_byte_count++;
      end
    end

  // stimulus
  task automatic send_ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic random_samples();
    for (int c = 0; c < 8; c++)
      corr_data[12*c +: 12] = 12'($urandom);
  endtask

  initial begin
    bit passed;

    // a few cycles from the unknown start, then both resets at minimum length
    #(RESET_AT_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(2 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    #(4 * RING_PERIOD_NS - 2 * CLK_PERIOD_NS);
    ring_rst_n = 1'b1;

    // idle inputs
    wait (core_judged && ring_judged);
    repeat (IDLE_CYCLES) @(negedge clk);

    // one write frame to u_part1: cancel enables 0x20, hop 2
    send_ring_byte(8'h50);
    send_ring_byte(8'h20);
    send_ring_byte(8'h05);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (10) @(negedge ring_clk);

    // one shot, cut short by a valid gap
    @(negedge clk);
    strobe_shot = 1'b1;
    strobe_adapt = 1'b1;
    @(negedge clk);
    strobe_shot = 1'b0;
    strobe_adapt = 1'b0;
    repeat (SHOT_SAMPLES) begin
      corr_valid = 1'b1;
      random_samples();
      @(negedge clk);
    end
    corr_valid = 1'b0;
    corr_data = '0;

    repeat (TAIL_CYCLES) @(negedge clk);

    // the run judges nothing unless the shot and the frame came out
    passed = unknowns == 0;
    if (det_valid_count != SHOT_SAMPLES) begin
      $error("XPROP FAIL: %0d cycles of det_valid where the shot had %0d samples", det_valid_count, SHOT_SAMPLES);
      passed = 1'b0;
    end
    if (det_first_count != 1) begin
      $error("XPROP FAIL: %0d cycles of det_first where one was expected", det_first_count);
      passed = 1'b0;
    end
    if (ring_byte_count != 3 || returned_header[2] !== 1'b1) begin
      $error("XPROP FAIL: the frame came back as %0d bytes with header %02h, not served", ring_byte_count, returned_header);
      passed = 1'b0;
    end

    $display("checked %0d clk cycles and %0d ring_clk cycles after release, %0d unknown outputs",
             core_checked, ring_checked, unknowns);
    $display("signatures clk %016h ring_clk %016h", core_signature, ring_signature);
    if (passed)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #50us;
    $error("XPROP FAIL: watchdog, the stimulus did not finish");
    $finish;
  end

endmodule
