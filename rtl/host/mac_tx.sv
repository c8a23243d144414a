// RGMII transmit MAC
module mac_tx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [10:0] length,
  output logic        busy,
  output logic        done,
  output logic        rd_en,
  output logic [10:0] rd_addr,
  input  logic [7:0]  rd_data,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, SFD, DATA, FCS, GAP} state_t;

  state_t      state;
  logic [10:0] count;
  logic [10:0] frame_last;
  logic        frame_empty;
  logic [10:0] last_before;
  logic        final_step;
  logic [31:0] crc;
  logic [7:0]  out_byte;
  logic        out_en;
  logic [7:0]  data_byte;
  logic        in_frame;

  assign busy        = state != IDLE;
  // Read three bytes ahead and register the read data before the CRC. The data
  // arrives two cycles after the address, from the output register of the memory.
  logic [7:0] rd_stored;

  always_ff @(posedge clk) rd_stored <= rd_data;

  assign data_byte = in_frame ? rd_stored : 8'h00;
  assign rd_en     = (state == PREAMBLE && (count == 11'd5 || count == 11'd6)) ||
                     state == SFD || state == DATA;
  assign rd_addr   = (state == PREAMBLE) ? {10'd0, count[1]} : (state == SFD) ? 11'd2 : count + 11'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      count        <= '0;
      frame_last   <= '0;
      frame_empty  <= 1'b1;
      last_before  <= '0;
      final_step   <= 1'b0;
      in_frame     <= 1'b0;
      crc          <= '1;
      out_byte     <= '0;
      out_en       <= 1'b0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;

      // Flag the last cycle of each state a cycle ahead, so that the state decisions
      // never wait for a compare of the 11-bit count.
      final_step <= (state == PREAMBLE && count == 11'd5) || (state == DATA && count == last_before) ||
                    (state == FCS && count == 11'd2) || (state == GAP && count == 11'd10);

      case (state)
        IDLE: begin
          out_en   <= 1'b0;
          out_byte <= 8'h00;
          if (start) begin
            frame_last   <= length - 1'b1;
            frame_empty  <= length == 11'd0;
            // pad short frames to 60 bytes before the FCS
            last_before  <= below(32'(length), 60) ? 11'd58 : length - 11'd2;
            state        <= PREAMBLE;
            count        <= '0;
          end
        end

        PREAMBLE: begin
          out_en   <= 1'b1;
          out_byte <= 8'h55;
          count    <= count + 1'b1;
          if (final_step) state <= SFD;
        end

        SFD: begin
          out_byte <= 8'hD5;
          count    <= '0;
          crc      <= '1;
          in_frame <= !frame_empty;
          state    <= DATA;
        end

        DATA: begin
          out_byte <= data_byte;
          crc      <= crc32_byte(crc, data_byte);
          count    <= count + 1'b1;
          // the count passes the last byte once, so the flag stays low after it
          in_frame <= in_frame && count != frame_last;
          if (final_step) begin
            count <= '0;
            state <= FCS;
          end
        end

        FCS: begin
          out_byte <= ~crc[8 * count[1:0] +: 8];
          count    <= count + 1'b1;
          if (final_step) begin
            count <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          out_en   <= 1'b0;
          out_byte <= 8'h00;
          count    <= count + 1'b1;
          if (final_step) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

  assign txd_rise    = out_byte[3:0];
  assign txd_fall    = out_byte[7:4];
  assign tx_ctl_rise = out_en;
  assign tx_ctl_fall = out_en;

endmodule
