// Core register block
module core_regs
  import station_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // register port
  input  logic                                  reg_req,
  input  logic                                  reg_we,
  input  logic [10:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,

  // settings
  output logic [CHANNELS-1:0][GROUPS-1:0][3:0]  requant_shift,
  output logic [CHANNELS-1:0][GROUPS-1:0][2:0]  synthesis_shift,
  output logic [CHANNELS-1:0][BINS-1:0]         band_mask,
  output logic [3:0]                            median_step,
  output logic [23:0]                           median_floor,
  output logic [7:0]                            median_ratio,
  output logic [6:0]                            broadband_count,
  output logic [3:0]                            integration_log2,
  output logic [3:0]                            time_constant,
  output logic                                  veto_enable,
  output logic [7:0]                            pulse_num,
  output logic [7:0]                            pulse_den,
  output logic [ANTENNAS-1:0][8:0]              align_delay,
  output logic [BEAMS-1:0][ANTENNAS-1:0][5:0]   beam_delay,
  output logic [BEAMS-1:0][BEAM_W-1:0]          threshold,
  output logic [10:0]                           pretrigger,
  output logic                                  trigger_enable,
  output logic [BEAMS-1:0]                      beam_enable,
  output logic [6:0]                            probe_select,
  output logic                                  clear_counters,

  // status
  input  logic [31:0]                           triggers,
  input  logic [31:0]                           refused,
  input  logic [31:0]                           vetoed,
  input  logic [31:0]                           truncated,
  input  logic [31:0]                           windows,
  input  logic [31:0]                           runs,
  input  logic [CHANNELS-1:0][31:0]             rfi_frames,

  // flagger status reads
  output logic [CHANNELS-1:0]                   stat_req,
  output logic [6:0]                            stat_addr,
  input  logic [CHANNELS-1:0]                   stat_ack,
  input  logic [CHANNELS-1:0][31:0]             stat_data
);

  // settings
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          requant_shift[c][g]   <= 4'd1;
          synthesis_shift[c][g] <= 3'd0;
        end
        band_mask[c] <= 64'h01FF_FFFF_FFC0_0000;
      end
      median_step      <= 4'd6;
      median_floor     <= 24'd16;
      median_ratio     <= 8'd160;
      broadband_count  <= 7'd16;
      integration_log2 <= 4'd10;
      time_constant    <= 4'd6;
      veto_enable      <= 1'b0;
      pulse_num        <= 8'd32;
      pulse_den        <= 8'd27;
      align_delay      <= '0;
      beam_delay       <= '0;
      threshold        <= {BEAMS{16'hFFFF}};
      pretrigger       <= 11'd1024;
      trigger_enable   <= 1'b0;
      beam_enable      <= '0;
      probe_select     <= '0;
      clear_counters   <= 1'b0;
    end else begin
      clear_counters <= 1'b0;
      if (reg_req && reg_we)
        casez (reg_addr)
          11'b000_00??_????: begin
            requant_shift[reg_addr[5:3]][reg_addr[2:0]]   <= reg_wdata[3:0];
            synthesis_shift[reg_addr[5:3]][reg_addr[2:0]] <= reg_wdata[6:4];
          end
          11'b000_0100_???0: band_mask[reg_addr[3:1]][31:0]  <= reg_wdata;
          11'b000_0100_???1: band_mask[reg_addr[3:1]][63:32] <= reg_wdata;
          11'h050: median_step      <= reg_wdata[3:0];
          11'h051: median_floor     <= reg_wdata[23:0];
          11'h052: median_ratio     <= reg_wdata[7:0];
          11'h053: broadband_count  <= reg_wdata[6:0];
          11'h054: integration_log2 <= reg_wdata[3:0];
          11'h055: begin
            time_constant <= reg_wdata[3:0];
            veto_enable   <= reg_wdata[8];
          end
          11'h056: begin
            pulse_num <= reg_wdata[7:0];
            pulse_den <= reg_wdata[15:8];
          end
          11'b000_0110_0???: if (!reg_addr[2]) align_delay[reg_addr[1:0]] <= reg_wdata[8:0];
          11'b000_0110_1???,
          11'b000_0111_????,
          11'b000_1000_0???: beam_delay[3'((reg_addr - 11'h068) >> 2)][reg_addr[1:0]] <= reg_wdata[5:0];
          11'b000_1000_1???: threshold[reg_addr[2:0]] <= reg_wdata[15:0];
          11'h090: pretrigger <= reg_wdata[10:0];
          11'h091: begin
            trigger_enable <= reg_wdata[0];
            beam_enable    <= reg_wdata[15:8];
          end
          11'h092: probe_select   <= reg_wdata[6:0];
          11'h093: clear_counters <= reg_wdata[0];
          default: ;
        endcase
    end

  // Flagger reads pass straight to the flagger and its acknowledge
  // returns unregistered. Everything else answers in one cycle.
  logic        flagger_read;
  logic        flagger_pending;
  logic [2:0]  flagger_channel;
  logic        local_ack;
  logic [31:0] local_rdata;

  assign flagger_read = reg_req && !reg_we && (reg_addr[10:9] == 2'b01 || reg_addr[10:9] == 2'b10);

  always_comb begin
    stat_req  = '0;
    stat_addr = {reg_addr[10], reg_addr[5:0]};
    if (flagger_read) stat_req[reg_addr[8:6]] = 1'b1;
  end

  // Only status is read here. The host answers every read of a setting
  // from its master copy, so a setting read at this port returns 0.
  logic        status_read;
  logic [31:0] slot_data;

  assign status_read = reg_req && !reg_we && reg_addr[10:4] == 7'h10;

  always_comb
    case (reg_addr[3:0])
      4'h0:    slot_data = triggers;
      4'h1:    slot_data = refused;
      4'h2:    slot_data = vetoed;
      4'h3:    slot_data = truncated;
      4'h4:    slot_data = windows;
      4'h5:    slot_data = runs;
      4'h6,
      4'h7:    slot_data = '0;
      default: slot_data = rfi_frames[reg_addr[2:0]];
    endcase

  // The read data needs no reset, because local_ack is low until a request
  // has loaded it.
  always_ff @(posedge clk)
    if (reg_req && !flagger_read) local_rdata <= status_read ? slot_data : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_ack       <= 1'b0;
      flagger_pending <= 1'b0;
      flagger_channel <= '0;
    end else begin
      local_ack <= reg_req && !flagger_read;
      if (flagger_read) begin
        flagger_pending <= 1'b1;
        flagger_channel <= reg_addr[8:6];
      end else if (stat_ack[flagger_channel])
        flagger_pending <= 1'b0;
    end

  assign reg_ack   = local_ack || (flagger_pending && stat_ack[flagger_channel]);
  assign reg_rdata = local_ack ? local_rdata : stat_data[flagger_channel];

endmodule
