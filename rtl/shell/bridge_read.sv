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

  // pick each side's oldest full half that is not yet taken
  logic [1:0]       candidate_valid;
  logic [1:0]       candidate_half;
  logic [1:0][47:0] candidate_tag;
  logic [1:0][1:0]  consumed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_half  <= '0;
      candidate_tag   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        automatic logic [1:0]  ready = full_sync[s] & ~side_busy[s];
        automatic logic        pick  = ready == 2'b10 || (ready == 2'b11 && earlier(side_tag[s][1], side_tag[s][0]));
        candidate_valid[s] <= ready != 2'b00;
        candidate_half[s]  <= pick;
        candidate_tag[s]   <= side_tag[s][pick];
      end
    end

  // compare the two sides
  logic        match;
  logic        differ;
  logic        right_older;
  logic [1:0]  match_half;
  logic [47:0] match_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      match       <= 1'b0;
      differ      <= 1'b0;
      right_older <= 1'b0;
      match_half  <= '0;
      match_tag   <= '0;
    end else begin
      match       <= &candidate_valid && candidate_tag[0] == candidate_tag[1];
      differ      <= &candidate_valid && candidate_tag[0] != candidate_tag[1];
      right_older <= earlier(candidate_tag[1], candidate_tag[0]);
      match_half  <= candidate_half;
      match_tag   <= candidate_tag[0];
    end

  // stream windows back to back, one sample per channel per cycle
  logic        active;
  logic [11:0] sample;
  logic [1:0]  half;
  logic [47:0] tag;
  logic [1:0]  holdoff;
  logic        last;
  logic        begin_window;

  assign last         = active && sample == 12'hfff;
  assign begin_window = match && holdoff == 0 && (!active || last) && !flush_sync;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active     <= 1'b0;
      sample     <= '0;
      half       <= '0;
      tag        <= '0;
      holdoff    <= '0;
      side_busy  <= '0;
      consumed   <= '0;
      mismatch   <= 1'b0;
      mismatches <= '0;
      windows    <= '0;
    end else begin
      mismatch <= 1'b0;
      if (holdoff != 0) holdoff <= holdoff - 2'd1;

      if (active) sample <= sample + 12'd1;
      if (last) begin
        active                 <= 1'b0;
        consumed[0][half[0]]   <= 1'b1;
        consumed[1][half[1]]   <= 1'b1;
      end

      if (begin_window) begin
        active                     <= 1'b1;
        sample                     <= '0;
        half                       <= match_half;
        tag                        <= match_tag;
        holdoff                    <= 2'd3;
        side_busy[0][match_half[0]] <= 1'b1;
        side_busy[1][match_half[1]] <= 1'b1;
        windows                    <= windows + 32'd1;
      end else if (differ && holdoff == 0 && !flush_sync) begin
        // drop the older half, because the other side skipped that window
        holdoff    <= 2'd3;
        mismatch   <= 1'b1;
        mismatches <= mismatches + 32'd1;
        if (right_older) begin
          side_busy[1][match_half[1]] <= 1'b1;
          consumed[1][match_half[1]]  <= 1'b1;
        end else begin
          side_busy[0][match_half[0]] <= 1'b1;
          consumed[0][match_half[0]]  <= 1'b1;
        end
      end

      // release a half once it is read and the lane side has lowered full
      for (int s = 0; s < 2; s++)
        for (int h = 0; h < 2; h++)
          if (consumed[s][h] && !full_sync[s][h] && !(active && half[s] == h[0])) begin
            side_busy[s][h] <= 1'b0;
            consumed[s][h]  <= 1'b0;
          end

      if (flush_sync) begin
        active    <= 1'b0;
        side_busy <= '0;
        consumed  <= '0;
      end
    end

  assign flushed = flush_sync && !active && side_busy == '0;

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
      read_valid  <= active && !flush_sync;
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
