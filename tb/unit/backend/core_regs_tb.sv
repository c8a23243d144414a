// Core register block testbench
module core_regs_tb;
  import station_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                                 reg_req = 1'b0;
  logic                                 reg_we = 1'b0;
  logic [10:0]                          reg_addr = '0;
  logic [31:0]                          reg_wdata = '0;
  logic                                 reg_ack;
  logic [31:0]                          reg_rdata;
  logic [CHANNELS-1:0][GROUPS-1:0][3:0] requant_shift;
  logic [CHANNELS-1:0][GROUPS-1:0][2:0] synthesis_shift;
  logic [CHANNELS-1:0][BINS-1:0]        band_mask;
  logic [3:0]                           median_step;
  logic [23:0]                          median_floor;
  logic [7:0]                           median_ratio;
  logic [6:0]                           broadband_count;
  logic [3:0]                           integration_log2;
  logic [3:0]                           time_constant;
  logic                                 veto_enable;
  logic [7:0]                           pulse_num;
  logic [7:0]                           pulse_den;
  logic [ANTENNAS-1:0][8:0]             align_delay;
  logic [BEAMS-1:0][ANTENNAS-1:0][5:0]  beam_delay;
  logic [BEAMS-1:0][BEAM_W-1:0]         threshold;
  logic [10:0]                          pretrigger;
  logic                                 trigger_enable;
  logic [BEAMS-1:0]                     beam_enable;
  logic [6:0]                           probe_select;
  logic                                 clear_counters;
  logic [31:0]                          triggers = 32'h1000_0001;
  logic [31:0]                          refused = 32'h1000_0002;
  logic [31:0]                          vetoed = 32'h1000_0003;
  logic [31:0]                          truncated = 32'h1000_0004;
  logic [31:0]                          windows = 32'h1000_0005;
  logic [31:0]                          runs = 32'h1000_0006;
  logic [CHANNELS-1:0][31:0]            rfi_frames;
  logic [CHANNELS-1:0]                  stat_req;
  logic [6:0]                           stat_addr;
  logic [CHANNELS-1:0]                  stat_ack = '0;
  logic [CHANNELS-1:0][31:0]            stat_data = '0;

  core_regs dut (.*);

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL: %s: 0x%08x, expected 0x%08x", name, got, want);
    end
  endtask

  // flagger status model: answers three cycles after the request
  always @(posedge clk) begin
    stat_ack <= '0;
    for (int c = 0; c < CHANNELS; c++)
      if (stat_req[c]) begin
        repeat (2) @(posedge clk);
        stat_ack[c]  <= 1'b1;
        stat_data[c] <= {8'hA5, 5'd0, 3'(c), 9'd0, stat_addr};
      end
  end

  // One register access, driven and sampled on the falling edge, returns
  // the read data and the cycles from the request to the acknowledge.
  task automatic access(input logic write, input logic [10:0] address, input logic [31:0] data,
                        output logic [31:0] result, output int cycles);
    if (clk) @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    cycles  = 1;
    while (!reg_ack && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    result = reg_rdata;
    @(negedge clk);
  endtask

  function automatic logic [31:0] reset_value(input int index);
    if (index < 'h40) return 32'h1;
    if (index < 'h50) return index[0] ? 32'h01FF_FFFF : 32'hFFC0_0000;
    case (index)
      'h50: return 6;
      'h51: return 16;
      'h52: return 160;
      'h53: return 16;
      'h54: return 10;
      'h55: return 6;
      'h56: return 32'h1B20;
      'h90: return 1024;
      default: return (index >= 'h88 && index < 'h90) ? 32'hFFFF : 0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    if (index < 'h40) return 32'h7F;
    if (index < 'h50) return 32'hFFFF_FFFF;
    case (index)
      'h50, 'h54: return 32'hF;
      'h51: return 32'hFF_FFFF;
      'h52: return 32'hFF;
      'h53: return 32'h7F;
      'h55: return 32'h10F;
      'h56: return 32'hFFFF;
      'h90: return 32'h7FF;
      'h91: return 32'hFF01;
      'h92: return 32'h7F;
      default:
        if (index >= 'h60 && index < 'h64) return 32'h1FF;
        else if (index >= 'h68 && index < 'h88) return 32'h3F;
        else if (index >= 'h88 && index < 'h90) return 32'hFFFF;
        else return 0;
    endcase
  endfunction

  // assemble a setting from the ports, because reads of a setting return 0
  function automatic logic [31:0] setting_word(input int index);
    if (index < 'h40) return {25'd0, synthesis_shift[index[5:3]][index[2:0]], requant_shift[index[5:3]][index[2:0]]};
    if (index < 'h50) return index[0] ? band_mask[index[3:1]][63:32] : band_mask[index[3:1]][31:0];
    if (index >= 'h60 && index < 'h64) return {23'd0, align_delay[index[1:0]]};
    if (index >= 'h68 && index < 'h88) return {26'd0, beam_delay[(index - 'h68) / 4][index[1:0]]};
    if (index >= 'h88 && index < 'h90) return {16'd0, threshold[index[2:0]]};
    case (index)
      'h50: return {28'd0, median_step};
      'h51: return {8'd0, median_floor};
      'h52: return {24'd0, median_ratio};
      'h53: return {25'd0, broadband_count};
      'h54: return {28'd0, integration_log2};
      'h55: return {23'd0, veto_enable, 4'd0, time_constant};
      'h56: return {16'd0, pulse_den, pulse_num};
      'h90: return {21'd0, pretrigger};
      'h91: return {16'd0, beam_enable, 7'd0, trigger_enable};
      'h92: return {25'd0, probe_select};
      default: return 0;
    endcase
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] values [256];
    int          cycles;

    for (int c = 0; c < CHANNELS; c++) rfi_frames[c] = 32'h2000_0000 + c;
    repeat (3) @(posedge clk);

    // no acknowledge while in reset
    $display("core_regs_tb: access during reset");
    access(1'b0, 11'h050, '0, data, cycles);
    check("acknowledge in reset", 32'(reg_ack), 0);

    // access in the first cycle after the reset ends
    @(negedge clk);
    rst_n = 1'b1;
    access(1'b0, 11'h100, '0, data, cycles);
    check("first read after reset", data, $test$plusargs("plant") ? 32'h1000_0002 : 32'h1000_0001);
    check("first read cycles", cycles, 1);

    $display("core_regs_tb: reset values");
    for (int index = 0; index < 'h93; index++) begin
      access(1'b0, 11'(index), '0, data, cycles);
      check($sformatf("setting read 0x%03x", index), data, 0);
      check($sformatf("reset value 0x%03x", index), setting_word(index), reset_value(index));
    end

    $display("core_regs_tb: write settings");
    for (int index = 0; index < 'h93; index++) begin
      values[index] = $urandom() & field_mask(index);
      access(1'b1, 11'(index), values[index] | ~field_mask(index), data, cycles);
      check($sformatf("write acknowledge 0x%03x", index), cycles, 1);
    end
    for (int index = 0; index < 'h93; index++) begin
      check($sformatf("written value 0x%03x", index), setting_word(index), values[index]);
    end
    check("channel 5 group 3 shift", {requant_shift[5][3], 1'b0, synthesis_shift[5][3]},
          {values[8*5+3][3:0], 1'b0, values[8*5+3][6:4]});
    check("band mask 6 high", band_mask[6][63:32], values['h4D]);
    check("beam 7 antenna 2 delay", beam_delay[7][2], values['h68 + 4*7 + 2]);
    check("threshold 4", threshold[4], values['h8C]);

    $display("core_regs_tb: status");
    for (int index = 'h100; index < 'h106; index++) begin
      access(1'b0, 11'(index), '0, data, cycles);
      check($sformatf("status 0x%03x", index), data, 32'h1000_0001 + index - 'h100);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      access(1'b0, 11'('h108 + c), '0, data, cycles);
      check($sformatf("rfi frames %0d", c), data, 32'h2000_0000 + c);
    end
    access(1'b0, 11'h200 + 11'(64 * 3 + 17), '0, data, cycles);
    check("flag count 3 17", data, {8'hA5, 5'd0, 3'd3, 9'd0, 7'd17});
    check("flag count cycles", cycles, 3);
    access(1'b0, 11'h400 + 11'(64 * 7 + 63), '0, data, cycles);
    check("integrated 7 63", data, {8'hA5, 5'd0, 3'd7, 9'd0, 7'h7F});

    $display("core_regs_tb: clear command");
    fork
      access(1'b1, 11'h093, 32'h1, data, cycles);
      begin
        @(negedge clk);
        check("clear pulse", 32'(clear_counters), 1);
        @(negedge clk);
        check("clear pulse ends", 32'(clear_counters), 0);
      end
    join

    // a core reset returns every setting to its reset value
    $display("core_regs_tb: reset after writes");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check("threshold after reset", 32'(threshold[0]), 32'hFFFF);
    check("pretrigger after reset", 32'(pretrigger), 1024);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
