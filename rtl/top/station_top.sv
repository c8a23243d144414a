// Station prototype top level
module station_top #(
  parameter bit RGMII_RX_ALIGNED = 1'b0,
  parameter int PHY_RESET_CLOCKS = 1_250_000,
  parameter int PHY_WAIT_CLOCKS  = 6_250_000,
  parameter int PLL_LOCK_CLOCKS  = 1 << 21
) (
  input  logic [15:0] adc0_lane_p,
  input  logic        adc0_dco_p,
  input  logic        adc0_fco_p,
  input  logic [15:0] adc1_lane_p,
  input  logic        adc1_dco_p,
  input  logic        adc1_fco_p,
  input  logic        pps_left,
  input  logic        pps_right,
  input  logic        osc_125,
  input  logic        osc_100,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        adc_sclk,
  output logic        adc_sdata,
  output logic [1:0]  adc_cs_n,
  output logic        adc_reset,
  input  logic        coincidence_in,
  output logic [3:0]  led
);

  import station_pkg::*;

  // clocks
  logic eclk_left, eclk_right, lane_left, lane_right;
  logic core_clk, core_locked, host_clk, host_clk_txc, host_locked;
  logic sdram_clk_core, sdram_clk_pin, sdram_locked;
  logic [1:0] eclk_stop, divider_reset, dco_beat;
  logic host_rst_n;

  clock_gen u_clocks (
    .dco_left(adc0_dco_p), .dco_right(adc1_dco_p), .osc_125, .osc_100, .detector_rst_n(host_rst_n),
    .eclk_stop_left(eclk_stop[0]), .eclk_stop_right(eclk_stop[1]),
    .divider_reset_left(divider_reset[0]), .divider_reset_right(divider_reset[1]),
    .dco_beat_left(dco_beat[0]), .dco_beat_right(dco_beat[1]),
    .eclk_left, .eclk_right, .lane_left, .lane_right,
    .core_clk, .core_locked, .host_clk, .host_clk_txc, .host_locked,
    .sdram_clk(sdram_clk_core), .sdram_clk_pin, .sdram_locked
  );

  // Hold the host domain in reset until its PLL locks, which also serves as power-on reset.
  // Each domain's tree gives one leaf per unit, every leaf the same number of clocks
  // behind the domain's synchronizer.
  logic host_control_rst_n, host_mac_rst_n, host_engine_rst_n, host_streamer_rst_n;
  logic host_capture_rst_n, host_events_rst_n;

  shell_reset_tree #(.LEAVES(7), .STAGES(16)) u_host_reset (
    .clk(host_clk), .request_n(host_locked),
    .rst_n({host_events_rst_n, host_capture_rst_n, host_streamer_rst_n, host_engine_rst_n,
            host_mac_rst_n, host_control_rst_n, host_rst_n}),
    .ready()
  );

  // Start each side's X2 gearing once its DCO runs and again on each rising train request,
  // holding the side's lane reset through it. The left one also holds the core.
  logic       train_left, train_right;
  logic [1:0] lane_hold;
  logic [1:0] gearing_core_hold;

  gearing_start #(.LEFT(1'b1), .LOCK_CLOCKS(PLL_LOCK_CLOCKS)) u_left_gearing (
    .clk(host_clk), .rst_n(host_rst_n), .dco_beat(dco_beat[0]), .pll_locked(core_locked),
    .train(train_left), .eclk_stop(eclk_stop[0]), .divider_reset(divider_reset[0]),
    .lane_hold(lane_hold[0]), .core_hold(gearing_core_hold[0])
  );

  gearing_start #(.LEFT(1'b0)) u_right_gearing (
    .clk(host_clk), .rst_n(host_rst_n), .dco_beat(dco_beat[1]), .pll_locked(1'b0),
    .train(train_right), .eclk_stop(eclk_stop[1]), .divider_reset(divider_reset[1]),
    .lane_hold(lane_hold[1]), .core_hold(gearing_core_hold[1])
  );

  // raw reset requests of the other domains
  logic       core_reset_req;
  logic [1:0] lane_request_n;
  logic       core_request_n, sdram_request_n;

  assign lane_request_n  = {host_rst_n && !lane_hold[1], host_rst_n && !lane_hold[0]};
  assign core_request_n  = host_rst_n && core_locked && !core_reset_req && !gearing_core_hold[0];
  assign sdram_request_n = host_rst_n && sdram_locked;

  // Give the status snapshots their own leaf of each lane tree, so that the side's leaf
  // serves only the logic at its pins.
  logic lane_left_rst_n, lane_right_rst_n, lane_left_status_rst_n, lane_right_status_rst_n;

  shell_reset_tree #(.LEAVES(2)) u_lane_left_reset (
    .clk(lane_left), .request_n(lane_request_n[0]),
    .rst_n({lane_left_status_rst_n, lane_left_rst_n}), .ready()
  );

  shell_reset_tree #(.LEAVES(2)) u_lane_right_reset (
    .clk(lane_right), .request_n(lane_request_n[1]),
    .rst_n({lane_right_status_rst_n, lane_right_rst_n}), .ready()
  );

  // The host bridge takes the core tree's ready level as its core-side reset and as the
  // core's ready, so the replay starts only after every unit has left reset.
  logic core_rst_n, core_analysis_rst_n, core_flagger_rst_n, core_synthesis_rst_n;
  logic core_beamformer_rst_n, core_events_rst_n, core_reader_rst_n, core_capture_rst_n;
  logic core_ready;

  shell_reset_tree #(.LEAVES(8)) u_core_reset (
    .clk(core_clk), .request_n(core_request_n),
    .rst_n({core_capture_rst_n, core_reader_rst_n, core_events_rst_n, core_beamformer_rst_n,
            core_synthesis_rst_n, core_flagger_rst_n, core_analysis_rst_n, core_rst_n}),
    .ready(core_ready)
  );

  logic sdram_rst_n, sdram_pins_rst_n;

  shell_reset_tree #(.LEAVES(2)) u_sdram_reset (
    .clk(sdram_clk_core), .request_n(sdram_request_n),
    .rst_n({sdram_pins_rst_n, sdram_rst_n}), .ready()
  );

  // host settings to the lane sides
  localparam int SETTINGS_W = 16 * 8 + 7 + 8 + 16;

  logic [1:0][SETTINGS_W-1:0] lane_settings;
  logic [1:0]                 lane_settings_req, lane_settings_ack;
  logic                       flush_req, arm_req, clear_counters;
  logic [1:0]                 arm_lane, flush_lane;

  sync_level #(.WIDTH(2)) u_left_commands  (.clk(lane_left),  .rst_n(lane_left_rst_n),  .async_in({flush_req, arm_req}), .sync_out({flush_lane[0], arm_lane[0]}));
  sync_level #(.WIDTH(2)) u_right_commands (.clk(lane_right), .rst_n(lane_right_rst_n), .async_in({flush_req, arm_req}), .sync_out({flush_lane[1], arm_lane[1]}));

  // lane sides
  logic [1:0]             locked, running, flushed, decided;
  logic [1:0][1:0]        decided_bit, edge_bit;
  logic [1:0][6:0]        fco_delay;
  logic [1:0][31:0]       fco_errors, overruns, interval, missing, ignored, reacquired, alarms, moved;
  logic [1:0][47:0]       latch;
  logic [1:0][1:0]        side_full, side_busy;
  logic [1:0][1:0][47:0]  side_tag;
  logic                   rd_enable;
  logic [1:0][11:0]       rd_address;
  logic [1:0][3:0][23:0]  rd_pair;
  logic                   right_ref_valid;
  logic                   table_we, table_re;
  logic [5:0]             table_waddr;
  logic [3:0]             table_wdata;
  logic [1:0][4:0]        table_raddr;
  logic [1:0][3:0]        table_rdata;
  logic [1:0]             filled, pps_copy;

  sync_level u_left_decision (.clk(lane_right), .rst_n(lane_right_rst_n), .async_in(decided[0]), .sync_out(right_ref_valid));

  lane_side #(.LEFT(1'b1)) u_left (
    .eclk(eclk_left), .lane_clk(lane_left), .lane_rst_n(lane_left_rst_n), .gearing_reset(divider_reset[0]),
    .pin_lane(adc0_lane_p), .pin_fco(adc0_fco_p), .pin_pps(pps_left),
    .settings(lane_settings[0]), .settings_req(lane_settings_req[0]), .settings_ack(lane_settings_ack[0]),
    .arm(arm_lane[0]), .flush(flush_lane[0]),
    .ref_valid(1'b0), .ref_bit(2'd0), .decided(decided[0]), .decided_bit(decided_bit[0]),
    .table_we, .table_waddr, .table_wdata, .table_re(), .table_raddr(), .table_rdata('0),
    .locked(locked[0]), .running(running[0]), .flushed(flushed[0]), .filled(filled[0]), .pps_copy(pps_copy[0]),
    .fco_delay(fco_delay[0]), .fco_errors(fco_errors[0]), .overruns(overruns[0]),
    .edge_bit(edge_bit[0]), .latch(latch[0]), .interval(interval[0]), .missing(missing[0]),
    .ignored(ignored[0]), .reacquired(reacquired[0]), .alarms(alarms[0]), .moved(moved[0]),
    .full(side_full[0]), .tag(side_tag[0]), .busy(side_busy[0]),
    .core_clk, .rd_enable, .rd_address(rd_address[0]), .rd_pair(rd_pair[0])
  );

  // The left side's decided bit is stable while its decided level is high. The right side reads
  // an edge table entry 20 to 44 lane clocks after the left side wrote it, and 64 clocks pass
  // before the entry is written again.
  pps_edge_table u_edge_table (
    .write_clk(lane_left), .we(table_we), .waddr(table_waddr), .wdata(table_wdata),
    .read_clk(lane_right), .re(table_re), .raddr(table_raddr), .rdata(table_rdata)
  );

  lane_side #(.LEFT(1'b0)) u_right (
    .eclk(eclk_right), .lane_clk(lane_right), .lane_rst_n(lane_right_rst_n), .gearing_reset(divider_reset[1]),
    .pin_lane(adc1_lane_p), .pin_fco(adc1_fco_p), .pin_pps(pps_right),
    .settings(lane_settings[1]), .settings_req(lane_settings_req[1]), .settings_ack(lane_settings_ack[1]),
    .arm(arm_lane[1]), .flush(flush_lane[1]),
    .ref_valid(right_ref_valid), .ref_bit(decided_bit[0]),
    .decided(decided[1]), .decided_bit(decided_bit[1]),
    .table_we(), .table_waddr(), .table_wdata(), .table_re, .table_raddr, .table_rdata,
    .locked(locked[1]), .running(running[1]), .flushed(flushed[1]), .filled(filled[1]), .pps_copy(pps_copy[1]),
    .fco_delay(fco_delay[1]), .fco_errors(fco_errors[1]), .overruns(overruns[1]),
    .edge_bit(edge_bit[1]), .latch(latch[1]), .interval(interval[1]), .missing(missing[1]),
    .ignored(ignored[1]), .reacquired(reacquired[1]), .alarms(alarms[1]), .moved(moved[1]),
    .full(side_full[1]), .tag(side_tag[1]), .busy(side_busy[1]),
    .core_clk, .rd_enable, .rd_address(rd_address[1]), .rd_pair(rd_pair[1])
  );

  // window reader into the core
  logic                               in_valid, in_first;
  logic [TAG_W-1:0]                   in_tag;
  logic signed [CHANNELS-1:0][SAMPLE_W-1:0] in_sample;
  logic                               core_flushed, mismatch;
  logic [31:0]                        mismatches, windows;
  logic                               flush_core;

  bridge_read u_reader (
    .clk(core_clk), .rst_n(core_reader_rst_n), .flush(flush_req),
    .side_full, .side_tag, .side_busy, .flushed(core_flushed),
    .rd_enable, .rd_address, .rd_pair,
    .in_valid, .in_first, .in_tag, .in_sample(in_sample),
    .mismatch, .mismatches, .windows
  );

  assign flush_core = core_flushed;

  logic tag_error_toggle;

  always_ff @(posedge core_clk or negedge core_reader_rst_n)
    if (!core_reader_rst_n) tag_error_toggle <= 1'b0;
    else if (mismatch) tag_error_toggle <= !tag_error_toggle;

  // core
  logic                           core_reg_req, core_reg_we, core_reg_ack, core_hold;
  logic [10:0]                    core_reg_addr;
  logic [31:0]                    core_reg_wdata, core_reg_rdata;
  logic [BUFFERS-1:0]             buf_free, buf_full;
  logic [BUFFERS-1:0][TAG_W-1:0]  buf_tag;
  logic [BUFFERS-1:0][BEAMS-1:0]  buf_beams;
  logic [BUFFERS-1:0][CHANNELS-1:0] buf_rfi;
  logic [BUFFERS-1:0][10:0]       buf_pretrigger;
  logic [1:0]                     evt_rd_buf;
  logic [2:0]                     evt_rd_chan;
  logic [10:0]                    evt_rd_addr;
  logic [SAMPLE_W-1:0]            evt_rd_data;
  logic [31:0]                    probe;
  logic                           probe_trigger;

  station_core u_core (
    .clk(core_clk), .rst_n(core_rst_n), .host_clk, .host_rst_n(host_events_rst_n),
    .analysis_rst_n(core_analysis_rst_n), .flagger_rst_n(core_flagger_rst_n),
    .synthesis_rst_n(core_synthesis_rst_n), .beamformer_rst_n(core_beamformer_rst_n),
    .events_rst_n(core_events_rst_n),
    .continuous(1'b0), .hold(core_hold),
    .in_valid, .in_first, .in_tag, .in_sample(in_sample),
    .reg_req(core_reg_req), .reg_we(core_reg_we), .reg_addr(core_reg_addr),
    .reg_wdata(core_reg_wdata), .reg_ack(core_reg_ack), .reg_rdata(core_reg_rdata),
    .buf_free, .buf_full, .buf_tag, .buf_beams, .buf_rfi, .buf_pretrigger,
    .evt_rd_buf, .evt_rd_chan, .evt_rd_addr, .evt_rd_data, .probe, .probe_trigger
  );

  // lane status into the host domain
  localparam int STATUS_W = 7 + 32 + 32 + 2 + 48 + 32 + 32 + 32 + 32 + 32 + 32 + 1;

  logic [1:0][STATUS_W-1:0] status_lane, status_host;

  for (genvar s = 0; s < 2; s++) begin : g_status
    assign status_lane[s] = {fco_delay[s], fco_errors[s], overruns[s], edge_bit[s], latch[s],
                             interval[s], missing[s], ignored[s], reacquired[s], alarms[s],
                             moved[s], filled[s]};
  end

  cdc_snapshot #(.WIDTH(STATUS_W)) u_status_left (
    .src_clk(lane_left), .src_rst_n(lane_left_status_rst_n), .src_data(status_lane[0]),
    .dst_clk(host_clk), .dst_rst_n(host_rst_n), .dst_data(status_host[0]), .dst_valid()
  );

  cdc_snapshot #(.WIDTH(STATUS_W)) u_status_right (
    .src_clk(lane_right), .src_rst_n(lane_right_status_rst_n), .src_data(status_lane[1]),
    .dst_clk(host_clk), .dst_rst_n(host_rst_n), .dst_data(status_host[1]), .dst_valid()
  );

  logic [31:0] mismatches_host;

  cdc_snapshot #(.WIDTH(32)) u_status_core (
    .src_clk(core_clk), .src_rst_n(core_reader_rst_n), .src_data(mismatches),
    .dst_clk(host_clk), .dst_rst_n(host_rst_n), .dst_data(mismatches_host), .dst_valid()
  );

  logic [1:0][6:0]  host_fco_delay;
  logic [1:0][31:0] host_fco_errors, host_overruns, host_interval, host_missing, host_ignored;
  logic [1:0][31:0] host_reacquired, host_alarms, host_moved;
  logic [1:0][1:0]  host_edge_bit;
  logic [1:0][47:0] host_latch;
  logic [1:0]       host_filled;

  for (genvar s = 0; s < 2; s++) begin : g_unpack
    assign {host_fco_delay[s], host_fco_errors[s], host_overruns[s], host_edge_bit[s], host_latch[s],
            host_interval[s], host_missing[s], host_ignored[s], host_reacquired[s], host_alarms[s],
            host_moved[s], host_filled[s]} = status_host[s];
  end

  // levels and counters kept in the host domain
  logic [1:0]       locked_host, running_host, flushed_host, locked_seen;
  logic             core_flushed_host;
  logic [1:0][31:0] lock_loss;
  logic             armed, arm_seen, stopped_seen, arming_alarm;
  logic [4:0]       flag_set;
  logic [1:0][31:0] alarms_seen;
  logic [31:0]      moved_seen;
  logic [31:0]      missing_seen, ignored_seen, reacquired_seen;

  sync_level #(.WIDTH(7)) u_host_levels (
    .clk(host_clk), .rst_n(host_rst_n),
    .async_in({core_flushed, flushed, running, locked}),
    .sync_out({core_flushed_host, flushed_host, running_host, locked_host})
  );

  // Set a flag only when a count moves to a nonzero value. The lane reset of a retrain or a
  // recovery returns the side's counts to 0, which is a change but no event.
  function automatic logic counted(input logic [31:0] previous, input logic [31:0] current);
    return current != previous && current != '0;
  endfunction

  // Armed rises only after both sides have stopped and restarted under the current request.
  // The left alarm count only moves on an arming edge, so its change under the current
  // request gives the header alarm, which reading PPS_FLAGS does not clear.
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      locked_seen     <= '0;
      lock_loss       <= '0;
      armed           <= 1'b0;
      arm_seen        <= 1'b0;
      stopped_seen    <= 1'b0;
      arming_alarm    <= 1'b0;
      flag_set        <= '0;
      alarms_seen     <= '0;
      moved_seen      <= '0;
      missing_seen    <= '0;
      ignored_seen    <= '0;
      reacquired_seen <= '0;
    end else begin
      locked_seen <= locked_host;
      for (int s = 0; s < 2; s++)
        if (locked_seen[s] && !locked_host[s]) lock_loss[s] <= lock_loss[s] + 32'd1;

      arm_seen <= arm_req;
      if (arm_req && !arm_seen) begin
        armed        <= 1'b0;
        stopped_seen <= 1'b0;
        arming_alarm <= 1'b0;
      end else begin
        if (running_host == 2'b00) stopped_seen <= 1'b1;
        if (stopped_seen && running_host == 2'b11) armed <= 1'b1;
        if (flag_set[0]) arming_alarm <= 1'b1;
      end

      alarms_seen     <= {host_alarms[1], host_alarms[0]};
      moved_seen      <= host_moved[1];
      missing_seen    <= host_missing[0];
      ignored_seen    <= host_ignored[0];
      reacquired_seen <= host_reacquired[0];
      flag_set <= {counted(reacquired_seen, host_reacquired[0]),
                   counted(ignored_seen, host_ignored[0]),
                   counted(missing_seen, host_missing[0]),
                   counted(moved_seen, host_moved[1]),
                   counted(alarms_seen[0], host_alarms[0])};
    end

  // DCO activity beats for station control
  logic [6:0] beat_left, beat_right;

  always_ff @(posedge lane_left or negedge lane_left_rst_n)
    if (!lane_left_rst_n) beat_left <= '0;
    else                  beat_left <= beat_left + 7'd1;

  always_ff @(posedge lane_right or negedge lane_right_rst_n)
    if (!lane_right_rst_n) beat_right <= '0;
    else                   beat_right <= beat_right + 7'd1;

  // host side
  logic [31:0] second_count;
  logic [1:0]  capture_control;
  logic        capture_start, capture_stop;
  logic [31:0] capture_post, capture_overflows, capture_trigger;
  logic [5:0]  capture_status;
  logic [23:0] capture_pointer;
  logic        sdram_rd_req, sdram_rd_ack, sdram_rd_done, sdram_rd_ok;
  logic [23:0] sdram_rd_addr;
  logic [31:0] sdram_rd_data;

  // PHY management pin
  logic phy_mdio_out, phy_mdio_oe;

  assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

  host_side #(
    .RGMII_RX_ALIGNED(RGMII_RX_ALIGNED), .PHY_RESET_CLOCKS(PHY_RESET_CLOCKS), .PHY_WAIT_CLOCKS(PHY_WAIT_CLOCKS)
  ) u_host (
    .host_clk, .host_rst_n(host_control_rst_n), .mac_rst_n(host_mac_rst_n), .engine_rst_n(host_engine_rst_n),
    .streamer_rst_n(host_streamer_rst_n), .host_clk_txc, .core_clk, .core_rst_n(core_ready),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .phy_reset_n,
    .phy_mdc, .phy_mdio_out, .phy_mdio_oe, .phy_mdio_in(phy_mdio),
    .core_reg_req, .core_reg_we, .core_reg_addr, .core_reg_wdata, .core_reg_ack, .core_reg_rdata,
    .core_hold,
    .buf_free, .buf_full, .buf_tag, .buf_beams, .buf_rfi, .buf_pretrigger,
    .evt_rd_buf, .evt_rd_chan, .evt_rd_addr, .evt_rd_data,
    .dco_beat_left(beat_left[6]), .dco_beat_right(beat_right[6]),
    .lock_left(locked[0]), .lock_right(locked[1]), .core_pll_locked(core_locked),
    .tag_error_toggle, .armed, .time_running(running_host == 2'b11),
    .flush_done(flushed_host == 2'b11 && core_flushed_host), .pps_pin(pps_copy[0]),
    .core_reset_req, .train_left, .train_right, .flush_req, .arm_req, .clear_counters,
    .lane_settings, .lane_settings_req, .lane_settings_ack, .second_count,
    .pps_second(second_count), .pps_latch(host_latch[0]), .pps_filled(host_filled[0]),
    .pps_alarm(arming_alarm), .pps_flag_set(flag_set),
    .pps_missing(host_missing[0]), .pps_ignored(host_ignored[0]), .pps_reacquired(host_reacquired[0]),
    .pps_edges({4'd0, 2'd0, host_edge_bit[1], 4'd0, 2'd0, host_edge_bit[0]}),
    .pps_interval(host_interval[0]),
    .fco_delay_left(host_fco_delay[0]), .fco_delay_right(host_fco_delay[1]),
    .fco_errors_left(host_fco_errors[0]), .fco_errors_right(host_fco_errors[1]),
    .overruns_left(host_overruns[0]), .overruns_right(host_overruns[1]),
    .lock_loss_left(lock_loss[0]), .lock_loss_right(lock_loss[1]), .tag_mismatch(mismatches_host),
    .capture_control, .capture_start, .capture_stop, .capture_post, .capture_status,
    .capture_pointer(32'(capture_pointer)), .capture_overflows, .capture_trigger,
    .sdram_rd_req, .sdram_rd_addr, .sdram_rd_ack, .sdram_rd_data,
    .led
  );

  // trace capture and SDRAM
  logic        pin_cke, pin_ras_n, pin_cas_n, pin_we_n, pin_dqm, pin_dq_oe;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [31:0] pin_dq_out, pin_dq_in;

  trace_capture u_capture (
    .core_clk, .core_rst_n(core_capture_rst_n), .probe, .probe_trigger,
    .sdram_clk(sdram_clk_core), .sdram_rst_n,
    .host_clk, .host_rst_n(host_capture_rst_n), .control(capture_control), .start(capture_start), .post(capture_post[23:0]),
    .stop(capture_stop), .status(capture_status), .pointer(capture_pointer), .overflows(capture_overflows),
    .trigger(capture_trigger),
    .rd_req(sdram_rd_req), .rd_addr(sdram_rd_addr), .rd_ack(sdram_rd_done), .rd_ok(sdram_rd_ok),
    .rd_data(sdram_rd_data),
    .pin_cke, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm, .pin_dq_out, .pin_dq_oe, .pin_dq_in
  );

  // A refused SDRAM read is left to the register bus's time-out, which answers it as not
  // ready. Reads are refused before a burst starts, so this only meets a burst that an
  // SDRAM-domain reset cuts short.
  assign sdram_rd_ack = sdram_rd_done && sdram_rd_ok;

  sdram_pins u_sdram_pins (
    .clk(sdram_clk_core), .rst_n(sdram_pins_rst_n), .clk_pin(sdram_clk_pin),
    .cke(pin_cke), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n), .ba(pin_ba), .a(pin_a),
    .dqm(pin_dqm), .dq_out(pin_dq_out), .dq_oe(pin_dq_oe), .dq_in(pin_dq_in),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

  // ADC control pins idle
  assign adc_sclk  = 1'b0;
  assign adc_sdata = 1'b0;
  assign adc_cs_n  = 2'b11;
  assign adc_reset = 1'b0;

  logic unused;
  assign unused = ^{coincidence_in, decided[1], decided_bit[1], windows, flush_core,
                    capture_post[31:24], flushed,
                    host_fco_delay, interval[1], missing[1], ignored[1], reacquired[1], latch[1],
                    host_filled[1], alarms_seen[1], host_latch[1], host_interval[1],
                    host_missing[1], host_ignored[1], host_reacquired[1], host_alarms[1], host_moved[0],
                    pps_copy[1], clear_counters, gearing_core_hold[1]};

endmodule
