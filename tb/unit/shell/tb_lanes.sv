// Bit-serial lane testbench
`timescale 1ps/1fs
module tb_lanes;

  localparam int LANES    = 16;
  localparam int CHANNELS = 4;
  localparam int TAP_PS   = 25;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // sample n of channel c, invertible in n modulo 4096 because the factor is odd
  function automatic logic [11:0] value(input longint n, input int channel);
    value = 12'(n * 7 + longint'(channel) * 500);
  endfunction

  localparam int INVERSE_7 = 3511;

  // line skews in ps: lanes within +-350, lane 5 of the left ADC 500 late with a trim of -20 taps
  int skew_ps [2][LANES];
  int fco_skew_ps [2] = '{120, -80};

  initial
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < LANES; i++)
        skew_ps[s][i] = ((i * 37 + s * 11) % 15 - 7) * 50;

  logic [1:0][LANES-1:0][7:0] lane_trim = '0;
  logic [1:0]                 corrupt = '0;
  int                         drift_ps [2] = '{0, 0};

  // bit period of each ADC in fs, the right one 30 ppm slow
  longint period_fs [2] = '{1_851_852, 1_851_907};

  logic [1:0]             dco_pin, fco_pin;
  logic [1:0][LANES-1:0]  lane_pin;
  logic [1:0]             eclk, lane_clk;
  logic [1:0]             lane_rst_n = '0;
  logic [1:0]             locked;
  logic [1:0][6:0]        fco_delay;
  logic [1:0][31:0]       fco_errors;

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic             dco_raw = 1'b0;
    logic             fco_raw = 1'b0;
    logic [LANES-1:0] lane_raw = '0;

    // drive one bit slot at a time: lane l of channel c carries bits 11-3l to 9-3l, MSB first
    initial begin
      longint slot = 0;
      longint owed_fs = 0;
      forever begin
        automatic longint n = slot / 3;
        automatic int     k = int'(slot % 3);
        automatic int     wait_ps;
        automatic logic [LANES-1:0] bits;
        for (int c = 0; c < CHANNELS; c++) begin
          automatic logic [11:0] sample = value(n, 4 * s + c);
          for (int l = 0; l < 4; l++)
            bits[4 * c + l] = sample[11 - 3 * l - k];
        end
        // change every lane in one assignment, so each lane's delayed copy is scheduled once
        lane_raw = bits;
        fco_raw = (n % 2 == 0) ^ corrupt[s];
        dco_raw = !dco_raw;
        owed_fs += period_fs[s];
        wait_ps  = int'(owed_fs / 1000);
        owed_fs -= longint'(wait_ps) * 1000;
        #(wait_ps);
        slot++;
      end
    end

    // Give every data edge its own skew and +-120 ps of random jitter, so the delay scan sees
    // a closed region around each transition. Every line is 500 ps late to keep the delays positive.
    // Keep one variable per lane, because a delayed assignment to one bit of a vector can
    // overwrite its neighbours in the simulator.
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic raw;
      logic pin = 1'b0;

      assign raw = lane_raw[i];

      always @(raw) pin <= #(500 + skew_ps[s][i] + $signed($urandom_range(240)) - 120) raw;

      assign lane_pin[s][i] = pin;
    end

    logic fco = 1'b0;
    logic dco = 1'b0;

    always @(fco_raw) fco <= #(500 + fco_skew_ps[s] + $signed($urandom_range(240)) - 120) fco_raw;

    // DCO edges in the middle of the bits, moved by the drift
    always @(dco_raw) dco <= #(1426 + drift_ps[s]) dco_raw;

    assign fco_pin[s] = fco;
    assign dco_pin[s] = dco;

    ECLKSYNCB u_eclk (.ECLKI(dco_pin[s]), .STOP(1'b0), .ECLKO(eclk[s]));
    CLKDIVF #(.DIV("2.0")) u_divide (.CLKI(eclk[s]), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(lane_clk[s]));

    lane_side #(.LEFT(s == 0)) u_side (
      .eclk(eclk[s]), .lane_clk(lane_clk[s]), .lane_rst_n(lane_rst_n[s]),
      .pin_lane(lane_pin[s]), .pin_fco(fco_pin[s]), .pin_pps(1'b0),
      .settings({lane_trim[s], 7'd0, 8'sd0, 16'd16}), .settings_req(1'b1), .settings_ack(),
      .arm(1'b0), .flush(1'b0), .ref_valid(1'b0), .ref_bit(2'd0),
      .decided(), .decided_bit(), .table_we(), .table_waddr(), .table_wdata(), .table_re(), .table_raddr(),
      .table_rdata('0), .locked(locked[s]), .running(), .flushed(),
      .fco_delay(fco_delay[s]), .fco_errors(fco_errors[s]), .overruns(), .edge_bit(), .latch(),
      .interval(), .missing(), .filled(), .pps_copy(), .ignored(), .reacquired(), .alarms(), .moved(),
      .full(), .tag(), .busy(2'b00), .core_clk(lane_clk[s]), .rd_enable(1'b0), .rd_address(12'd0),
      .rd_pair()
    );

    // compare every gearbox pair with the ADC samples once the side is locked
    int  checked = 0;
    int  wrong = 0;
    int  index = -1;
    bit  checking = 0;

    always @(posedge lane_clk[s])
      if (checking && u_side.u_logic.pair_valid && locked[s]) begin
        if (index < 0) begin
          index = int'((longint'(12'(u_side.u_logic.samples[0][11:0] - value(0, 4 * s))) * INVERSE_7) % 4096);
          if (index % 2 != 0) wrong++;
        end
        for (int c = 0; c < CHANNELS; c++)
          if (u_side.u_logic.samples[c] !== {value(index + 1, 4 * s + c), value(index, 4 * s + c)}) wrong++;
        checked++;
        index = (index + 2) % 4096;
      end
  end

  // train both sides, then check samples while the DCO phase drifts
  task automatic wait_lock(input int side, input int limit);
    int clocks = 0;
    while (!locked[side] && clocks < limit) begin
      @(posedge lane_clk[side]);
      clocks++;
    end
    $display("lanes: side %0d locked %0d after %0d lane clocks, FCO delay %0d taps", side, locked[side], clocks, fco_delay[side]);
    check(locked[side], $sformatf("side %0d locked within %0d lane clocks", side, limit));
  endtask

  initial begin
    lane_trim[0][5] = 8'(-20);
    skew_ps[0][5]   = 500;
    #20_000;
    lane_rst_n = 2'b11;

    $display("lanes: training both sides by delay scan and bit slip");
    fork
      wait_lock(0, 60_000);
      wait_lock(1, 60_000);
    join
    for (int s = 0; s < 2; s++)
      check(fco_errors[s] == 0, $sformatf("no FCO error on side %0d after training", s));

    $display("lanes: samples through the gearbox while the DCO phase drifts by +-200 ps");
    g_side[0].checking = 1;
    g_side[1].checking = 1;
    for (int step = 0; step < 800; step++) begin
      drift_ps[0] = step < 400 ? step / 2 : 400 - step / 2;
      drift_ps[1] = -drift_ps[0];
      repeat (5) @(posedge lane_clk[0]);
    end
    g_side[0].checking = 0;
    g_side[1].checking = 0;
    $display("lanes: %0d and %0d pairs checked, %0d and %0d wrong", g_side[0].checked, g_side[1].checked,
             g_side[0].wrong, g_side[1].wrong);
    check(g_side[0].checked > 2500 && g_side[1].checked > 2500,
          $sformatf("pairs checked (%0d, %0d)", g_side[0].checked, g_side[1].checked));
    check(g_side[0].wrong == 0, $sformatf("left samples out equal samples in (%0d wrong)", g_side[0].wrong));
    check(g_side[1].wrong == 0, $sformatf("right samples out equal samples in (%0d wrong)", g_side[1].wrong));
    check(locked == 2'b11 && fco_errors[0] == 0 && fco_errors[1] == 0, "lock held through the drift");

    $display("lanes: one corrupted FCO sample on the left side");
    @(posedge dco_pin[0]) corrupt[0] = 1'b1;
    repeat (3) @(posedge dco_pin[0]);
    corrupt[0] = 1'b0;
    repeat (20) @(posedge lane_clk[0]);
    check(!locked[0] && fco_errors[0] != 0, $sformatf("left lock dropped (%0d FCO errors)", fco_errors[0]));
    check(locked[1] && fco_errors[1] == 0, "right side still locked");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane test failed");
    $finish;
  end

  // fail rather than hang when training never ends
  initial begin
    #2_000_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane test timed out");
  end

endmodule
