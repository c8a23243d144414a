// Speed bridge, core side reader for both ADCs
module bridge_read #(
  parameter int CHANNELS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               flush,

  input  logic [1:0][1:0]                    side_full,
  input  logic [1:0][1:0][47:0]              side_tag,
  output logic [1:0][1:0]                    side_busy,
  output logic                               flushed,

  output logic                               rd_enable,
  output logic [1:0][11:0]                   rd_address,
  input  logic [1:0][CHANNELS/2-1:0][23:0]   rd_pair,

  output logic                               in_valid,
  output logic                               in_first,
  output logic [47:0]                        in_tag,
  output logic [CHANNELS-1:0][11:0]          in_sample,

  output logic                               mismatch,
  output logic [31:0]                        mismatches,
  output logic [31:0]                        windows
);

  logic [1:0][1:0] full_sync;
  logic            flush_sync;

  sync_level #(.WIDTH(4)) u_full_sync  (.clk(clk), .rst_n(rst_n), .async_in(side_full), .sync_out(full_sync));
  sync_level #(.WIDTH(1)) u_flush_sync (.clk(clk), .rst_n(rst_n), .async_in(flush),     .sync_out(flush_sync));

  // tags are compared modulo 2^48
  function automatic logic earlier(input logic [47:0] first, input logic [47:0] second);
    logic [47:0] gap;
    gap = first - second;
    earlier = gap[47];
  endfunction

  // act on no full level until the chain shows the lane's levels after a reset
  logic [3:0] settle;
  logic       settled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        settle <= 4'd8;
    else if (!settled) settle <= settle - 4'd1;

  assign settled = settle == 4'd0;

  // pick each side's oldest full half that the core does not own
  logic [1:0]       candidate_valid;
  logic [1:0]       candidate_half;
  logic [1:0][47:0] candidate_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_half  <= '0;
      candidate_tag   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        automatic logic [1:0] ready = full_sync[s] & ~side_busy[s];
        automatic logic       pick  = ready == 2'b10 || (ready == 2'b11 && earlier(side_tag[s][1], side_tag[s][0]));
        candidate_valid[s] <= ready != 2'b00;
        candidate_half[s]  <= pick;
        candidate_tag[s]   <= side_tag[s][pick];
      end
    end

  // compare the two sides
  logic       match;
  logic       differ;
  logic       right_older;
  logic [1:0] match_half;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      match       <= 1'b0;
      differ      <= 1'b0;
      right_older <= 1'b0;
      match_half  <= '0;
    end else begin
      match       <= &candidate_valid && candidate_tag[0] == candidate_tag[1];
      differ      <= &candidate_valid && candidate_tag[0] != candidate_tag[1];
      right_older <= earlier(candidate_tag[1], candidate_tag[0]);
      match_half  <= candidate_half;
    end

  // The candidates lag the levels by two clocks, so recheck them at the take and wait three clocks
  // after each take before using the candidates again.
  logic [1:0] still_ready;

  always_comb
    for (int s = 0; s < 2; s++)
      still_ready[s] = full_sync[s][match_half[s]] && !side_busy[s][match_half[s]];

  // Take a half by raising busy and read it only once full is seen low. One window may be taken
  // while the previous one is read, so windows run back to back.
  logic        active;
  logic [11:0] sample;
  logic [1:0]  half;
  logic [47:0] tag;
  logic [1:0]  holdoff;
  logic        last;
  logic        pending;
  logic        pending_drop;
  logic [1:0]  pending_side;
  logic [1:0]  pending_half;
  logic [47:0] pending_tag;
  logic        take;
  logic        drop;
  logic        released;
  logic        begin_window;

  assign last     = active && sample == 12'hfff;
  assign take     = settled && !flush_sync && !pending && holdoff == 0 && match && &still_ready;
  assign drop     = settled && !flush_sync && !pending && holdoff == 0 && differ
                    && still_ready[right_older];
  assign released = !(pending_side[0] && full_sync[0][pending_half[0]])
                    && !(pending_side[1] && full_sync[1][pending_half[1]]);
  assign begin_window = pending && !pending_drop && released && (!active || last) && !flush_sync;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active       <= 1'b0;
      sample       <= '0;
      half         <= '0;
      tag          <= '0;
      holdoff      <= '0;
      pending      <= 1'b0;
      pending_drop <= 1'b0;
      pending_side <= '0;
      pending_half <= '0;
      pending_tag  <= '0;
      side_busy    <= '0;
      mismatch     <= 1'b0;
      mismatches   <= '0;
      windows      <= '0;
    end else begin
      mismatch <= 1'b0;
      if (holdoff != 0) holdoff <= holdoff - 2'd1;

      if (active) sample <= sample + 12'd1;

      // lower busy of the halves just read
      if (last) begin
        active               <= 1'b0;
        side_busy[0][half[0]] <= 1'b0;
        side_busy[1][half[1]] <= 1'b0;
      end

      if (take) begin
        pending      <= 1'b1;
        pending_drop <= 1'b0;
        pending_side <= 2'b11;
        pending_half <= match_half;
        pending_tag  <= side_tag[0][match_half[0]];
        holdoff      <= 2'd3;
        side_busy[0][match_half[0]] <= 1'b1;
        side_busy[1][match_half[1]] <= 1'b1;
      end else if (drop) begin
        // take only the older half and give it back unread, because the other side skipped it
        pending      <= 1'b1;
        pending_drop <= 1'b1;
        pending_side <= right_older ? 2'b10 : 2'b01;
        pending_half <= match_half;
        holdoff      <= 2'd3;
        mismatch     <= 1'b1;
        mismatches   <= mismatches + 32'd1;
        side_busy[right_older][match_half[right_older]] <= 1'b1;
      end

      if (pending && pending_drop && released) begin
        pending <= 1'b0;
        for (int s = 0; s < 2; s++)
          if (pending_side[s]) side_busy[s][pending_half[s]] <= 1'b0;
      end

      if (begin_window) begin
        pending <= 1'b0;
        active  <= 1'b1;
        sample  <= '0;
        half    <= pending_half;
        tag     <= pending_tag;
        windows <= windows + 32'd1;
      end

      // A flush gives back taken halves not yet started, and lets the window being read
      // finish, because the core cannot be handed part of a window.
      if (flush_sync && pending) begin
        pending <= 1'b0;
        for (int s = 0; s < 2; s++)
          if (pending_side[s]) side_busy[s][pending_half[s]] <= 1'b0;
      end
    end

  assign flushed = flush_sync && !active && !pending && side_busy == '0;

  // read a pair every other cycle
  assign rd_enable     = active && !sample[0];
  assign rd_address[0] = {half[0], sample[11:1]};
  assign rd_address[1] = {half[1], sample[11:1]};

  logic        read_valid;
  logic        read_first;
  logic        read_second;
  logic [47:0] read_tag;
  logic [CHANNELS-1:0][11:0] second;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_second <= 1'b0;
      in_valid    <= 1'b0;
      in_first    <= 1'b0;
    end else begin
      read_valid  <= active;
      read_first  <= active && sample == 0;
      read_second <= sample[0];
      in_valid    <= read_valid;
      in_first    <= read_valid && read_first;
    end

  always_ff @(posedge clk) begin
    read_tag <= tag;
    in_tag   <= read_tag;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!read_second) begin
        in_sample[c] <= rd_pair[c / 4][c % 4][11:0];
        second[c]    <= rd_pair[c / 4][c % 4][23:12];
      end else begin
        in_sample[c] <= second[c];
      end
    end
  end

endmodule
