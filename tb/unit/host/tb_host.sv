// Host side testbench
`timescale 1ps / 1ps

module tb_host #(
  parameter bit GENERIC_IO = 1'b0
);

  // clocks: the PHY receive clock drifts against the host clock
  logic host_clk = 1'b0, host_clk_txc = 1'b0, rgmii_rxc = 1'b0, core_clk = 1'b0;
  logic core_clock_on = 1'b1;

  always #4000 host_clk = !host_clk;
  initial begin
    #2000;
    forever #4000 host_clk_txc = !host_clk_txc;
  end
  always #3999 rgmii_rxc = !rgmii_rxc;
  always #8333 if (core_clock_on) core_clk = !core_clk;

  // resets
  logic host_rst_n = 1'b0;
  logic core_force_reset = 1'b0;
  logic core_reset_req;
  logic core_rst_n;
  logic [2:0] core_reset_sync;

  // three core clocks of release, as in the shell's reset synchronizer
  always_ff @(posedge core_clk or negedge host_rst_n or posedge core_reset_req or posedge core_force_reset)
    if (!host_rst_n || core_reset_req || core_force_reset) core_reset_sync <= '0;
    else                                                  core_reset_sync <= {core_reset_sync[1:0], 1'b1};

  assign core_rst_n = core_reset_sync[2];

  // device under test
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rx_ctl = 1'b0, phy_reset_n;
  logic [3:0]  rgmii_txd, rgmii_rxd = '0;
  logic        core_reg_req, core_reg_we, core_reg_ack = 1'b0, core_hold;
  logic [10:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata = '0;
  logic [3:0]  buf_free, buf_full = '0;
  logic [3:0][47:0] buf_tag = '0;
  logic [3:0][7:0]  buf_beams = '0, buf_rfi = '0;
  logic [3:0][10:0] buf_pretrigger = '0;
  logic [1:0]  evt_rd_buf;
  logic [2:0]  evt_rd_chan;
  logic [10:0] evt_rd_addr;
  logic [11:0] evt_rd_data;
  logic        dco_beat = 1'b0, lock_left = 1'b0, lock_right = 1'b0, core_pll_locked = 1'b1;
  logic        tag_error_toggle = 1'b0, armed = 1'b0, time_running = 1'b0, flush_done = 1'b0;
  logic        pps_pin = 1'b0;
  logic        train_left, train_right, flush_req, arm_req, clear_counters;
  logic [31:0] second_count;
  logic [1:0][158:0] lane_settings;
  logic [1:0]  lane_settings_req;
  logic [31:0] pps_second = '0;
  logic [47:0] pps_latch = '0;
  logic [31:0] pps_interval = 32'h1000;
  logic        pps_filled = 1'b0, pps_alarm = 1'b0;
  logic [1:0]  capture_control;
  logic [31:0] capture_post;
  logic        sdram_rd_req, sdram_rd_ack = 1'b0;
  logic [23:0] sdram_rd_addr;
  logic [31:0] sdram_rd_data = '0;
  logic [3:0]  led;

  host_side #(.GENERIC_IO(GENERIC_IO)) dut (
    .host_clk, .host_rst_n, .mac_rst_n(host_rst_n), .engine_rst_n(host_rst_n), .streamer_rst_n(host_rst_n),
    .host_clk_txc, .core_clk, .core_rst_n,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .phy_reset_n,
    .core_reg_req, .core_reg_we, .core_reg_addr, .core_reg_wdata, .core_reg_ack, .core_reg_rdata,
    .core_hold,
    .buf_free, .buf_full, .buf_tag, .buf_beams, .buf_rfi, .buf_pretrigger,
    .evt_rd_buf, .evt_rd_chan, .evt_rd_addr, .evt_rd_data,
    .dco_beat_left(dco_beat), .dco_beat_right(dco_beat), .lock_left, .lock_right, .core_pll_locked,
    .tag_error_toggle, .armed, .time_running, .flush_done, .pps_pin,
    .core_reset_req, .train_left, .train_right, .flush_req, .arm_req, .clear_counters,
    .lane_settings, .lane_settings_req, .lane_settings_ack(lane_settings_req), .second_count,
    .pps_second, .pps_latch, .pps_filled, .pps_alarm,
    .pps_flag_set(5'd0), .pps_missing(32'd0), .pps_ignored(32'd0), .pps_reacquired(32'd0),
    .pps_edges(16'd0), .pps_interval,
    .fco_delay_left(7'd0), .fco_delay_right(7'd0),
    .fco_errors_left(32'd0), .fco_errors_right(32'd0), .overruns_left(32'd0), .overruns_right(32'd0),
    .lock_loss_left(32'd0), .lock_loss_right(32'd0), .tag_mismatch(32'd0),
    .capture_control, .capture_post, .capture_status(6'h20), .capture_pointer(32'd0),
    .sdram_rd_req, .sdram_rd_addr, .sdram_rd_ack, .sdram_rd_data,
    .led
  );

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // shell stand-ins: DCO beat, training, flush and arming
  always #500000 dco_beat = !dco_beat;

  logic train_left_seen = 1'b0, train_right_seen = 1'b0;
  int   train_time = 0;

  always @(posedge host_clk) begin
    train_left_seen  <= train_left;
    train_right_seen <= train_right;
    train_time       <= (train_left || train_right) ? train_time + 1 : 0;
    if (train_left && !train_left_seen)   lock_left  <= 1'b0;
    if (train_right && !train_right_seen) lock_right <= 1'b0;
    if (train_time == 100) begin
      lock_left  <= 1'b1;
      lock_right <= 1'b1;
    end
    flush_done <= flush_req;
    if (arm_req) armed <= 1'b1;
  end

  // core register file stand-in, answers two cycles after the request
  logic [31:0] core_regs [2048];
  int          core_writes = 0;
  logic [1:0]  ack_delay = '0;
  logic        core_mute = 1'b0;
  logic        reg_req_seen = 1'b0;

  initial for (int i = 0; i < 2048; i++) core_regs[i] = (i >= 'h100) ? 32'hC0DE_0000 | i : 32'd0;

  always @(posedge core_clk) begin
    core_reg_ack <= 1'b0;
    reg_req_seen <= core_reg_req;
    if (core_rst_n) begin
      check(!(core_reg_req && reg_req_seen), "reg_req longer than one core cycle");
      if (core_reg_req) ack_delay <= 2'd2;
      if (ack_delay == 2'd1 && !core_mute) begin
        core_reg_ack   <= 1'b1;
        core_reg_rdata <= core_regs[core_reg_addr];
        if (core_reg_we) begin
          if (core_reg_addr != 11'h093) core_regs[core_reg_addr] <= core_reg_wdata;
          core_writes++;
        end
      end
      if (ack_delay != 2'd0) ack_delay <= ack_delay - 1'b1;
    end else begin
      ack_delay <= '0;
      for (int i = 0; i < 'h100; i++) core_regs[i] <= 32'd0;
    end
  end

  // the core, out of reset, never sees hold low while station control has held it for a
  // synchronizer's time
  int hold_cycles = 0;

  always @(posedge core_clk) begin
    hold_cycles <= dut.hold ? hold_cycles + 1 : 0;
    if (core_rst_n && hold_cycles >= 3)
      check(core_hold, "core out of reset sees hold low while station control holds it");
  end

  // replays started by station control, checked and cleared by the script
  int replays = 0;

  always @(posedge host_clk) if (dut.control.replay_start) replays++;

  // the bridge holds its bus while the request level is high
  logic        req_level_seen = 1'b0;
  logic [43:0] held_seen;

  always @(posedge host_clk) begin
    req_level_seen <= dut.bridge.req_level;
    held_seen      <= {dut.bridge.held_we, dut.bridge.held_addr, dut.bridge.held_wdata};
    if (req_level_seen && dut.bridge.req_level)
      check(held_seen == {dut.bridge.held_we, dut.bridge.held_addr, dut.bridge.held_wdata},
            "bridge bus changed while requested");
  end

  // event memory stand-in with the core's ownership rule and read latency
  logic [2:0][11:0] evt_pipe;
  logic [3:0]  free_sync_a, free_sync_b;

  function automatic logic [11:0] sample_of(input logic [1:0] b, input logic [2:0] c, input logic [10:0] a);
    return 12'((b * 1237) + (c * 311) + (a * 7) + (a >> 5));
  endfunction

  always @(posedge host_clk) begin
    evt_pipe    <= {evt_pipe[1:0], sample_of(evt_rd_buf, evt_rd_chan, evt_rd_addr)};
    evt_rd_data <= evt_pipe[2];
  end

  always @(posedge core_clk) begin
    free_sync_a <= buf_free;
    free_sync_b <= free_sync_a;
    for (int b = 0; b < 4; b++)
      if (!free_sync_b[b]) buf_full[b] <= 1'b0;
  end

  // SDRAM readout stand-in
  always @(posedge host_clk) begin
    sdram_rd_ack <= sdram_rd_req;
    if (sdram_rd_req) sdram_rd_data <= {8'h5D, sdram_rd_addr};
  end

  // RGMII receive driver, data centred on both clock edges
  task automatic send_frame(input byte unsigned frame[$]);
    byte unsigned symbols[$];
    symbols = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) symbols.push_back(frame[i]);
    foreach (symbols[i]) begin
      @(negedge rgmii_rxc);
      #2000 rgmii_rxd = symbols[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #2000 rgmii_rxd = symbols[i][7:4];
    end
    @(negedge rgmii_rxc);
    #2000 rgmii_rx_ctl = 1'b0;
    rgmii_rxd = '0;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  // RGMII transmit monitor
  byte unsigned tx_frames[$][$];
  byte unsigned tx_current[$];
  logic [3:0]   tx_low;
  logic         tx_low_ctl, tx_active = 1'b0;

  always @(posedge rgmii_txc) begin
    tx_low     <= rgmii_txd;
    tx_low_ctl <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_low_ctl) begin
      check(rgmii_tx_ctl, "TX_CTL differs between edges");
      tx_current.push_back({rgmii_txd, tx_low});
      tx_active <= 1'b1;
    end else if (tx_active) begin
      tx_frames.push_back(tx_current);
      tx_current = {};
      tx_active <= 1'b0;
    end
  end

  // commands that act after a delay while the script goes on
  task automatic later_pll(input int cycles, input bit locked);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        core_pll_locked = locked;
        $display("[%0t ns] core PLL %s, request word %0d, engine state %0d", $time / 1000,
                 locked ? "locked" : "lost", dut.engine.word, dut.engine.state);
      end
    join_none
  endtask

  task automatic later_core_clock(input int cycles, input bit running);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        core_clock_on = running;
      end
    join_none
  endtask

  task automatic later_pps(input int cycles, input logic [31:0] second, input logic [47:0] latch,
                           input bit filled, input logic [31:0] interval);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        pps_second   = second;
        pps_latch    = latch;
        pps_filled   = filled;
        pps_interval = interval;
      end
    join_none
  endtask

  // a time base record alone, with the interval that comes with it
  task automatic later_record(input int cycles, input logic [47:0] latch, input bit filled,
                              input logic [31:0] interval);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        pps_latch    = latch;
        pps_filled   = filled;
        pps_interval = interval;
      end
    join_none
  endtask

  // the host second count alone
  task automatic later_second(input int cycles, input logic [31:0] second);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        pps_second = second;
      end
    join_none
  endtask

  task automatic later_timebase(input int cycles, input bit now_armed, input bit running);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        armed        = now_armed;
        time_running = running;
      end
    join_none
  endtask

  task automatic later_freeze(input int cycles, input int buffer, input logic [47:0] tag,
                              input logic [7:0] beams, input logic [7:0] rfi, input logic [10:0] pre);
    fork
      begin
        repeat (cycles) @(posedge host_clk);
        @(posedge core_clk);
        check(free_sync_b[buffer] && !buf_full[buffer], "freeze of a buffer the core does not own");
        buf_tag[buffer]        = tag;
        buf_beams[buffer]      = beams;
        buf_rfi[buffer]        = rfi;
        buf_pretrigger[buffer] = pre;
        buf_full[buffer]       = 1'b1;
      end
    join_none
  endtask

  task automatic show_state();
    $display("control state %0d, core_ready %0b, core_rst_n %0b, bus state %0d, bridge state %0d, engine state %0d",
                   dut.control.state, dut.core_ready, core_rst_n, dut.registers.state, dut.bridge.state,
                   dut.engine.state);
          $display("streamer state %0d, free %04b, full %04b, full_sync %04b, session %0b, scan_eligible %0b, found %0b, claim %0b",
                   dut.streamer.state, buf_free, buf_full, dut.streamer.full_sync, dut.session_open,
                   dut.streamer.scan_eligible, dut.streamer.candidate_found, dut.streamer.claim);
          $display("frames seen %0d, fragment %0d, count %0d, builder state %0d, slots %02b",
                   tx_frames.size(), dut.streamer.fragment, dut.streamer.count, dut.builder.state,
                   dut.builder.slot_ready);
          $display("PPS records: tracked %04b, settled %04b, waiting %04b, ready %04b, latch %012x, next %012x, second %0d",
                   dut.streamer.tracked, dut.streamer.settled, dut.streamer.waiting, dut.streamer.ready,
                   dut.streamer.latch_now, dut.streamer.latch_next, dut.streamer.second_now);
  endtask

  // run the case script
  int          fd, code, count, value, cycles;
  string       command, text;
  byte unsigned frame[$];
  byte unsigned got[$];
  int          timeout_cycles;
  int          mismatch;
  byte unsigned wanted[$][$];
  int          found;
  logic [47:0] tag_value;
  logic [7:0]  beams_value, rfi_value;
  logic [31:0] interval_value;
  int          pre_value;
  logic [31:0] reply_fields [6];
  logic [31:0] reply_seen [6];
  int          reply_words;

  initial begin
    if (!$value$plusargs("cases=%s", text)) text = "cases.txt";
    fd = $fopen(text, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", text);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    repeat (5) @(posedge host_clk);
    host_rst_n = 1'b1;

    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", command);
      if (code != 1) break;
      case (command)
        "note": begin
          void'($fgets(text, fd));
          $display("[%0t ns] %s", $time / 1000, text.substr(1, text.len() - 2));
        end

        "send": begin
          void'($fscanf(fd, "%d", count));
          frame = {};
          for (int i = 0; i < count; i++) begin
            void'($fscanf(fd, "%h", value));
            frame.push_back(8'(value));
          end
          send_frame(frame);
        end

        "expect": begin
          void'($fscanf(fd, "%d", count));
          frame = {};
          for (int i = 0; i < count; i++) begin
            void'($fscanf(fd, "%h", value));
            frame.push_back(8'(value));
          end
          timeout_cycles = 0;
          while (tx_frames.size() == 0 && timeout_cycles < 200000) begin
            @(posedge host_clk);
            timeout_cycles++;
          end
          if (tx_frames.size() == 0) begin
            check(1'b0, "no frame transmitted");
            show_state();
          end
          else begin
            got = tx_frames.pop_front();
            mismatch = -1;
            for (int i = 0; i < got.size(); i++)
              if (mismatch < 0 && got[i] != ((i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : frame[i - 8]))
                mismatch = i;
            check(got.size() == frame.size() + 8 && mismatch < 0,
                  (mismatch < 0) ? $sformatf("frame of %0d bytes, expected %0d", got.size() - 8, frame.size())
                                 : $sformatf("symbols byte %0d is %02x", mismatch, got[mismatch]));
          end
        end

        // register response checked by its header and length, for reads whose data the
        // bench does not model: opcode, status, session, sequence, address, L, data words
        "expect_status": begin
          for (int k = 0; k < 6; k++) void'($fscanf(fd, "%h", reply_fields[k]));
          void'($fscanf(fd, "%d", reply_words));
          timeout_cycles = 0;
          while (tx_frames.size() == 0 && timeout_cycles < 200000) begin
            @(posedge host_clk);
            timeout_cycles++;
          end
          if (tx_frames.size() == 0) begin
            check(1'b0, $sformatf("no response to %s of %08x", (reply_fields[0] == 3) ? "a write" : "a read",
                                  reply_fields[4]));
            show_state();
          end
          else begin
            got = tx_frames.pop_front();
            if (got.size() < 8 + 66) begin
              check(1'b0, $sformatf("frame of %0d bytes in place of the response to %08x", got.size() - 8,
                                    reply_fields[4]));
            end
            else begin
              // take the response header after the preamble, Ethernet, IPv4 and UDP headers
              reply_seen[0] = 32'(got[52] & 8'h7F);
              reply_seen[1] = 32'(got[53]);
              for (int k = 2; k < 6; k++)
                reply_seen[k] = {got[46 + 4 * k], got[47 + 4 * k], got[48 + 4 * k], got[49 + 4 * k]};
              check({got[20], got[21]} == 16'h0800 && got[31] == 8'd17 && {got[42], got[43]} == 16'd7000
                    && {got[50], got[51]} == 16'h4F50 && got[52][7]
                    && reply_seen[0] == reply_fields[0] && reply_seen[2] == reply_fields[2]
                    && reply_seen[3] == reply_fields[3] && reply_seen[4] == reply_fields[4],
                    $sformatf("frame of %0d bytes is not the response to %08x sequence %08x", got.size() - 8,
                              reply_fields[4], reply_fields[3]));
              check(reply_seen[1] == reply_fields[1],
                    $sformatf("response to %08x: status %0d, expected %0d", reply_fields[4], reply_seen[1],
                              reply_fields[1]));
              if (reply_seen[1] == reply_fields[1])
                check(reply_seen[5] == reply_fields[5] && {got[46], got[47]} == 16'(28 + 4 * reply_words),
                      $sformatf("response to %08x: L %08x and UDP length %0d, expected %08x and %0d",
                                reply_fields[4], reply_seen[5], {got[46], got[47]}, reply_fields[5],
                                28 + 4 * reply_words));
            end
          end
        end

        // frames whose order against each other is free
        "unordered": begin
          void'($fscanf(fd, "%d", cycles));
          wanted = {};
          for (int k = 0; k < cycles; k++) begin
            void'($fscanf(fd, "%d", count));
            frame = {};
            for (int i = 0; i < count; i++) begin
              void'($fscanf(fd, "%h", value));
              frame.push_back(8'(value));
            end
            wanted.push_back(frame);
          end
          timeout_cycles = 0;
          while (tx_frames.size() < cycles && timeout_cycles < 200000 * cycles) begin
            @(posedge host_clk);
            timeout_cycles++;
          end
          check(tx_frames.size() >= cycles, $sformatf("%0d of %0d frames transmitted", tx_frames.size(), cycles));
          for (int k = 0; k < cycles && tx_frames.size() > 0; k++) begin
            got = tx_frames.pop_front();
            found = -1;
            foreach (wanted[w])
              if (found < 0 && got.size() == wanted[w].size() + 8) begin
                mismatch = 0;
                for (int i = 8; i < got.size(); i++) if (got[i] != wanted[w][i - 8]) mismatch = 1;
                if (!mismatch) found = w;
              end
            check(found >= 0, $sformatf("frame %0d of %0d bytes matches none expected", k, got.size() - 8));
            if (found >= 0) wanted.delete(found);
          end
        end

        "quiet": begin
          void'($fscanf(fd, "%d", cycles));
          repeat (cycles) @(posedge host_clk);
          check(tx_frames.size() == 0, "unexpected frame transmitted");
          tx_frames = {};
        end

        "wait": begin
          void'($fscanf(fd, "%d", cycles));
          repeat (cycles) @(posedge host_clk);
        end

        "core_reset": begin
          void'($fscanf(fd, "%d", value));
          core_force_reset = value != 0;
        end

        "core_mute": begin
          void'($fscanf(fd, "%d", value));
          core_mute = value != 0;
        end

        "pll_after": begin
          void'($fscanf(fd, "%d %d", cycles, value));
          later_pll(cycles, value != 0);
        end

        "core_clock_after": begin
          void'($fscanf(fd, "%d %d", cycles, value));
          later_core_clock(cycles, value != 0);
        end

        "pps_after": begin
          void'($fscanf(fd, "%d %h %h %d %h", cycles, value, tag_value, count, interval_value));
          later_pps(cycles, 32'(value), tag_value, count != 0, interval_value);
        end

        "record_after": begin
          void'($fscanf(fd, "%d %h %d %h", cycles, tag_value, count, interval_value));
          later_record(cycles, tag_value, count != 0, interval_value);
        end

        "second_after": begin
          void'($fscanf(fd, "%d %h", cycles, value));
          later_second(cycles, 32'(value));
        end

        "timebase_after": begin
          void'($fscanf(fd, "%d %d %d", cycles, value, count));
          later_timebase(cycles, value != 0, count != 0);
        end

        "timebase": begin
          void'($fscanf(fd, "%d %d", value, count));
          armed        = value != 0;
          time_running = count != 0;
        end

        "replays": begin
          void'($fscanf(fd, "%d", value));
          check(replays == value, $sformatf("%0d replays, expected %0d", replays, value));
          replays = 0;
        end

        "freeze_after": begin
          void'($fscanf(fd, "%d %d %h %h %h %d", cycles, count, tag_value, beams_value, rfi_value, pre_value));
          later_freeze(cycles, count, tag_value, beams_value, rfi_value, 11'(pre_value));
        end

        "pll": begin
          void'($fscanf(fd, "%d", value));
          core_pll_locked = value != 0;
        end

        "core_clock": begin
          void'($fscanf(fd, "%d", value));
          core_clock_on = value != 0;
        end

        "wait_released": begin
          timeout_cycles = 0;
          while (!dut.control.status[3] && timeout_cycles < 400000) begin
            @(posedge host_clk);
            timeout_cycles++;
          end
          check(dut.control.status[3], "core not released");
        end

        "wait_replay": begin
          timeout_cycles = 0;
          while (dut.control.state != dut.control.REPLAY && timeout_cycles < 100000) begin
            @(posedge host_clk);
            timeout_cycles++;
          end
          check(dut.control.state == dut.control.REPLAY, "replay not started");
        end

        "check_core": begin
          void'($fscanf(fd, "%h %h", count, value));
          check(core_regs[count] == value, $sformatf("core register %03x is %08x, expected %08x",
                count, core_regs[count], value));
        end

        "core_writes": begin
          void'($fscanf(fd, "%d", value));
          check(core_writes == value, $sformatf("%0d core writes, expected %0d", core_writes, value));
          core_writes = 0;
        end

        "pps": begin
          void'($fscanf(fd, "%h %h %d %d %h", pps_second, pps_latch, value, count, pps_interval));
          pps_filled = value != 0;
          pps_alarm  = count != 0;
        end

        "freeze": begin
          void'($fscanf(fd, "%d", count));
          void'($fscanf(fd, "%h %h %h %d", tag_value, beams_value, rfi_value, pre_value));
          buf_tag[count]        = tag_value;
          buf_beams[count]      = beams_value;
          buf_rfi[count]        = rfi_value;
          buf_pretrigger[count] = 11'(pre_value);
          @(posedge core_clk);
          check(free_sync_b[count] && !buf_full[count], "freeze of a buffer the core does not own");
          buf_full[count] = 1'b1;
        end

        "expect_free": begin
          void'($fscanf(fd, "%h %d", value, cycles));
          timeout_cycles = 0;
          while (buf_free != 4'(value) && timeout_cycles < cycles) begin
            @(posedge host_clk);
            timeout_cycles++;
          end
          check(buf_free == 4'(value), $sformatf("free levels %04b, expected %04b", buf_free, 4'(value)));
        end

        "show": show_state();

        "end": break;

        default: begin
          check(1'b0, {"unknown command ", command});
          break;
        end
      endcase
    end

    check(command == "end", "case script ended early");
    check(tx_frames.size() == 0, "frames left unchecked");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
