// Checks that no output of acq is unknown once its domain is out of reset.
`timescale 1ns / 1ps

module reset_sim;

  localparam real    CORE_LOW = 5.556;          // ns, clk_core at 90 MHz (11.111 ns)
  localparam real    CORE_HIGH = 5.555;
  localparam real    RING_HALF = 20.0;          // ns, ring_clk at 25 MHz
  localparam real    RING_OFFSET = 3.3;         // ns, keeps the ring edges off the core edges
  localparam real    RELEASE_DELAY = 3.0;       // ns after a rising edge
  localparam integer CORE_RESET_CYCLES = 10;
  localparam integer RING_RESET_CYCLES = 6;
  localparam integer RUN_CYCLES = 400;          // clk_core cycles after the core release
  localparam integer SLOT = 5;
  localparam integer FRAME_SPACING = 9;         // ring_clk cycles from frame to frame
  localparam integer FRAME_KINDS = 9;

  // A domain's internal reset is released on the second rising edge of its
  // clock after the pin rises. Checking starts on that edge, which still
  // samples the output registers as reset.
  localparam integer SYNC_DEPTH = 2;

  // PORTS

  reg         clk_core = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_ring_n = 1'b0;
  reg         scan_clk = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg   [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  reg   [7:0] fe_sample_i = 8'd0;
  reg   [7:0] fe_sample_q = 8'd0;
  reg         fe_sample_valid = 1'b0;
  wire [15:0] fe_corr_freq;
  wire [11:0] fe_corr_timing;
  wire        fe_corr_valid;
  wire [31:0] ctl_report_data;
  wire        ctl_report_valid;
  reg         ctl_report_ready = 1'b1;
  reg         ctl_arm = 1'b0;
  reg         ctl_switch_window = 1'b0;
  reg   [7:0] ring_in_data = 8'd0;
  reg         ring_in_frame = 1'b0;
  wire  [7:0] ring_out_data;
  wire        ring_out_frame;

  acq dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .ring_clk          (ring_clk),
    .rst_ring_n        (rst_ring_n),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_sample_i       (fe_sample_i),
    .fe_sample_q       (fe_sample_q),
    .fe_sample_valid   (fe_sample_valid),
    .fe_corr_freq      (fe_corr_freq),
    .fe_corr_timing    (fe_corr_timing),
    .fe_corr_valid     (fe_corr_valid),
    .ctl_report_data   (ctl_report_data),
    .ctl_report_valid  (ctl_report_valid),
    .ctl_report_ready  (ctl_report_ready),
    .ctl_arm           (ctl_arm),
    .ctl_switch_window (ctl_switch_window),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame)
  );

  // CLOCKS AND RESETS

  initial forever begin
    #(CORE_LOW) clk_core = 1'b1;
    #(CORE_HIGH) clk_core = 1'b0;
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(RELEASE_DELAY) rst_core_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RELEASE_DELAY) rst_ring_n = 1'b1;
  end

  // OUTPUT GROUPS

  localparam integer FE_CORR_VALID = 0;
  localparam integer FE_CORR_FREQ = 1;
  localparam integer FE_CORR_TIMING = 2;
  localparam integer CTL_REPORT_VALID = 3;
  localparam integer CTL_REPORT_DATA = 4;
  localparam integer RING_OUT_FRAME = 5;
  localparam integer RING_OUT_DATA = 6;
  localparam integer SCAN_OUT = 7;
  localparam integer GROUPS = 8;

  function [8*16:1] group_name(input integer group);
    case (group)
      FE_CORR_VALID:    group_name = "fe_corr_valid";
      FE_CORR_FREQ:     group_name = "fe_corr_freq";
      FE_CORR_TIMING:   group_name = "fe_corr_timing";
      CTL_REPORT_VALID: group_name = "ctl_report_valid";
      CTL_REPORT_DATA:  group_name = "ctl_report_data";
      RING_OUT_FRAME:   group_name = "ring_out_frame";
      RING_OUT_DATA:    group_name = "ring_out_data";
      default:          group_name = "scan_out";
    endcase
  endfunction

  integer edges [0:GROUPS-1];
  integer unknown_edges [0:GROUPS-1];
  real    first_check [0:GROUPS-1];
  real    first_unknown [0:GROUPS-1];
  reg  [31:0] first_value [0:GROUPS-1];
  integer group;

  initial begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      edges[group] = 0;
      unknown_edges[group] = 0;
      first_check[group] = -1.0;
      first_unknown[group] = -1.0;
      first_value[group] = 32'd0;
    end
  end

  // Narrower outputs are zero-extended, which keeps their unknown bits.
  task check(input integer group, input [31:0] value);
    begin
      if (edges[group] == 0) first_check[group] = $realtime;
      edges[group] = edges[group] + 1;
      if ((^value) === 1'bx) begin
        if (unknown_edges[group] == 0) begin
          first_unknown[group] = $realtime;
          first_value[group] = value;
        end
        unknown_edges[group] = unknown_edges[group] + 1;
      end
    end
  endtask

  // SAMPLING

  // Outputs are read on the rising edge itself, before the flops' unit
  // delay, so each sample is the value held through the cycle before.
  // scan_out must be low in functional mode, and in a stitched netlist
  // scan_out[k] is the last flop of chain k, so it is checked as well.
  integer core_edges = 0;
  integer ring_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) core_edges = core_edges + 1;
    if (core_edges >= SYNC_DEPTH) begin
      check(FE_CORR_VALID, fe_corr_valid);
      check(FE_CORR_FREQ, fe_corr_freq);
      check(FE_CORR_TIMING, fe_corr_timing);
      check(CTL_REPORT_VALID, ctl_report_valid);
      check(CTL_REPORT_DATA, ctl_report_data);
      check(SCAN_OUT, scan_out[6:0]);
    end
  end

  always @(posedge ring_clk) begin
    if (rst_ring_n === 1'b1) ring_edges = ring_edges + 1;
    if (ring_edges >= SYNC_DEPTH) begin
      check(RING_OUT_FRAME, ring_out_frame);
      check(RING_OUT_DATA, ring_out_data);
      check(SCAN_OUT, scan_out[7]);
    end
  end

  // RING FRAMES

  function [7:0] frame_byte(input integer kind, input integer position);
    reg [7:0]  header;
    reg [7:0]  address;
    reg [31:0] data;
    begin
      data = 32'd0;
      case (kind)
        0: begin header = 8'h41; address = 8'h00; end                       // read ID
        1: begin header = 8'h81; address = 8'h01; data = 32'd300; end       // write ALARM_THRESHOLD
        2: begin header = 8'h41; address = 8'h01; end                       // read ALARM_THRESHOLD
        3: begin header = 8'h41; address = 8'h08; end                       // read STATUS
        4: begin header = 8'h41; address = 8'h0E; end                       // read LAST_OUTCOME
        5: begin header = 8'h42; address = 8'h00; end                       // read of node 2
        6: begin header = 8'h81; address = 8'h02; data = 32'd1600000; end   // write DFT_THRESHOLD
        7: begin header = 8'h41; address = 8'h0D; end                       // read SLOT_ERRORS
        default: begin header = 8'h41; address = 8'h20; end                 // unmapped
      endcase
      case (position)
        0: frame_byte = header;
        1: frame_byte = address;
        2: frame_byte = data[7:0];
        3: frame_byte = data[15:8];
        4: frame_byte = data[23:16];
        5: frame_byte = data[31:24];
        default: frame_byte = 8'd0;
      endcase
    end
  endfunction

  // Frames start in the first cycle after the internal release, so the
  // first ones are answered as not ready.
  integer frame = 0;
  integer position;

  initial begin
    wait (rst_ring_n === 1'b1);
    repeat (SYNC_DEPTH) @(posedge ring_clk);
    forever begin
      for (position = 0; position < FRAME_SPACING; position = position + 1) begin
        @(negedge ring_clk);
        ring_in_frame = position == 0;
        ring_in_data = frame_byte(frame % FRAME_KINDS, position);
      end
      frame = frame + 1;
    end
  end

  // SAMPLES AND STROBES

  // Inputs change on the falling edge, away from the sampling edge.
  localparam integer FIRST_ARM = 40;
  localparam integer SWITCH = 180;
  localparam integer SECOND_ARM = 250;

  reg     [15:0] lfsr = 16'hace1;
  integer        cycle;
  integer        unchecked;
  integer        unknown;
  integer        earliest;

  initial begin
    wait (rst_core_n === 1'b1);
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      fe_sample_valid = cycle % SLOT == 0;
      fe_sample_i = lfsr[7:0];
      fe_sample_q = lfsr[15:8];
      ctl_arm = cycle == FIRST_ARM || cycle == SECOND_ARM;
      ctl_switch_window = cycle == SWITCH;
    end
    @(posedge clk_core);
    #1;

    // VERDICT

    unchecked = 0;
    unknown = 0;
    earliest = -1;
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (edges[group] == 0) begin
        unchecked = unchecked + 1;
        $display("reset-sim: %0s, no edge checked: FAIL", group_name(group));
      end else if (unknown_edges[group] == 0) begin
        $display("reset-sim: %0s, %0d edges from %0.1f ns, no unknown: pass",
                 group_name(group), edges[group], first_check[group]);
      end else begin
        unknown = unknown + 1;
        if (earliest < 0 || first_unknown[group] < first_unknown[earliest]) earliest = group;
        $display("reset-sim: %0s, %0d edges from %0.1f ns, unknown on %0d, first at %0.1f ns (%h): FAIL",
                 group_name(group), edges[group], first_check[group], unknown_edges[group],
                 first_unknown[group], first_value[group]);
      end
    end
    if (unknown > 0)
      $display("reset-sim: FAIL, %0d of %0d outputs unknown after reset, first %0s at %0.1f ns",
               unknown, GROUPS, group_name(earliest), first_unknown[earliest]);
    else if (unchecked > 0)
      $display("reset-sim: FAIL, %0d of %0d outputs never checked", unchecked, GROUPS);
    else
      $display("reset-sim: PASS, %0d outputs known on every edge from the internal releases", GROUPS);
    $finish;
  end

endmodule
