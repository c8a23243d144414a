// Station top-level testbench
`timescale 1ps/1fs
module tb_top #(
  parameter bit RGMII_RX_ALIGNED = 1'b0
);

  // board oscillators
  logic osc_125 = 1'b0, osc_100 = 1'b0;

  always #4000 osc_125 = u_resets.osc_125_stopped() ? 1'b0 : !osc_125;
  always #5000 osc_100 = u_resets.osc_100_stopped() ? 1'b0 : !osc_100;

  reset_hooks u_resets ();

  // ADCs and PPS
  logic [15:0] adc0_lane, adc1_lane;
  logic        adc0_dco, adc0_fco, adc1_dco, adc1_fco;
  logic        pps_left = 1'b0, pps_right = 1'b0;

  adc_model u_adc0 (.lane(adc0_lane), .dco(adc0_dco), .fco(adc0_fco));
  adc_model u_adc1 (.lane(adc1_lane), .dco(adc1_dco), .fco(adc1_fco));

  // PHY
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;

  // station
  wire         phy_mdio;
  wire  [31:0] sdram_dq;
  logic        phy_mdc, phy_reset_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n;
  logic        sdram_cas_n, sdram_we_n, adc_sclk, adc_sdata, adc_reset;
  logic [1:0]  sdram_ba, adc_cs_n;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm, led;

  // the aligned build delays RXD and RX_CTL by 80 DELAYF taps of 25 ps ahead of its registers
  rgmii_phy #(.STATION_DELAY_PS(RGMII_RX_ALIGNED ? 2000.0 : 0.0)) u_phy (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
    .reset_n(phy_reset_n), .mdc(phy_mdc), .mdio(phy_mdio)
  );

  // board pull-up of MDIO, and the timing of the data at the receive registers
  pullup (phy_mdio);

  rgmii_capture_check u_capture (.rxc(rgmii_rxc), .data(u_dut.u_host.pins.rx_sampled));

  // PHY reset and wait of 10 us each, to keep the start-up writes inside the first 0.3 ms, and
  // a core PLL lock time-out of 8.2 us, well above the 0.5 us that the PLL model takes
  station_top #(.RGMII_RX_ALIGNED(RGMII_RX_ALIGNED), .PHY_RESET_CLOCKS(1250), .PHY_WAIT_CLOCKS(1250),
                .PLL_LOCK_CLOCKS(1024)) u_dut (
    .adc0_lane_p(adc0_lane), .adc0_dco_p(adc0_dco), .adc0_fco_p(adc0_fco),
    .adc1_lane_p(adc1_lane), .adc1_dco_p(adc1_dco), .adc1_fco_p(adc1_fco),
    .pps_left, .pps_right, .osc_125, .osc_100,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .adc_sclk, .adc_sdata, .adc_cs_n, .adc_reset, .coincidence_in(1'b0), .led
  );

  // SDRAM part on the station pins, initialized with eight refreshes
  sdram_model #(.INIT_REFRESHES(8)) u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // log the probe word and the accepted trigger as the core clock samples them
  int    probe_fd = 0;
  string probe_path;

  initial if ($value$plusargs("probe_log=%s", probe_path)) probe_fd = $fopen(probe_path, "w");

  always @(posedge u_dut.core_clk)
    if (probe_fd != 0)
      $fwrite(probe_fd, "%08x %0d %0d\n", u_dut.u_core.probe, u_dut.u_core.probe_trigger,
              longint'($realtime / 1000.0));

  // Log the gearing sequencers' states, the lane locks and the core PLL lock as the host clock
  // sees them, for the gearing cases.
  int        gearing_fd = 0;
  string     gearing_path;
  logic [2:0] gearing_state [2] = '{default: 3'd7};
  logic [1:0] lock_seen = '0;
  logic       pll_seen = 1'b0;

  // IDDRX2F cells whose update phase differs from their side's CLKDIVF, lanes 0 to 15, FCO, PPS
  logic [1:0][17:0] off_phase;
  logic [1:0][17:0] off_phase_seen = '0;

  for (genvar i = 0; i < 18; i++) begin : g_phase
    assign off_phase[0][i] = u_dut.u_left.u_io.g_line[i].u_gearing.phase ^ u_dut.u_clocks.u_div_left.phase[0];
    assign off_phase[1][i] = u_dut.u_right.u_io.g_line[i].u_gearing.phase ^ u_dut.u_clocks.u_div_right.phase[0];
  end

  initial if ($value$plusargs("gearing_log=%s", gearing_path)) gearing_fd = $fopen(gearing_path, "w");

  always @(posedge u_dut.host_clk)
    if (gearing_fd != 0) begin
      if (u_dut.u_left_gearing.state !== gearing_state[0] || u_dut.u_right_gearing.state !== gearing_state[1] ||
          u_dut.locked !== lock_seen || u_dut.core_locked !== pll_seen || off_phase !== off_phase_seen) begin
        $fwrite(gearing_fd, "%0d %0d %0d %0d %0d %0d %0d %0d\n", longint'($realtime), u_dut.u_left_gearing.state,
                u_dut.u_right_gearing.state, u_dut.locked[0], u_dut.locked[1], u_dut.core_locked,
                off_phase[0], off_phase[1]);
        $fflush(gearing_fd);
      end
      gearing_state[0] = u_dut.u_left_gearing.state;
      gearing_state[1] = u_dut.u_right_gearing.state;
      lock_seen        = u_dut.locked;
      pll_seen         = u_dut.core_locked;
      off_phase_seen   = off_phase;
    end

  // Skip the gearing sequence by holding the edge clock gates open and the dividers out of
  // reset, to show that the gearing cases catch lanes left in the wrong phase.
  initial
    if ($test$plusargs("skip_gearing")) begin
      force u_dut.eclk_stop = 2'b00;
      force u_dut.divider_reset = 2'b00;
      $display("tb_top: gearing sequence skipped");
    end

  // A core PLL that does not lock for a time: its lock is held low, which also stops its
  // output. With +ignore_core_lock the left sequencer takes the PLL as locked throughout, to
  // show that the time-out case catches a lock wait that never restarts the side.
  real pll_fail_ps, pll_fail_end_ps;

  initial begin
    pll_fail_ps     = plusarg_real("core_pll_fail_us", -1.0) * 1.0e6;
    pll_fail_end_ps = plusarg_real("core_pll_fail_end_us", -1.0) * 1.0e6;
    if (pll_fail_ps >= 0.0 && pll_fail_end_ps > pll_fail_ps) begin
      #(pll_fail_ps);
      force u_dut.u_clocks.u_core_pll.LOCK = 1'b0;
      if ($test$plusargs("ignore_core_lock")) force u_dut.u_left_gearing.locked = 1'b1;
      $display("tb_top: core PLL kept unlocked from %0.3f us", $realtime / 1.0e6);
      #(pll_fail_end_ps - $realtime);
      release u_dut.u_clocks.u_core_pll.LOCK;
      $display("tb_top: core PLL free to lock at %0.3f us", $realtime / 1.0e6);
    end
  end

  // optional outage of the 100 MHz oscillator
  real osc100_stop_ps, osc100_resume_ps;

  initial begin
    osc100_stop_ps   = plusarg_real("osc100_stop_us", -1.0) * 1.0e6;
    osc100_resume_ps = plusarg_real("osc100_resume_us", -1.0) * 1.0e6;
    if (osc100_stop_ps > 0.0 && osc100_resume_ps > osc100_stop_ps + 2.0e6) begin
      #(osc100_stop_ps);
      force osc_100 = 1'b0;
      $display("tb_top: osc_100 stopped at %0.3f us", $realtime / 1.0e6);
      // The PLL model holds LOCK without a reference, so the bench drops it as the device would.
      #2.0e6;
      force u_dut.u_clocks.u_sdram_pll.LOCK = 1'b0;
      #(osc100_resume_ps - $realtime);
      release osc_100;
      release u_dut.u_clocks.u_sdram_pll.LOCK;
      $display("tb_top: osc_100 running again at %0.3f us", $realtime / 1.0e6);
    end
  end

  // log every window that the core starts, from its input port
  longint core_valid_cycles = 0;
  longint core_windows      = 0;

  longint window_tags [$];
  longint window_times [$];

  always @(posedge u_dut.core_clk) begin
    if (u_dut.in_valid) core_valid_cycles++;
    if (u_dut.in_valid && u_dut.in_first) begin
      core_windows++;
      window_tags.push_back(longint'(u_dut.in_tag));
      window_times.push_back(longint'($realtime));
    end
  end

  // count core reset releases and register requests in the first cycle after them
  longint core_releases = 0, first_cycle_requests = 0;
  logic   core_rst_seen = 1'b0;

  always @(posedge u_dut.core_clk) begin
    core_rst_seen <= u_dut.core_rst_n;
    if (u_dut.core_rst_n && !core_rst_seen) begin
      core_releases++;
      if (u_dut.core_reg_req) first_cycle_requests++;
    end
  end

  // log every core register access with its acknowledge
  string  monitor_lines [$];
  int     access_wait = -1;
  logic   access_we;
  longint access_index, access_data, access_at;

  always @(posedge u_dut.core_clk) begin
    if (access_wait >= 0) begin
      if (u_dut.core_reg_ack || !u_dut.core_rst_n || access_wait == 16) begin
        monitor_lines.push_back($sformatf("reg %0d %0d %0d %0d %0d", access_at, access_we, access_index,
                                          access_data, u_dut.core_reg_ack && u_dut.core_rst_n));
        access_wait = -1;
      end else begin
        access_wait++;
      end
    end
    if (u_dut.core_rst_n && u_dut.core_reg_req) begin
      access_wait  = 0;
      access_at    = longint'($realtime);
      access_we    = u_dut.core_reg_we;
      access_index = longint'(u_dut.core_reg_addr);
      access_data  = longint'(u_dut.core_reg_wdata);
    end
  end

  // Sample the core reset and station control's hold on the host clock and log their changes.
  // The core's hold input may lag station control's by its synchronizer, so a low core hold
  // counts only once station control has held for 13 host clocks (104 ns). The first low
  // cycle of each hold period is logged.
  logic   reset_seen = 1'b0, hold_seen = 1'b0, hold_reported = 1'b0;
  longint hold_cycles = 0;

  always @(posedge u_dut.host_clk) begin
    if (u_dut.core_rst_n !== reset_seen)
      monitor_lines.push_back($sformatf("core_reset %0d %0d", longint'($realtime), !u_dut.core_rst_n));
    if (u_dut.u_host.hold !== hold_seen)
      monitor_lines.push_back($sformatf("hold %0d %0d", longint'($realtime), u_dut.u_host.hold));
    reset_seen  = u_dut.core_rst_n;
    hold_seen   = u_dut.u_host.hold;
    hold_cycles = hold_seen ? hold_cycles + 1 : 0;
    if (hold_cycles == 0) hold_reported = 1'b0;
  end

  always @(posedge u_dut.core_clk)
    if (u_dut.core_rst_n && hold_cycles >= 13 && !u_dut.core_hold && !hold_reported) begin
      monitor_lines.push_back($sformatf("hold_low %0d", longint'($realtime)));
      hold_reported = 1'b1;
    end

  // log every access that the bridge answers as refused or timed out, with its request
  logic        bridge_we_held;
  logic [10:0] bridge_index_held;

  always @(posedge u_dut.host_clk) begin
    if (u_dut.u_host.bridge_ack && !u_dut.u_host.bridge_ok)
      monitor_lines.push_back($sformatf("refused %0d %0d %0d", longint'($realtime), bridge_we_held,
                                        bridge_index_held));
    if (u_dut.u_host.bridge_req) begin
      bridge_we_held    = u_dut.u_host.bridge_we;
      bridge_index_held = u_dut.u_host.bridge_addr;
    end
  end

  // log the core's full level of the event buffers
  logic [3:0] full_seen = '0;

  always @(posedge u_dut.core_clk) begin
    if (u_dut.buf_full !== full_seen)
      monitor_lines.push_back($sformatf("full %0d %0d", longint'($realtime), u_dut.buf_full));
    full_seen = u_dut.buf_full;
  end

  // PPS pulse on the left pin, the right pin or both (pins bit 0 and bit 1), placed on ADC0's bit grid
  task automatic schedule_pps(input longint slot, input real fraction, input real right_extra_ps,
                              input real width_ps = 1.0e6, input int pins = 3);
    automatic real at_ps = u_adc0.slot_time(slot) + fraction * u_adc0.bit_ps + u_adc0.skew_ps[16];
    if ((pins[0] && at_ps <= $realtime) || (pins[1] && at_ps + right_extra_ps <= $realtime))
      $fatal(1, "tb_top: PPS at bit %0d is already past", slot);
    if (width_ps <= 0.0 || pins < 1 || pins > 3) $fatal(1, "tb_top: PPS width %0f ps on pins %0d", width_ps, pins);
    fork
      begin
        if (pins[0]) begin
          #(at_ps - $realtime);
          pps_left = 1'b1;
          #(width_ps);
          pps_left = 1'b0;
        end
      end
      begin
        if (pins[1]) begin
          #(at_ps + right_extra_ps - $realtime);
          pps_right = 1'b1;
          #(width_ps);
          pps_right = 1'b0;
        end
      end
    join_none
  endtask

  // command channel to the Python host
  int    cmd_fd, evt_fd;
  string cmd_path, evt_path, path, line, command;

  task automatic drain_frames();
    while (monitor_lines.size() > 0) $fwrite(evt_fd, "%s\n", monitor_lines.pop_front());
    while (window_tags.size() > 0)
      $fwrite(evt_fd, "win %0d %0d\n", window_tags.pop_front(), window_times.pop_front());
    while (u_phy.done_lengths.size() > 0) begin
      automatic int      length = u_phy.done_lengths.pop_front();
      automatic realtime at     = u_phy.done_times.pop_front();
      $fwrite(evt_fd, "rx %0d ", longint'(at));
      for (int i = 0; i < length; i++) $fwrite(evt_fd, "%02x", u_phy.done_bytes.pop_front());
      $fwrite(evt_fd, "\n");
    end
    $fflush(evt_fd);
  endtask

  task automatic run_for(input real duration_ps, input int frames);
    automatic real    until_ps = $realtime + duration_ps;
    automatic int     target   = u_phy.rx_count + frames;
    while ($realtime < until_ps && (frames == 0 || u_phy.rx_count < target)) begin
      #(until_ps - $realtime < 1.0e6 ? until_ps - $realtime : 1.0e6);
      drain_frames();
    end
    drain_frames();
  endtask

  function automatic real plusarg_real(input string name, input real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return fallback;
  endfunction

  initial begin
    automatic longint      slot, count, value;
    automatic real         fraction, extra, width;
    automatic longint      pins;
    automatic logic [7:0]  frame [2048];

    // ADC timing, ADC1 skewed and both ADCs sharing the drifting sample clock
    u_adc0.drift_ppm       = plusarg_real("drift_ppm", 20.0);
    u_adc1.drift_ppm       = u_adc0.drift_ppm;
    u_adc0.drift_period_ps = plusarg_real("drift_period_us", 150.0) * 1.0e6;
    u_adc1.drift_period_ps = u_adc0.drift_period_ps;
    u_adc1.start_ps        = u_adc0.start_ps + plusarg_real("adc1_delay_ps", 0.0);
    // Lane skews take three values per ADC so that lanes share time steps, which keeps
    // the simulation fast.
    for (int i = 0; i < 16; i++) begin
      u_adc0.skew_ps[i] = 200.0 + 60.0 * real'((i * 7) % 3 - 1);
      u_adc1.skew_ps[i] = 200.0 + 45.0 * real'((i * 5) % 3 - 1);
    end
    u_adc0.skew_ps[16] = 200.0;
    u_adc1.skew_ps[16] = 200.0;
    // optional outage of one ADC's clock and lanes
    u_adc0.stop_ps   = plusarg_real("adc0_stop_us", -1.0) * 1.0e6;
    u_adc0.resume_ps = plusarg_real("adc0_resume_us", -1.0) * 1.0e6;
    u_adc1.stop_ps   = plusarg_real("adc1_stop_us", -1.0) * 1.0e6;
    u_adc1.resume_ps = plusarg_real("adc1_resume_us", -1.0) * 1.0e6;
    if ($value$plusargs("adc0=%s", path)) u_adc0.load(path);
    if ($value$plusargs("adc1=%s", path)) u_adc1.load(path);
    u_adc0.start = 1'b1;
    u_adc1.start = 1'b1;

    if (!$value$plusargs("cmd=%s", cmd_path) || !$value$plusargs("evt=%s", evt_path))
      $fatal(1, "tb_top: +cmd and +evt pipes are required");
    cmd_fd = $fopen(cmd_path, "r");
    evt_fd = $fopen(evt_path, "w");
    if (cmd_fd == 0 || evt_fd == 0) $fatal(1, "tb_top: cannot open the command pipes");
    $fwrite(evt_fd, "ready\n");
    $fflush(evt_fd);

    // execute one command per line and answer each with done
    forever begin
      if ($fgets(line, cmd_fd) == 0) $fatal(1, "tb_top: command pipe closed");
      void'($sscanf(line, "%s", command));
      case (command)
        "run": begin
          void'($sscanf(line, "run %d", count));
          run_for(real'(count) * 1000.0, 0);
        end
        "wait_rx": begin
          void'($sscanf(line, "wait_rx %d %d", value, count));
          run_for(real'(count) * 1000.0, int'(value));
        end
        "tx": begin
          void'($sscanf(line, "tx %d %s", count, path));
          $readmemh(path, frame, 0, int'(count) - 1);
          u_phy.queue_frame(frame, int'(count));
        end
        // Width in ps and pins are optional, a 1 us pulse on both pins by default. Verilator's
        // $sscanf returns -1 when the line ends before its last field, so the short form is
        // read on its own.
        "pps": begin
          void'($sscanf(line, "pps %d %f %f", slot, fraction, extra));
          if ($sscanf(line, "pps %d %f %f %f %d", slot, fraction, extra, width, pins) != 5) begin
            width = 1.0e6;
            pins  = 3;
          end
          schedule_pps(slot, fraction, extra, width, int'(pins));
        end
        "outage": begin
          if ($sscanf(line, "outage %d %f %f", value, fraction, extra) != 3) $fatal(1, "tb_top: cannot parse %s", line);
          if (value == 0) begin
            u_adc0.stop_ps   = fraction * 1.0e6;
            u_adc0.resume_ps = extra * 1.0e6;
          end else begin
            u_adc1.stop_ps   = fraction * 1.0e6;
            u_adc1.resume_ps = extra * 1.0e6;
          end
        end
        "runt": begin
          if ($sscanf(line, "runt %d %f", value, fraction) != 2) $fatal(1, "tb_top: cannot parse %s", line);
          if (value == 0) u_adc0.runt_ps = fraction;
          else            u_adc1.runt_ps = fraction;
        end
        "frame_fault": begin
          void'($sscanf(line, "frame_fault %d %f %f", value, fraction, extra));
          if (value == 0) begin
            u_adc0.fault_ps     = fraction * 1.0e6;
            u_adc0.fault_end_ps = extra * 1.0e6;
          end else begin
            u_adc1.fault_ps     = fraction * 1.0e6;
            u_adc1.fault_end_ps = extra * 1.0e6;
          end
        end
        "now": ;
        // A case item named like the ADC outage above is never reached, because the first
        // matching item wins, so the clock outages keep a command name of their own.
        "clock_outage": begin
          if ($sscanf(line, "clock_outage %s %f %f", path, fraction, extra) != 3) $fatal(1, "tb_top: cannot parse %s", line);
          u_resets.outage(path, fraction, extra);
        end
        "release_frame": begin
          void'($sscanf(line, "release_frame %d %s", count, path));
          u_resets.arm_release_frame(path, int'(count));
        end
        "counts": begin
          void'($sscanf(line, "counts %s", path));
          u_resets.write_counts(path);
        end
        "quit": begin
          $fwrite(evt_fd, "done %0d %0d %0d %0d %0d %0d\n", longint'($realtime), u_adc0.slot, core_valid_cycles, core_windows, core_releases, first_cycle_requests);
          $fflush(evt_fd);
          $finish;
        end
        default: $fatal(1, "tb_top: unknown command %s", command);
      endcase
      $fwrite(evt_fd, "done %0d %0d %0d %0d %0d %0d\n", longint'($realtime), u_adc0.slot, core_valid_cycles, core_windows, core_releases, first_cycle_requests);
      $fflush(evt_fd);
    end
  end

endmodule
