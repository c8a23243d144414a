// MDIO management frames
module mdio_master #(
  parameter int HALF_PERIOD  = 26,
  parameter int SAMPLE_PHASE = HALF_PERIOD - 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [15:0] rdata,
  output logic        no_response,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int PHASE_W = $clog2(2 * HALF_PERIOD);

  logic [PHASE_W-1:0] phase;
  logic [6:0]         bit_count;
  logic [31:0]        frame;
  logic               turnaround;
  logic               write_frame;
  logic [1:0]         mdio_sync;
  logic               last_phase, last_bit;

  // two-flop synchronizer on the pin
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mdio_sync <= 2'b11;
    else        mdio_sync <= {mdio_sync[0], mdio_in};

  assign last_phase = phase == PHASE_W'(2 * HALF_PERIOD - 1);
  assign last_bit   = bit_count == 7'd64;

  // MDC is low in the first half of every bit period and high in the second. The
  // station changes MDIO as MDC falls and the PHY takes it as MDC rises. A bit from
  // the PHY changes up to 300 ns after one rising edge, so it is taken from the
  // synchronizer just before the next one. A frame ends with one bit period of MDC
  // low and MDIO released, because the PHY may still drive the last data bit for
  // 300 ns after the last rising edge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy        <= 1'b0;
      write_frame <= 1'b0;
      done        <= 1'b0;
      phase       <= '0;
      bit_count   <= '0;
      frame       <= '0;
      turnaround  <= 1'b0;
      rdata       <= '0;
      no_response <= 1'b0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_oe     <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        mdc     <= 1'b0;
        mdio_oe <= 1'b0;
        if (start) begin
          busy        <= 1'b1;
          write_frame <= write;
          phase       <= '0;
          bit_count   <= '0;
          // start, opcode, addresses, turnaround and data follow 32 preamble ones
          frame       <= {2'b01, write ? 2'b01 : 2'b10, phy_address, register, write ? 2'b10 : 2'b11,
                          write ? wdata : 16'hFFFF};
        end
      end else begin
        phase <= last_phase ? '0 : phase + 1'b1;

        // present the next bit as MDC falls, and release MDIO for the PHY's bits
        if (phase == '0) begin
          mdc      <= 1'b0;
          mdio_out <= bit_count[6:5] == 2'b00 || frame[31];
          mdio_oe  <= !bit_count[6] && (write_frame || bit_count < 7'd46);
          if (bit_count[6:5] != 2'b00) frame <= {frame[30:0], 1'b1};
        end

        if (phase == PHASE_W'(HALF_PERIOD) && !bit_count[6]) mdc <= 1'b1;

        // take the turnaround and data bits of a read, the data into the frame's own end
        if (phase == PHASE_W'(SAMPLE_PHASE) && !mdio_oe) begin
          if (bit_count == 7'd47)        turnaround <= mdio_sync[1];
          if (bit_count[6:4] == 3'b011) frame[0]   <= mdio_sync[1];
        end

        if (last_phase) begin
          bit_count <= bit_count + 1'b1;
          if (last_bit) begin
            busy    <= 1'b0;
            done    <= 1'b1;
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            // a PHY drives the second turnaround bit low, the pull-up leaves it high
            if (!write_frame) begin
              rdata       <= frame[16:1];
              no_response <= turnaround;
            end
          end
        end
      end
    end

endmodule
