// MDIO master and PHY start-up testbench
`timescale 1ps/1fs
module tb_mdio;

  localparam int   RESET_CLOCKS = 1_250_000;
  localparam int   WAIT_CLOCKS  = 6_250_000;
  localparam real  CLOCK_PS     = 8000.0;

  logic clk = 1'b0, rst_n = 1'b0;

  always #4000 clk = !clk;

  // station side
  logic        command = 1'b0, phy_reset_request = 1'b0;
  logic [26:0] command_word = '0;
  logic        busy, phy_reset_n, mdc, mdio_out, mdio_oe;
  logic [21:0] status;
  wire         mdio;

  mdio_control #(.RESET_CLOCKS(RESET_CLOCKS), .WAIT_CLOCKS(WAIT_CLOCKS)) dut (
    .clk, .rst_n, .command, .command_word, .phy_reset_request, .busy, .status,
    .phy_reset_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;
  pullup (mdio);

  // PHY at address 1, strapped the other way round from the start-up writes
  phy_management #(.ADDRESS(5'd1)) phy (.reset_n(phy_reset_n), .mdc, .mdio);

  int failures = 0;
  string plant = "";

  task automatic fail(input string text);
    failures++;
    $display("tb_mdio: FAIL %s (at %0.3f us)", text, $realtime / 1.0e6);
  endtask

  // record every frame bit as the PHY takes it
  logic [63:0] bits;
  int          bit_index = 0;
  logic [63:0] frames [$];

  always @(posedge mdc) begin
    bits = {bits[62:0], mdio === 1'b1};
    bit_index++;
  end

  always @(posedge dut.master.done) begin
    if (bit_index != 64) fail($sformatf("frame of %0d MDC cycles", bit_index));
    frames.push_back(bits);
    bit_index = 0;
  end

  function automatic logic [63:0] frame_of(input bit write, input logic [4:0] address,
                                           input logic [4:0] register, input logic [15:0] data);
    // a read shows the pulled-up first turnaround bit and the PHY's zero
    return {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, address, register, 2'b10, data};
  endfunction

  function automatic string describe(input logic [63:0] frame);
    return $sformatf("%s PHY %0d register 0x%02x data 0x%04x", frame[29:28] == 2'b01 ? "write" : "read",
                     frame[27:23], frame[22:18], frame[15:0]);
  endfunction

  // compare the next recorded frame with the one expected, bit by bit
  int frames_checked = 0;

  task automatic expect_frame(input bit write, input logic [4:0] address, input logic [4:0] register,
                              input logic [15:0] data, input bit answered = 1'b1);
    automatic logic [63:0] want = frame_of(write, address, register, data);
    automatic logic [63:0] got;
    // without a PHY the pull-up holds the second turnaround bit high
    if (!answered) want[16] = 1'b1;
    if (plant == "frame" && frames_checked == 3) want[40] = !want[40];
    if (frames.size() == 0) begin
      fail($sformatf("no frame where %s was expected", describe(want)));
      return;
    end
    got = frames.pop_front();
    frames_checked++;
    if (got !== want)
      fail($sformatf("frame %0d is %s (%016x), expected %s (%016x), bits differ at %016x",
                     frames_checked, describe(got), got, describe(want), want, got ^ want));
  endtask

  // MDC timing
  realtime mdc_rise = -1.0, mdc_fall = -1.0;
  realtime min_period = 1.0e12, min_high = 1.0e12, min_low = 1.0e12;

  always @(posedge mdc) begin
    if (mdc_rise >= 0.0 && $realtime - mdc_rise < min_period && mdc_fall > mdc_rise)
      min_period = $realtime - mdc_rise;
    if (mdc_fall >= 0.0 && $realtime - mdc_fall < min_low) min_low = $realtime - mdc_fall;
    mdc_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - mdc_rise < min_high) min_high = $realtime - mdc_rise;
    mdc_fall = $realtime;
  end

  // setup and hold of the station's MDIO around the rising edge, 10 ns each
  realtime drive_change = -1.0, min_setup = 1.0e12, min_hold = 1.0e12;

  always @(mdio_out or mdio_oe) begin
    if (mdio_oe && $realtime - mdc_rise < min_hold) min_hold = $realtime - mdc_rise;
    drive_change = $realtime;
  end

  always @(posedge mdc)
    if (mdio_oe && $realtime - drive_change < min_setup) min_setup = $realtime - drive_change;

  // contention: the station and the PHY never drive at once
  int contentions = 0;

  always @(mdio_oe or phy.drive_enable)
    if (mdio_oe && phy.drive_enable) contentions++;

  // no MDC edge while the PHY is in reset or before its wait has passed
  realtime reset_fall = 0.0, reset_rise = -1.0;
  int      early_edges = 0;

  always @(negedge phy_reset_n) reset_fall = $realtime;

  always @(posedge phy_reset_n) begin
    reset_rise = $realtime;
    if (reset_rise - reset_fall < real'(RESET_CLOCKS) * CLOCK_PS - CLOCK_PS)
      fail($sformatf("PHY reset pulse of %0.3f ms", (reset_rise - reset_fall) / 1.0e9));
    $display("tb_mdio: PHY reset pulse %0.3f ms", (reset_rise - reset_fall) / 1.0e9);
  end

  always @(posedge mdc)
    if (!phy_reset_n || reset_rise < 0.0 || $realtime - reset_rise < real'(WAIT_CLOCKS) * CLOCK_PS)
      early_edges++;

  task automatic wait_idle(input real timeout_us);
    automatic realtime deadline = $realtime + timeout_us * 1.0e6;
    @(posedge clk);
    while ((busy || command) && $realtime < deadline) @(posedge clk);
    if (busy) fail($sformatf("still busy after %0.0f us", timeout_us));
  endtask

  task automatic issue(input bit write, input logic [4:0] address, input logic [4:0] register,
                       input logic [15:0] data);
    @(posedge clk);
    command      <= 1'b1;
    command_word <= {write, address, register, data};
    @(posedge clk);
    command      <= 1'b0;
  endtask

  task automatic read_and_check(input logic [4:0] address, input logic [4:0] register,
                                input logic [15:0] want, input bit want_response);
    issue(1'b0, address, register, 16'h0);
    wait_idle(100.0);
    expect_frame(1'b0, address, register, want, want_response);
    if (status[15:0] !== want || status[17] !== !want_response)
      fail($sformatf("read of PHY %0d register %0d gives 0x%04x, no response %b; expected 0x%04x, %b",
                     address, register, status[15:0], status[17], want, !want_response));
  endtask

  // start-up writes of the default build against straps of RX delay off and TX delay on
  task automatic check_startup();
    expect_frame(1'b1, 5'd1, 5'h1F, 16'h0D08);
    expect_frame(1'b0, 5'd1, 5'h1F, 16'h0D08);
    expect_frame(1'b0, 5'd1, 5'h11, 16'h0109);
    expect_frame(1'b1, 5'd1, 5'h11, 16'h0009);
    expect_frame(1'b0, 5'd1, 5'h11, 16'h0009);
    expect_frame(1'b0, 5'd1, 5'h15, 16'h0001);
    expect_frame(1'b1, 5'd1, 5'h15, 16'h0009);
    expect_frame(1'b0, 5'd1, 5'h15, 16'h0009);
    expect_frame(1'b1, 5'd1, 5'h1F, 16'h0000);
    expect_frame(1'b0, 5'd1, 5'h1F, 16'h0000);
    if (frames.size() != 0) fail($sformatf("%0d more start-up frames than expected", frames.size()));
    if (status[21:20] !== 2'b01) fail($sformatf("start-up done and failed bits read %b", status[21:20]));
    if (phy.rx_delay !== 1'b1 || phy.tx_delay !== 1'b0 || phy.page !== 16'h0)
      fail($sformatf("PHY left with RX delay %b, TX delay %b, page 0x%04x", phy.rx_delay, phy.tx_delay,
                     phy.page));
  endtask

  initial begin
    automatic int writes_before;
    void'($value$plusargs("plant=%s", plant));
    phy.strap_rx_delay = 1'b0;
    phy.strap_tx_delay = 1'b1;
    phy.load_straps();
    if (plant == "contention") phy.drive_early = 1'b1;
    if (plant == "delay") phy.output_delay_ps = 420000.0;
    if (plant != "") $display("tb_mdio: planted fault '%s', this run must fail", plant);

    #100000;
    rst_n = 1'b1;

    $display("tb_mdio: PHY reset and wait, then the start-up writes");
    while (!status[20] && $realtime < 70.0e9) @(posedge clk);
    if (!status[20]) fail("start-up not done 70 ms after reset");
    check_startup();
    $display("tb_mdio: %0d start-up frames checked bit by bit", frames_checked);

    $display("tb_mdio: host write and reads, PHY output delay 150 ns");
    issue(1'b1, 5'd1, 5'd4, 16'hA5C3);
    wait_idle(100.0);
    expect_frame(1'b1, 5'd1, 5'd4, 16'hA5C3);
    if (phy.page0[4] !== 16'hA5C3) fail($sformatf("PHY register 4 holds 0x%04x", phy.page0[4]));
    read_and_check(5'd1, 5'd4, 16'hA5C3, 1'b1);
    read_and_check(5'd1, 5'd2, 16'h001C, 1'b1);

    $display("tb_mdio: reads with the PHY output delay at 0 and 300 ns");
    phy.output_delay_ps = plant == "delay" ? 420000.0 : 0.0;
    read_and_check(5'd1, 5'd3, 16'hC916, 1'b1);
    phy.output_delay_ps = plant == "delay" ? 420000.0 : 300000.0;
    read_and_check(5'd1, 5'd3, 16'hC916, 1'b1);
    read_and_check(5'd1, 5'd4, 16'hA5C3, 1'b1);

    $display("tb_mdio: read of an absent PHY");
    read_and_check(5'd7, 5'd2, 16'hFFFF, 1'b0);

    $display("tb_mdio: a command during a frame is ignored");
    writes_before = phy.writes;
    issue(1'b1, 5'd1, 5'd5, 16'h1111);
    repeat (200) @(posedge clk);
    issue(1'b1, 5'd1, 5'd6, 16'h2222);
    wait_idle(100.0);
    expect_frame(1'b1, 5'd1, 5'd5, 16'h1111);
    if (phy.writes != writes_before + 1 || phy.page0[6] !== 16'h0000)
      fail("the second command was not ignored");

    $display("tb_mdio: PHY reset request in the middle of a frame");
    issue(1'b0, 5'd1, 5'd5, 16'h0);
    repeat (1000) @(posedge clk);
    phy_reset_request <= 1'b1;
    @(posedge clk);
    phy_reset_request <= 1'b0;
    @(negedge phy_reset_n);
    if (frames.size() != 1) fail("the frame on the wire was not finished before the reset");
    else expect_frame(1'b0, 5'd1, 5'd5, 16'h1111);
    if (!busy || !status[18]) fail("MDIO_STATUS does not show the PHY reset");
    while (!status[20] && $realtime < 200.0e9) @(posedge clk);
    if (!status[20]) fail("start-up not done after the second reset");
    check_startup();

    // summary
    $display("tb_mdio: MDC period %0.1f ns (%0.3f MHz), high %0.1f ns, low %0.1f ns",
             min_period / 1000.0, 1.0e6 / min_period, min_high / 1000.0, min_low / 1000.0);
    $display("tb_mdio: station MDIO setup %0.1f ns, hold %0.1f ns around MDC rising",
             min_setup / 1000.0, min_hold / 1000.0);
    if (min_period < 400000.0 || min_high < 160000.0 || min_low < 160000.0)
      fail("MDC faster than 2.5 MHz or a phase under 160 ns");
    if (min_setup < 10000.0 || min_hold < 10000.0) fail("MDIO setup or hold under 10 ns");
    if (contentions != 0) fail($sformatf("%0d times the station and the PHY drove MDIO at once", contentions));
    if (phy.bad_turnarounds != 0) fail($sformatf("%0d write turnarounds other than 1, 0", phy.bad_turnarounds));
    if (early_edges != 0) fail($sformatf("%0d MDC edges during the PHY reset or its wait", early_edges));
    $display("tb_mdio: %0d frames checked bit by bit, %0d PHY reset by request, %0d contentions",
             frames_checked, phy.reset_count, contentions);
    if (failures != 0) $fatal(1, "tb_mdio: %0d checks failed", failures);
    $display("tb_mdio: PASS");
    $finish;
  end

endmodule
