// RGMII receive MAC
module mac_rx
  import host_pkg::*;
#(
  parameter int FIFO_DEPTH = 2048,
  localparam int AW = $clog2(FIFO_DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  output logic        fifo_we,
  output logic [8:0]  fifo_wdata,
  input  logic [AW:0] fifo_level
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  state_t      state;
  logic [7:0]  rx_byte;
  logic        rx_dv, rx_er;
  logic [31:0] crc;
  logic [5:0]  length;
  logic        long_enough;
  logic        errored;
  logic        room;

  // register the pins once more to ease the DDR timing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_byte <= '0;
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
    end else begin
      rx_byte <= {rxd_fall, rxd_rise};
      rx_dv   <= rx_ctl_rise;
      rx_er   <= rx_ctl_rise ^ rx_ctl_fall;
    end

  // keep entries spare for the end marker and for the age of the level
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) room <= 1'b0;
    else        room <= below(32'(fifo_level), FIFO_DEPTH - 8);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      crc        <= '1;
      length     <= '0;
      long_enough <= 1'b0;
      errored    <= 1'b0;
      fifo_we    <= 1'b0;
      fifo_wdata <= '0;
    end else begin
      fifo_we <= 1'b0;
      case (state)
        IDLE:
          if (rx_dv && rx_byte == 8'h55) state <= PREAMBLE;
          else if (rx_dv)                state <= DISCARD;

        PREAMBLE:
          if (!rx_dv)                  state <= IDLE;
          else if (rx_byte == 8'hD5) begin
            state   <= DATA;
            crc     <= '1;
            length      <= '0;
            long_enough <= 1'b0;
            errored     <= 1'b0;
          end else if (rx_byte != 8'h55) state <= DISCARD;

        DATA:
          if (rx_dv) begin
            crc    <= crc32_byte(crc, rx_byte);
            length <= length + 1'b1;
            if (length == 6'd63) long_enough <= 1'b1;
            if (rx_er || !room) errored <= 1'b1;
            else begin
              fifo_we    <= 1'b1;
              fifo_wdata <= {1'b0, rx_byte};
            end
          end else begin
            // end marker, bit 0 set for a frame with a good FCS
            state      <= IDLE;
            fifo_we    <= 1'b1;
            fifo_wdata <= {1'b1, 7'd0, !errored && long_enough && crc == 32'hDEBB20E3};
          end

        DISCARD:
          if (!rx_dv) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
