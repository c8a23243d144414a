// SDR SDRAM model with timing checks
`timescale 1ps/1fs
module sdram_part (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam realtime PERIOD   = 10ns;
  localparam realtime T_AC     = 5.4ns;
  localparam realtime T_OH     = 2.5ns;
  localparam realtime T_HZ     = 5.4ns;
  localparam realtime T_IS     = 1.5ns;
  localparam realtime T_IH     = 0.8ns;
  localparam realtime T_RCD    = 18ns;
  localparam realtime T_RP     = 18ns;
  localparam realtime T_RAS    = 42ns;
  localparam realtime T_RAS_MAX = 100us;
  localparam realtime T_RC     = 60ns;
  localparam realtime T_RFC    = 70ns;
  localparam realtime T_RRD    = 12ns;
  localparam realtime T_REFI   = 7.8us;
  localparam realtime POWER_UP = 200us;
  localparam int      T_WR_CLOCKS  = 2;
  localparam int      T_MRD_CLOCKS = 2;
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  int errors = 0;
  int commands[8];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("sdram part: %0t ps: %s", $realtime, what);
  endtask

  // storage, word address {row, bank, column}
  logic [31:0] memory [int];

  // input setup and hold against the clock pin
  realtime last_input = 0;
  realtime last_edge = -1us;
  logic [52:0] inputs;

  assign inputs = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm, dq_sampled};

  logic [31:0] dq_sampled;
  logic        driving = 1'b0;
  logic [31:0] drive_value = '0;

  assign dq_sampled = driving ? '0 : dq;
  assign dq = driving ? drive_value : 'z;

  always @(inputs) begin
    if ($realtime - last_edge < T_IH && last_edge > 0) fail("input changed within tIH of the clock");
    last_input = $realtime;
  end

  // state of the banks
  typedef enum {POWERED, WAITED, PRECHARGED, REFRESHED, READY} init_t;

  init_t   init = POWERED;
  realtime cke_high = -1;
  int      init_refreshes = 0;
  int      clock_index = 0;
  int      mode_clock = -100;
  logic [3:0]       active = '0;
  logic [3:0][12:0] open_row;
  realtime act_time [4];
  realtime pre_time [4];
  int      write_clock [4];
  realtime last_act = -1us;
  realtime last_refresh = -1;
  realtime refresh_time = -1;
  int      refreshes = 0;
  realtime longest_refresh_gap = 0;
  int      read_index = 0;
  int      reads = 0;
  int      writes = 0;
  int      restarts = 0;

  initial
    for (int b = 0; b < 4; b++) begin
      act_time[b] = -1us;
      pre_time[b] = -1us;
      write_clock[b] = -100;
    end

  // drive one read word in its valid window, poison from tOH of the previous clock
  task automatic drive_read(input logic [31:0] value, input int index, input logic masked);
    #(PERIOD + T_OH);
    driving     = 1'b1;
    drive_value = POISON;
    #(T_AC - T_OH);
    drive_value = masked ? POISON : value;
    #(PERIOD + T_OH - T_AC);
    drive_value = POISON;
    #(T_HZ - T_OH);
    if (read_index == index) driving = 1'b0;
  endtask

  logic [3:0] dqm_delay [2];

  always @(posedge clk) begin
    logic [2:0]  command;
    int          word;
    realtime     now;

    now = $realtime;

    // a stopped clock or CKE low loses the contents, and initialization starts again
    if (init != POWERED && (!cke || now - last_edge > 5 * PERIOD)) begin
      $display("sdram part: %0t ps: clock stopped or CKE low, contents lost", now);
      init           = POWERED;
      cke_high       = -1;
      init_refreshes = 0;
      active         = '0;
      refresh_time   = -1;
      restarts++;
    end

    if (last_edge > 0 && now - last_input < T_IS && now > 0)
      fail($sformatf("input changed within tIS of the clock, at %0t ps, inputs %h", last_input, inputs));
    last_edge = now;
    clock_index++;
    dqm_delay[1] = dqm_delay[0];
    dqm_delay[0] = dqm;
    command = {ras_n, cas_n, we_n};

    if (cke && cke_high < 0) cke_high = now;
    for (int b = 0; b < 4; b++)
      if (active[b] && now - act_time[b] > T_RAS_MAX) begin
        fail($sformatf("bank %0d open longer than tRAS max", b));
        act_time[b] = now;
      end
    if (init == READY && refresh_time > 0 && now - refresh_time > T_REFI + 1ns) begin
      fail("no refresh within 7.8 us");
      refresh_time = now;
    end

    if (cke && !cs_n && command != 3'b111) begin
      commands[command]++;
      if (init != READY && !(init == REFRESHED && command == 3'b000) && !(command == 3'b010) && !(command == 3'b001))
        fail($sformatf("command %b before initialization", command));
      if (clock_index - mode_clock < T_MRD_CLOCKS) fail("command within tMRD of LOAD MODE REGISTER");

      case (command)
        // PRECHARGE
        3'b010: begin
          if (init == POWERED && (cke_high < 0 || now - cke_high < POWER_UP)) fail("PRECHARGE before 200 us of NOP");
          if (init == POWERED) init = PRECHARGED;
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (active[b] && now - act_time[b] < T_RAS - 1ps) fail("PRECHARGE within tRAS");
              if (active[b] && clock_index - write_clock[b] < T_WR_CLOCKS) fail("PRECHARGE within tWR");
              active[b]   = 1'b0;
              pre_time[b] = now;
            end
        end

        // AUTO REFRESH
        3'b001: begin
          if (init == POWERED) fail("AUTO REFRESH before PRECHARGE ALL");
          if (active != '0) fail("AUTO REFRESH with a bank open");
          for (int b = 0; b < 4; b++)
            if (now - pre_time[b] < T_RP - 1ps) fail("AUTO REFRESH within tRP");
          if (last_refresh > 0 && now - last_refresh < T_RFC - 1ps) fail("AUTO REFRESH within tRFC");
          if (init == PRECHARGED || init == REFRESHED) begin
            init_refreshes++;
            if (init_refreshes >= 2) init = REFRESHED;
          end
          if (init == READY) begin
            refreshes++;
            if (refresh_time > 0 && now - refresh_time > longest_refresh_gap) longest_refresh_gap = now - refresh_time;
            refresh_time = now;
          end
          last_refresh = now;
        end

        // LOAD MODE REGISTER
        3'b000: begin
          if (init != REFRESHED) fail("LOAD MODE REGISTER before PRECHARGE ALL and two refreshes");
          if (active != '0) fail("LOAD MODE REGISTER with a bank open");
          if (last_refresh > 0 && now - last_refresh < T_RFC - 1ps) fail("LOAD MODE REGISTER within tRFC");
          if (a[6:4] != 3'd3 || a[2:0] != 3'd0 || a[3]) fail($sformatf("mode %h is not CL 3, burst 1", a));
          init       = READY;
          mode_clock = clock_index;
          refresh_time = now;
        end

        // ACTIVE
        3'b011: begin
          if (active[ba]) fail("ACTIVE to an open bank");
          if (now - pre_time[ba] < T_RP - 1ps) fail("ACTIVE within tRP");
          if (now - act_time[ba] < T_RC - 1ps) fail("ACTIVE within tRC");
          if (now - last_act < T_RRD - 1ps) fail("ACTIVE within tRRD");
          if (last_refresh > 0 && now - last_refresh < T_RFC - 1ps) fail("ACTIVE within tRFC");
          active[ba]   = 1'b1;
          open_row[ba] = a;
          act_time[ba] = now;
          last_act     = now;
        end

        // WRITE, data on the same clock
        3'b100: begin
          if (!active[ba]) fail("WRITE to a closed bank");
          if (now - act_time[ba] < T_RCD - 1ps) fail("WRITE within tRCD");
          if (driving) fail("WRITE while the SDRAM drives the bus");
          word = {open_row[ba], ba, a[8:0]};
          if (!memory.exists(word)) memory[word] = '0;
          for (int i = 0; i < 4; i++)
            if (!dqm[i]) memory[word][8*i +: 8] = dq[8*i +: 8];
          write_clock[ba] = clock_index;
          writes++;
        end

        // READ, masked by DQM two clocks later
        3'b101: begin
          if (!active[ba]) fail("READ from a closed bank");
          if (now - act_time[ba] < T_RCD - 1ps) fail("READ within tRCD");
          word = {open_row[ba], ba, a[8:0]};
          read_index++;
          reads++;
          // a closed bank returns no stored word
          fork
            automatic logic [31:0] value = active[ba] && memory.exists(word) ? memory[word] : POISON;
            automatic int index = read_index;
            begin
              #(PERIOD + 1ps);
              drive_read(value, index, |dqm);
            end
          join_none
        end

        default: fail($sformatf("unexpected command %b", command));
      endcase
    end
  end

endmodule
