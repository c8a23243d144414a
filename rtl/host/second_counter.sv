// Host-clock second count from the PPS pin
module second_counter #(
  parameter int NOMINAL = 125_000_000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps_pin,
  input  logic [15:0] tolerance,
  output logic [31:0] second_count,
  output logic        running
);

  logic        pps_sync, pps_seen, pulse;
  logic [27:0] elapsed, elapsed_next, interval, window, gap_timer, gap_second;
  logic [1:0]  ignored;
  logic        missed;

  sync_bits pps_synchronizer (.clk(clk), .rst_n(rst_n), .in(pps_pin), .out(pps_sync));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pps_seen <= 1'b0;
    else        pps_seen <= pps_sync;

  assign pulse = pps_sync && !pps_seen;

  // Compare in two register stages, so every decision sees the counts of two cycles before.
  // A pulse is delayed to match, and the counters restart at 3 to make up for it.
  // A spacing check |x - y| <= c is made as 0 <= x - (y - c) <= 2c, with y - c kept in a
  // register because y only changes at a decision.
  logic        pulse_late;
  logic [27:0] low, high, elapsed_late, elapsed_later, gap_late;
  logic [17:0] slack;
  logic [29:0] spread_base, slack_base, spread_offset, first_offset, second_offset;
  logic        above_low, below_high;
  logic        overdue, spread_ok, first_ok, second_ok, half_passed;
  logic        half_high_above, half_high_equal, half_low_reached;
  logic [1:0]  settle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pulse_late    <= 1'b0;
      low           <= '0;
      high          <= '0;
      slack         <= '0;
      elapsed_late  <= '0;
      elapsed_later <= '0;
      gap_late      <= '0;
      above_low     <= 1'b0;
      below_high    <= 1'b0;
      spread_base   <= '0;
      slack_base    <= '0;
      spread_offset <= '0;
      first_offset  <= '0;
      second_offset <= '0;
      half_high_above  <= 1'b0;
      half_high_equal  <= 1'b0;
      half_low_reached <= 1'b0;
      overdue       <= 1'b0;
      spread_ok     <= 1'b0;
      first_ok      <= 1'b0;
      second_ok     <= 1'b0;
      half_passed   <= 1'b0;
    end else begin
      pulse_late <= pulse;

      // move the lower ends of the spacing ranges with their references
      spread_base <= 30'(gap_second) - 30'(tolerance);
      slack_base  <= 30'(interval) - 30'(interval >> 10);

      // stage one
      low           <= interval - window;
      high          <= interval + window;
      slack         <= interval[27:10];
      elapsed_late  <= elapsed;
      elapsed_later <= elapsed_late;
      gap_late      <= gap_timer;
      above_low     <= elapsed >= low;
      below_high    <= elapsed <= high;
      spread_offset <= 30'(gap_timer) - spread_base;
      first_offset  <= 30'(gap_second) - slack_base;
      second_offset <= 30'(gap_timer) - slack_base;
      // compare with half the interval in two halves, joined in stage two
      half_high_above  <= elapsed[27:14] > {1'b0, interval[27:15]};
      half_high_equal  <= elapsed[27:14] == {1'b0, interval[27:15]};
      half_low_reached <= elapsed[13:0] >= interval[14:1];

      // stage two
      overdue     <= !below_high;
      // the limits are 17 and 19 bits wide, so compare only that many low bits
      spread_ok   <= spread_offset[29:17] == '0 && spread_offset[16:0] <= {tolerance, 1'b0};
      first_ok    <= first_offset[29:19] == '0 && first_offset[18:0] <= {slack, 1'b0};
      second_ok   <= second_offset[29:19] == '0 && second_offset[18:0] <= {slack, 1'b0};
      half_passed <= half_high_above || (half_high_equal && half_low_reached);
    end

  assign elapsed_next = elapsed + 1'b1;

  // Prepare the fill-in count a cycle early. A fill-in needs settle at 0, so neither
  // the count nor the interval was set in the cycle before, and the count has moved on
  // by exactly one.
  logic [27:0] fill_elapsed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fill_elapsed <= '0;
    else        fill_elapsed <= elapsed + 28'd2 - interval;

  // Advance the second count a cycle after the decision, to keep the decision off the
  // enable of the wide counter.
  logic second_tick;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           second_count <= '0;
    else if (second_tick) second_count <= second_count + 1'b1;

  // Sort the decision a cycle ahead into flags, to keep the wide registers off a deep
  // decision. A pulse never follows a pulse, so in the cycle before a pulse's decision only
  // a fill-in can happen, and running, ignored and the state of settle are known then.
  logic start_ahead, accept_ahead, ignore_ahead, reacquire_ahead, fill_ahead;
  logic reacquire, fill, restart, settle_done_next;

  assign reacquire        = reacquire_ahead && spread_ok && first_ok && second_ok;
  assign fill             = fill_ahead && overdue;
  assign restart          = start_ahead || accept_ahead || reacquire;
  assign settle_done_next = !fill && !settle[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_ahead     <= 1'b0;
      accept_ahead    <= 1'b0;
      ignore_ahead    <= 1'b0;
      reacquire_ahead <= 1'b0;
      fill_ahead      <= 1'b0;
    end else begin
      start_ahead     <= pulse_late && !running;
      accept_ahead    <= pulse_late && running && above_low && below_high && settle_done_next;
      ignore_ahead    <= pulse_late && running && !(above_low && below_high && settle_done_next);
      reacquire_ahead <= pulse_late && running && !(above_low && below_high && settle_done_next) &&
                         ignored[1];
      fill_ahead      <= !pulse_late && running && !restart && !fill && !settle[1];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second_tick  <= 1'b0;
      running      <= 1'b0;
      elapsed      <= '0;
      interval     <= 28'(NOMINAL);
      window       <= '0;
      missed       <= 1'b0;
      gap_timer    <= '0;
      gap_second   <= '0;
      ignored      <= '0;
      settle       <= '0;
    end else begin
      second_tick <= start_ahead || accept_ahead || (reacquire && half_passed) || fill;
      gap_timer   <= gap_timer + 1'b1;
      if (settle != 2'd0) settle <= settle - 1'b1;

      // restart the count at a first, accepted or reacquiring pulse
      if (restart) begin
        elapsed <= 28'd3;
        window  <= 28'(tolerance);
        settle  <= 2'd3;
      end else if (fill) begin
        elapsed <= fill_elapsed;
        window  <= window + 28'(tolerance);
        settle  <= 2'd3;
      end else begin
        elapsed <= elapsed_next;
      end

      if (start_ahead) running <= 1'b1;

      // accept, and measure the interval when the last second was not filled in
      // Every restart of the count also sets settle, which holds off acceptance for three
      // cycles, so the count of a cycle earlier is the late count minus one.
      if (accept_ahead) begin
        if (!missed) interval <= elapsed_later;
        missed  <= 1'b0;
        ignored <= '0;
      end

      // three ignored pulses in step with one another reacquire
      if (ignore_ahead) begin
        gap_timer  <= 28'd3;
        gap_second <= gap_late - 28'd1;
        if (ignored != 2'd3) ignored <= ignored + 1'b1;
      end
      if (reacquire) begin
        interval <= gap_late - 28'd1;
        missed   <= 1'b0;
        ignored  <= '0;
      end

      // fill in a missing second and widen the window
      if (fill) missed <= 1'b1;
    end

endmodule
