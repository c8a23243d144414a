// Time base testbench
module tb_time_base #(
  parameter int SECOND = 180_000_000,
  // a broken crossing that skips the decision synchronizer, which the time base must flag
  parameter bit UNSYNCED = 1'b0,
  // a broken table that writes every entry half the table away, which the table must flag
  parameter bit SHIFTED = 1'b0
) (
  input logic clk_left,
  input logic clk_right,
  input logic clk_core
);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // PPS edge times in hundredths of a bit, at most eight pulses ahead
  longint edges [8];
  int     edge_count = 0;
  longint width = 300_000;
  int     delta = 0;
  int     right_offset = 3;
  // each side's PPS pin late by this many hundredths of a bit
  int     pin_delay [2] = '{0, 0};
  // per pulse: its own width when above 0, and the pins it is given on (bit 0 left, bit 1 right)
  longint edge_width [8] = '{default: 0};
  bit [1:0] edge_pins [8] = '{default: 2'b11};

  function automatic bit pps_level(input int side, input longint bit_time);
    pps_level = 0;
    for (int k = 0; k < edge_count; k++)
      if (edge_pins[k][side] && bit_time >= edges[k] && bit_time < edges[k] + (edge_width[k] > 0 ? edge_width[k] : width))
        pps_level = 1;
  endfunction

  logic       rst_n = 1'b0;
  logic       station_rst_n = 1'b1;
  logic [1:0] lane_rst_n = 2'b11;
  logic [1:0] side_rst_n;
  logic [1:0] arm = '0;
  logic [1:0] clocks;

  assign clocks     = {clk_right, clk_left};
  assign side_rst_n = {rst_n && station_rst_n && lane_rst_n[1], rst_n && station_rst_n && lane_rst_n[0]};

  // pairs of both sides, samples carrying the index of their instant
  logic [1:0]            valid;
  logic [1:0][5:0]       pps;
  logic [1:0][95:0]      data;
  logic [1:0][1:0]       phase;
  longint                sample [2];
  longint                pair_sample [2];

  for (genvar s = 0; s < 2; s++) begin : g_source
    always_ff @(posedge clocks[s] or negedge rst_n)
      if (!rst_n) begin
        phase[s]  <= '0;
        valid[s]  <= 1'b0;
        sample[s] <= s == 0 ? 0 : right_offset;
      end else begin
        phase[s] <= phase[s] == 2'd2 ? 2'd0 : phase[s] + 2'd1;
        valid[s] <= phase[s] != 2'd2;
        if (phase[s] != 2'd2) begin
          for (int b = 0; b < 6; b++)
            pps[s][b] <= pps_level(s, 300 * (sample[s] + b / 3) + 100 * (b % 3) + 50 + (s == 1 ? delta : 0) - pin_delay[s]);
          for (int c = 0; c < 4; c++)
            data[s][24 * c +: 24] <= {12'(sample[s] + 1), 12'(sample[s])};
          pair_sample[s] <= sample[s];
          sample[s] <= sample[s] + 2;
        end
      end
  end

  logic              right_ref;
  logic signed [7:0] skew = '0;
  logic [1:0]        decided, running, out_valid, out_first, out_take, filled;
  logic [1:0][1:0]   decided_bit, edge_bit;
  logic [1:0][95:0]  out_data;
  logic [1:0][47:0]  out_count, latch;
  logic [1:0][31:0]  interval, missing, ignored, reacquired, alarms, moved;

  logic            right_synced;
  logic            table_we, table_re;
  logic [5:0]      table_waddr;
  logic [3:0]      table_wdata;
  logic [1:0][4:0] table_raddr;
  logic [1:0][3:0] table_rdata;

  sync_level u_ref (.clk(clk_right), .rst_n(side_rst_n[1]), .async_in(decided[0]), .sync_out(right_synced));

  pps_edge_table u_table (
    .write_clk(clk_left), .we(table_we), .waddr(table_waddr + (SHIFTED ? 6'd32 : 6'd0)), .wdata(table_wdata),
    .read_clk(clk_right), .re(table_re), .raddr(table_raddr), .rdata(table_rdata)
  );

  assign right_ref = UNSYNCED ? decided[0] : right_synced;

  time_base #(.LEFT(1'b1), .INTERVAL(SECOND)) u_left (
    .clk(clk_left), .rst_n(side_rst_n[0]), .arm(arm[0]), .pair_valid(valid[0]), .pair_pps(pps[0]), .pair_data(data[0]),
    .ref_valid(1'b0), .ref_bit(2'd0), .skew(8'sd0), .tolerance(16'd16),
    .decided(decided[0]), .decided_bit(decided_bit[0]), .running(running[0]),
    .table_we, .table_waddr, .table_wdata, .table_re(), .table_raddr(), .table_rdata('0),
    .out_valid(out_valid[0]), .out_data(out_data[0]), .out_count(out_count[0]),
    .out_first(out_first[0]), .out_take(out_take[0]), .edge_bit(edge_bit[0]), .latch(latch[0]),
    .interval(interval[0]), .missing(missing[0]), .filled(filled[0]), .ignored(ignored[0]),
    .reacquired(reacquired[0]), .alarms(alarms[0]), .moved(moved[0])
  );

  time_base #(.LEFT(1'b0), .INTERVAL(SECOND)) u_right (
    .clk(clk_right), .rst_n(side_rst_n[1]), .arm(arm[1]), .pair_valid(valid[1]), .pair_pps(pps[1]), .pair_data(data[1]),
    .ref_valid(right_ref), .ref_bit(decided_bit[0]), .skew(skew), .tolerance(16'd16),
    .decided(decided[1]), .decided_bit(decided_bit[1]), .running(running[1]),
    .table_we(), .table_waddr(), .table_wdata(), .table_re, .table_raddr, .table_rdata,
    .out_valid(out_valid[1]), .out_data(out_data[1]), .out_count(out_count[1]),
    .out_first(out_first[1]), .out_take(out_take[1]), .edge_bit(edge_bit[1]), .latch(latch[1]),
    .interval(interval[1]), .missing(missing[1]), .filled(filled[1]), .ignored(ignored[1]),
    .reacquired(reacquired[1]), .alarms(alarms[1]), .moved(moved[1])
  );

  // instant index minus count at the first output pair of each side
  longint offset [2];
  bit     seen [2];

  for (genvar s = 0; s < 2; s++) begin : g_watch
    always_ff @(posedge clocks[s])
      if (out_valid[s] && !seen[s]) begin
        offset[s] = longint'(out_data[s][11:0]) - longint'(out_count[s][11:0]);
        offset[s] = (offset[s] % 4096 + 4096) % 4096;
        seen[s]   = 1;
      end
  end

  // count each side's pairs since its own reset, and keep the first sample of its first pair
  longint pairs [2];
  longint first_sample [2];

  for (genvar s = 0; s < 2; s++) begin : g_pairs
    always_ff @(posedge clocks[s] or negedge side_rst_n[s])
      if (!side_rst_n[s]) pairs[s] <= 0;
      else if (valid[s]) begin
        if (pairs[s] == 0) first_sample[s] <= pair_sample[s];
        pairs[s] <= pairs[s] + 1;
      end
  end

  task automatic arm_both();
    @(posedge clk_left) arm <= 2'b00;
    repeat (20) @(posedge clk_left);
    @(posedge clk_left) arm <= 2'b11;
    repeat (5) @(posedge clk_left);
    seen[0] = 0;
    seen[1] = 0;
  endtask

  // one placement case: right frames delta/100 bits late, edge in bit k of a sample
  task automatic skew_case(input int frame_delay, input int skew_value, input int k);
    longint edge_sample;
    int     alarms_before;
    alarms_before = alarms[0];
    delta = frame_delay;
    skew  = 8'(skew_value);
    arm_both();
    edge_sample = sample[0] + 600;
    edges[0]   = 300 * edge_sample + 100 * k + 30;
    edge_count = 1;
    repeat (2000) @(posedge clk_left);
    check(seen[0] && seen[1], $sformatf("both sides running (delay %0d, bit %0d)", frame_delay, k));
    check(offset[0] == edge_sample % 4096, $sformatf("left zero at the edge sample (delay %0d, bit %0d: %0d, expected %0d)", frame_delay, k, offset[0], edge_sample % 4096));
    check(offset[0] == offset[1], $sformatf("same index on both sides (delay %0d, skew %0d, bit %0d: %0d, %0d)",
                                            frame_delay, skew_value, k, offset[0], offset[1]));
    check((alarms[0] != alarms_before) == (k != 1), $sformatf("phase alarm for bit %0d", k));
    edge_count = 0;
  endtask

  // One arming with the edge placed so that, in the clock in which a side enters PLACED, the
  // pair leaving its delay line is the one that matched that side's previous sample zero
  // (0 after a reset). The side must still start at the pair of the new sample zero.
  localparam int LEAD_FIRST = 14;
  localparam int LEAD_LAST  = 23;

  longint zero_sample = -1;

  task automatic zero_case(input int side, input string kind, input int lead, input int hold);
    longint old_zero, target;
    string  name;
    name = side == 0 ? "left" : "right";
    delta = 0;
    skew  = 8'sd0;
    // reset both time bases, or one side, while the ADCs run on
    if (kind == "power-up") begin
      station_rst_n = 1'b0;
      repeat (10 + hold) @(posedge clk_left);
      station_rst_n = 1'b1;
    end else if (kind == "lane reset") begin
      lane_rst_n[side] = 1'b0;
      repeat (10 + hold) @(posedge clk_left);
      lane_rst_n[side] = 1'b1;
    end
    repeat (40) @(posedge clk_left);

    // take the previous sample zero in the side's own nine-bit count of samples
    old_zero = kind == "re-arm" && zero_sample >= 0 ? (zero_sample - first_sample[side]) % 512 : 0;
    arm_both();

    // put the edge in the middle bit of the first sample of a pair lead pairs after the old one
    target = pairs[side] + 60;
    target = target + ((((old_zero + 1) / 2 + lead - target) % 256) + 256) % 256;
    zero_sample = first_sample[side] + 2 * target;
    edges[0]    = 300 * zero_sample + 130;
    edge_count  = 1;
    repeat (2000) @(posedge clk_left);
    check(seen[0] && seen[1], $sformatf("%s, %s side, lead %0d: both sides running", kind, name, lead));
    check(offset[0] == zero_sample % 4096,
          $sformatf("%s, %s side, lead %0d: left starts at the edge sample (%0d, expected %0d)",
                    kind, name, lead, offset[0], zero_sample % 4096));
    check(offset[1] == zero_sample % 4096,
          $sformatf("%s, %s side, lead %0d: right starts at the edge sample (%0d, expected %0d)",
                    kind, name, lead, offset[1], zero_sample % 4096));
    edge_count = 0;
  endtask

  // pulses at whole seconds from sample zero, with jitter, gaps and extras in samples
  task automatic run_seconds(input longint zero, input longint spacing, input int seconds,
                             input int jitter [8], input int skip, input longint extra);
    edge_count = 0;
    for (int k = 1; k <= seconds; k++) begin
      if (k != skip) begin
        edges[edge_count] = 300 * (zero + k * spacing + jitter[k % 8]) + 130;
        edge_count++;
      end
    end
    if (extra > 0) begin
      edges[edge_count] = 300 * (zero + extra) + 130;
      edge_count++;
    end
  endtask

  // One pulse after an arming at bit 1 on both sides, with each pin late by its own delay. The
  // right side counts a moved edge only when (right bit - left bit) mod 3 differs from arming.
  task automatic moved_pulse(input int left_delay, input int right_delay);
    int    left_bit, right_bit, counted;
    bit    relation_moved;
    string what;
    left_bit       = 1 + left_delay / 100;
    right_bit      = 1 + right_delay / 100;
    relation_moved = (right_bit - left_bit + 3) % 3 != 0;
    what = $sformatf("left edge moved by %0d bit, right edge by %0d bit", left_delay / 100, right_delay / 100);
    $display("time base: PPS with the %s", what);
    counted = moved[1];

    // give the pulse once the previous one has ended
    edge_count   = 0;
    pin_delay[0] = left_delay;
    pin_delay[1] = right_delay;
    edges[0]     = 300 * (sample[0] + 600) + 130;
    edge_count   = 1;
    repeat (2000) @(posedge clk_left);

    check(edge_bit[0] == 2'(left_bit) && edge_bit[1] == 2'(right_bit),
          $sformatf("%s: edges in bits %0d and %0d (%0d and %0d)", what, left_bit, right_bit, edge_bit[0], edge_bit[1]));
    check(moved[1] - counted == (relation_moved ? 1 : 0),
          $sformatf("%s: right side counts %0d moved edges, %0d expected", what, moved[1] - counted, relation_moved));
    check(running[0] && running[1], $sformatf("%s: both sides still running", what));
    edge_count = 0;
    pin_delay  = '{0, 0};
  endtask

  // A 20 ns pulse on the pins given, then a PPS on both pins spacing/100 bits later. Every edge
  // on both pins keeps the arming's relation and an edge on one pin gives none, so no moved edge.
  task automatic close_pulses(input string what, input int first_pins, input int spacing, input int ignored_step);
    int counted, ignored_before;
    $display("time base: %s", what);
    counted        = moved[1];
    ignored_before = ignored[0];

    // give the pair once the previous pulse has ended
    edge_count    = 0;
    edges[0]      = 300 * (sample[0] + 600) + 130;
    edge_width[0] = 1080;
    edge_pins[0]  = 2'(first_pins);
    edges[1]      = edges[0] + spacing;
    edge_count    = 2;
    repeat (2000) @(posedge clk_left);

    check(edge_bit[0] == 2'((1 + spacing / 100) % 3) && edge_bit[1] == 2'((1 + spacing / 100) % 3),
          $sformatf("%s: last edges in bit %0d on both sides (%0d and %0d)", what, (1 + spacing / 100) % 3,
                    edge_bit[0], edge_bit[1]));
    check(moved[1] == counted, $sformatf("%s: right side counts %0d moved edges, 0 expected", what, moved[1] - counted));
    check(ignored[0] - ignored_before == ignored_step,
          $sformatf("%s: left side ignores %0d pulses, %0d expected", what, ignored[0] - ignored_before, ignored_step));
    check(running[0] && running[1], $sformatf("%s: both sides still running", what));
    edge_count    = 0;
    edge_width[0] = 0;
    edge_pins[0]  = 2'b11;
  endtask

  // fail a run that never reaches its last pulse
  longint lane_clocks_run = 0;

  always_ff @(posedge clk_left) begin
    lane_clocks_run <= lane_clocks_run + 1;
    if (lane_clocks_run == 8 * longint'(SECOND)) begin
      $display("FAIL: time-out after %0d lane clocks", lane_clocks_run);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "time base test timed out");
    end
  end

  string test_case;
  int    jitter [8];
  longint zero;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "skew";
    edge_count = 0;
    repeat (10) @(posedge clk_left);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_left);

    if (test_case == "skew") begin
      // right frames 0, +-1 ns and +-1 bit late, skew calibrated and left at 0, edge in every bit
      int delays [9] = '{0, 54, -54, 100, -100, 54, -54, 100, -100};
      int skews  [9] = '{0, 1, -1, 1, -1, 0, 0, 0, 0};
      for (int d = 0; d < 9; d++)
        for (int k = 0; k < 3; k++) begin
          $display("time base: right frames %0d/100 bit late, skew %0d, edge in bit %0d", delays[d], skews[d], k);
          skew_case(delays[d], skews[d], k);
        end
    end else if (test_case == "zero") begin
      // the first clock of PLACED at power-up, after a lane reset and at a re-arm, on each side
      string kinds [3] = '{"power-up", "lane reset", "re-arm"};
      for (int side = 0; side < 2; side++)
        for (int k = 0; k < 3; k++) begin
          $display("time base: %s side, %s, edge %0d to %0d pairs after the pair of the old sample zero",
                   side == 0 ? "left" : "right", kinds[k], LEAD_FIRST, LEAD_LAST);
          // release the reset at each phase of the pairs, and re-arm after an arming of the same side
          for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++)
            for (int hold = 0; hold < 3; hold++) begin
              if (kinds[k] == "re-arm") zero_case(side, "lane reset", lead, hold);
              zero_case(side, kinds[k], lead, hold);
            end
        end
    end else if (test_case == "moved") begin
      // arm both sides on one pulse in bit 1, then move the pins alike and one at a time
      $display("time base: arm both sides on a PPS in bit 1 of a sample");
      arm_both();
      edges[0]   = 300 * (sample[0] + 600) + 130;
      edge_count = 1;
      wait (running[0] && running[1]);
      repeat (2000) @(posedge clk_left);
      check(edge_bit[0] == 2'd1 && edge_bit[1] == 2'd1,
            $sformatf("arming edges in bit 1 on both sides (%0d and %0d)", edge_bit[0], edge_bit[1]));
      check(moved[1] == 0, $sformatf("no moved edge counted at the arming (%0d)", moved[1]));

      // move both pins by a bit, then each pin alone, both ways
      moved_pulse(0, 0);
      moved_pulse(100, 100);
      moved_pulse(-100, -100);
      moved_pulse(0, 100);
      moved_pulse(100, 0);
      moved_pulse(0, -100);
      moved_pulse(-100, 0);
    end else if (test_case == "close") begin
      $display("time base: arm both sides on a PPS in bit 1 of a sample");
      arm_both();
      edges[0]   = 300 * (sample[0] + 600) + 130;
      edge_count = 1;
      wait (running[0] && running[1]);
      repeat (2000) @(posedge clk_left);
      check(edge_bit[0] == 2'd1 && edge_bit[1] == 2'd1,
            $sformatf("arming edges in bit 1 on both sides (%0d and %0d)", edge_bit[0], edge_bit[1]));

      // pairs 102 ns and 218 ns apart with the second edge a bit later, then a glitch on each pin
      close_pulses("pulse pair 102 ns apart, second edge a bit later", 3, 5500, 2);
      close_pulses("pulse pair 218 ns apart, second edge a bit later", 3, 11800, 2);
      close_pulses("right pin glitch 102 ns ahead of a PPS", 2, 5500, 1);
      close_pulses("left pin glitch 104 ns ahead of a PPS", 1, 5600, 2);

      // the right side still counts a PPS moved on one pin
      moved_pulse(0, 100);
    end else begin
      // arm on a pulse at a middle bit, then run whole seconds
      arm_both();
      zero = sample[0] + 600;
      edges[0] = 300 * zero + 130;
      edge_count = 1;
      wait (running[0]);
      if (test_case == "jitter") begin
        $display("time base: PPS jitter of +-4 samples, second 3 missing, an extra pulse at 2.4 s, %0d samples a second", SECOND);
        jitter = '{0, 3, -4, 4, -2, 4, -3, 0};
        run_seconds(zero, SECOND, 6, jitter, 3, longint'(SECOND) * 12 / 5);

        // hold the latch of second 2 across the ignored pulse
        wait (ignored[0] == 1);
        repeat (200) @(posedge clk_left);
        check(latch[0] == 48'(2 * longint'(SECOND) - 4),
              $sformatf("ignored pulse leaves the latch at second 2 (%0d, expected %0d)", latch[0], 2 * longint'(SECOND) - 4));
        check(!filled[0], "latch of second 2 is an accepted one");

        wait (latch[0] == 48'(6 * longint'(SECOND) - 3));
        repeat (200) @(posedge clk_left);
        check(missing[0] == 1, $sformatf("one pulse filled in (%0d)", missing[0]));
        check(ignored[0] == 1, $sformatf("one pulse ignored (%0d)", ignored[0]));
        check(reacquired[0] == 0, "no reacquisition");
        check(u_left.last == 48'(6 * longint'(SECOND) - 3), $sformatf("last accepted pulse is second 6 (%0d)", u_left.last));
        check(interval[0] == 32'(SECOND - 7), $sformatf("interval measured from seconds 5 and 6 (%0d)", interval[0]));
      end else begin
        $display("time base: ADC clock 180 samples a second fast, second 5 missing, %0d samples a second", SECOND);
        jitter = '{0, 0, 0, 0, 0, 0, 0, 0};
        run_seconds(zero, SECOND + 180, 7, jitter, 5, 0);
        wait (latch[0] == 48'(7 * (longint'(SECOND) + 180)));
        repeat (200) @(posedge clk_left);
        check(reacquired[0] == 1, $sformatf("reacquired once (%0d)", reacquired[0]));
        check(ignored[0] == 2, $sformatf("two pulses ignored, the third reacquires (%0d)", ignored[0]));
        check(missing[0] == 4, $sformatf("four seconds filled in (%0d)", missing[0]));
        check(u_left.last == 48'(7 * (longint'(SECOND) + 180)), $sformatf("pulses after the gap accepted, latch exact (%0d)", u_left.last));
        check(interval[0] == 32'(SECOND + 180), $sformatf("interval follows the fast clock (%0d)", interval[0]));
      end

      // re-arm on a fresh pulse after the run
      $display("time base: re-arm after the run, latch and interval start again");
      arm_both();
      wait (!running[0]);
      zero = sample[0] + 600;
      edge_count = 0;
      edges[0] = 300 * zero + 130;
      edge_count = 1;
      wait (running[0]);
      repeat (200) @(posedge clk_left);
      check(latch[0] == '0, $sformatf("latch is sample zero of the new arming (%0d)", latch[0]));
      check(!filled[0], "latch at re-arming is not filled in");
      check(interval[0] == 32'(SECOND), $sformatf("interval back to one nominal second (%0d)", interval[0]));

      // accept the first second after re-arming
      run_seconds(zero, SECOND, 1, jitter, 0, 0);
      wait (latch[0] != '0);
      repeat (200) @(posedge clk_left);
      check(latch[0] == 48'(SECOND + jitter[1]),
            $sformatf("first second after re-arming accepted (%0d, expected %0d)", latch[0], SECOND + jitter[1]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "time base test failed");
    $finish;
  end

endmodule
