// Speed bridge testbench
module tb_bridge (
  input logic clk_left,
  input logic clk_right,
  input logic clk_core
);

  localparam int WINDOW = 4096;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  function automatic logic [11:0] value(input logic [47:0] sample, input int channel);
    value = 12'(sample * 5 + 48'(channel) * 301);
  endfunction

  // resets
  logic [1:0] lane_rst_n = '0;
  logic       core_rst_n = 1'b0;
  logic [1:0] clocks;

  assign clocks = {clk_right, clk_left};

  // count generators, the right one running late by a fixed number of pairs
  logic [1:0]             running = '0;
  logic [1:0]             valid;
  logic [1:0][47:0]       count;
  logic [1:0]             first, take;
  logic [1:0][3:0][23:0]  pair;
  logic [1:0][1:0]        full, busy;
  logic [1:0][1:0][47:0]  tag;
  logic [1:0]             flushed;
  logic [1:0][31:0]       overruns;
  logic                   rd_enable;
  logic [1:0][11:0]       rd_address;
  logic [1:0][3:0][23:0]  rd_pair;
  logic [1:0][47:0]       next_count;
  logic [1:0][1:0]        phase;
  logic [1:0][1:0]        window;
  logic [1:0]             stall = '0;

  for (genvar s = 0; s < 2; s++) begin : g_side
    always_ff @(posedge clocks[s] or negedge lane_rst_n[s])
      if (!lane_rst_n[s]) begin
        phase[s] <= '0;
        valid[s] <= 1'b0;
      end else begin
        phase[s] <= phase[s] == 2'd2 ? 2'd0 : phase[s] + 2'd1;
        valid[s] <= phase[s] != 2'd2 && running[s] && !stall[s];
        if (phase[s] != 2'd2 && running[s] && !stall[s]) begin
          count[s]      <= next_count[s];
          next_count[s] <= next_count[s] + 48'd2;
          first[s]      <= next_count[s][11:0] == 0;
          if (next_count[s][11:0] == 0) window[s] <= next_count[s] / WINDOW % 3 == 0 ? 2'd0 : window[s] + 2'd1;
          take[s]       <= next_count[s] / WINDOW % 3 == 0;
          for (int c = 0; c < 4; c++)
            pair[s][c] <= {value(next_count[s] + 1, 4 * s + c), value(next_count[s], 4 * s + c)};
        end
      end

    bridge_write u_write (
      .lane_clk(clocks[s]), .lane_rst_n(lane_rst_n[s]), .flush(1'b0), .running(running[s]),
      .in_valid(valid[s]), .in_count(count[s]), .in_first(first[s]), .in_take(take[s]),
      .in_pair(pair[s]), .full(full[s]), .tag(tag[s]), .busy(busy[s]), .flushed(flushed[s]),
      .overruns(overruns[s]), .core_clk(clk_core), .rd_enable(rd_enable),
      .rd_address(rd_address[s]), .rd_pair(rd_pair[s])
    );
  end

  logic                     in_valid, in_first;
  logic [47:0]              in_tag;
  logic [7:0][11:0]         in_sample;
  logic                     core_flushed, mismatch;
  logic [31:0]              mismatches, windows;

  bridge_read u_read (
    .clk(clk_core), .rst_n(core_rst_n), .flush(1'b0),
    .side_full(full), .side_tag(tag), .side_busy(busy), .flushed(core_flushed),
    .rd_enable, .rd_address, .rd_pair,
    .in_valid, .in_first, .in_tag, .in_sample,
    .mismatch, .mismatches, .windows
  );

  // check every window that reaches the core
  int          received = 0;
  int          bad_samples = 0;
  int          index = WINDOW;
  int          idle = 0;
  int          short_windows = 0;
  logic [47:0] current = '0;
  logic [47:0] last_tag = '0;
  bit          have_last = 0;
  int          backwards = 0;
  int          gaps = 0;

  always_ff @(posedge clk_core) begin
    if (in_valid && in_first) begin
      if (index != WINDOW && have_last) short_windows++;
      if (have_last && in_tag <= last_tag) backwards++;
      if (have_last && in_tag != last_tag + 3 * WINDOW) gaps++;
      if (in_tag % (3 * WINDOW) != 0) backwards++;
      current   = in_tag;
      last_tag  = in_tag;
      have_last = 1;
      index     = 0;
      received++;
    end
    if (in_valid) begin
      for (int c = 0; c < 8; c++)
        if (in_sample[c] !== value(current + 48'(index), c)) bad_samples++;
      index++;
    end else if (have_last && index == WINDOW) begin
      idle++;
    end
  end

  task automatic lane_clocks(input int n);
    repeat (n) @(posedge clk_left);
  endtask

  initial begin
    count      = '0;
    next_count = '0;
    first      = '0;
    take       = '0;
    pair       = '0;
    window     = '0;
    lane_clocks(10);
    lane_rst_n = 2'b11;
    core_rst_n = 1'b1;

    // start the right side 700 pairs late, so its windows arrive late
    $display("bridge: late right side, eight windows");
    running[0] = 1'b1;
    lane_clocks(1050);
    @(posedge clk_right) running[1] <= 1'b1;
    lane_clocks(8 * 9216 + 4000);
    check(received >= 8, $sformatf("eight windows received (%0d)", received));
    check(gaps == 0 && backwards == 0, $sformatf("no window lost or repeated (gaps %0d)", gaps));

    // hold the right stream back for 400 lane clocks, so its next window is late
    $display("bridge: right stream delayed by 400 lane clocks");
    idle = 0;
    @(posedge clk_right) stall[1] <= 1'b1;
    repeat (400) @(posedge clk_right);
    @(posedge clk_right) stall[1] <= 1'b0;
    lane_clocks(3 * 9216);
    check(idle >= 150, $sformatf("late window inserted idle cycles (%0d)", idle));
    check(gaps == 0 && backwards == 0, "no window lost to the late window");
    check(bad_samples == 0 && short_windows == 0, "every sample of every window matches");
    check(overruns[0] == 0 && overruns[1] == 0, "no overrun in steady state");

    // reset the right lane side in the middle of a window and restart at once
    $display("bridge: lane reset in mid-window");
    wait (u_read.active && u_read.sample == 12'd2000);
    lane_clocks(3000);
    @(posedge clk_right) lane_rst_n[1] <= 1'b0;
    repeat (5) @(posedge clk_right);
    @(posedge clk_right) lane_rst_n[1] <= 1'b1;
    gaps = 0;
    lane_clocks(6 * 9216);
    check(mismatches == 1, $sformatf("one tag mismatch after the lane reset (%0d)", mismatches));
    check(gaps == 1, $sformatf("exactly one window lost to the lane reset (%0d)", gaps));
    check(bad_samples == 0 && short_windows == 0 && backwards == 0, "windows intact after the lane reset");

    // reset the core while it streams a window
    $display("bridge: core reset in mid-window");
    wait (u_read.active && u_read.sample == 12'd1500);
    @(posedge clk_core) core_rst_n <= 1'b0;
    repeat (4) @(posedge clk_core);
    @(posedge clk_core) core_rst_n <= 1'b1;
    gaps = 0;
    lane_clocks(6 * 9216);
    check(short_windows == 1 && gaps == 0, $sformatf("only the interrupted window lost to the core reset (short %0d, gaps %0d)", short_windows, gaps));
    short_windows = 0;
    check(bad_samples == 0 && backwards == 0, "windows intact after the core reset");

    // release the core reset in the cycle that a full half appears
    $display("bridge: core reset released as a window completes");
    @(posedge clk_core) core_rst_n <= 1'b0;
    wait (full[0] != 2'b00 && full[1] != 2'b00);
    @(posedge clk_core) core_rst_n <= 1'b1;
    index = WINDOW;
    gaps = 0;
    lane_clocks(4 * 9216);
    check(gaps == 0 && bad_samples == 0 && backwards == 0, $sformatf("window taken in the first cycles after the reset (gaps %0d)", gaps));

    // restart the left side with a window start in the first cycle after its reset
    $display("bridge: lane reset released on a window start");
    wait (next_count[0] % (3 * WINDOW) == 3 * WINDOW - 4);
    @(posedge clk_left) lane_rst_n[0] <= 1'b0;
    @(posedge clk_left) lane_rst_n[0] <= 1'b1;
    gaps = 0;
    lane_clocks(5 * 9216);
    check(bad_samples == 0 && short_windows == 0 && backwards == 0, "windows intact after the left reset");
    check(gaps <= 1, $sformatf("at most one window lost to the left reset (%0d)", gaps));

    $display("bridge: %0d windows, %0d idle cycles, %0d mismatches", received, idle, mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bridge test failed");
    $finish;
  end

endmodule
