// Shifts a pseudo-random stream through all eight scan chains at once.
`timescale 1ns / 1ps

module scan_shift_test;

  localparam integer CHAINS = 8;
  localparam integer HALF_PERIOD = 20;   // ns, scan_clk at 25 MHz
  localparam integer MAX_CYCLES = 8192;
  localparam integer TAIL = 128;         // cycles compared beyond the longest chain

  reg        scan_clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  acq dut (
    .clk_core          (1'b0),
    .rst_core_n        (1'b1),
    .ring_clk          (1'b0),
    .rst_ring_n        (1'b1),
    .scan_clk          (scan_clk),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_sample_i       (8'd0),
    .fe_sample_q       (8'd0),
    .fe_sample_valid   (1'b0),
    .fe_corr_freq      (),
    .fe_corr_timing    (),
    .fe_corr_valid     (),
    .ctl_report_data   (),
    .ctl_report_valid  (),
    .ctl_report_ready  (1'b0),
    .ctl_arm           (1'b0),
    .ctl_switch_window (1'b0),
    .ring_in_data      (8'd0),
    .ring_in_frame     (1'b0),
    .ring_out_data     (),
    .ring_out_frame    ()
  );

  // STIMULUS STATE

  reg     [30:0] lfsr [0:CHAINS-1];
  reg            sent [0:CHAINS*MAX_CYCLES-1];
  integer        length [0:CHAINS-1];
  integer        compared [0:CHAINS-1];
  integer        mismatches [0:CHAINS-1];
  integer        first_mismatch [0:CHAINS-1];
  integer        chain;
  integer        cycle;
  integer        cycles;
  integer        value;
  integer        failed;
  reg            expected;
  reg    [127:0] plusarg;

  initial begin
    failed = 0;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(plusarg, "length%0d=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        $display("scan-sim: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] + TAIL > MAX_CYCLES) begin
        $display("scan-sim: FAIL, chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + TAIL > cycles) cycles = length[chain] + TAIL;
      lfsr[chain] = 31'h2545f491 ^ (31'h9e3779 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // SHIFT

    // scan_in changes mid-cycle, away from both edges, and scan_out is read
    // just before the next rising edge. After rising edge c the last flop of
    // a chain of length L holds the bit sent in cycle c - L + 1.
    #(HALF_PERIOD);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain * MAX_CYCLES + cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(HALF_PERIOD / 2) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      #(HALF_PERIOD / 2 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = sent[chain * MAX_CYCLES + cycle - length[chain] + 1];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      #1;
    end

    // VERDICT

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("scan-sim: chain %0d, %0d flops, %0d bits compared, no mismatch: pass",
                 chain, length[chain], compared[chain]);
      end else begin
        failed = failed + 1;
        $display("scan-sim: chain %0d, %0d flops, %0d bits compared, %0d mismatches, first in cycle %0d: FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0)
      $display("scan-sim: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("scan-sim: FAIL, %0d of %0d chains, %0d shift cycles", failed, CHAINS, cycles);
    $finish;
  end

endmodule
