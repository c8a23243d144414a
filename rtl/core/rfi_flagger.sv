// Median-power RFI flagger and pulsed-RFI detector
module rfi_flagger
  import station_pkg::*;
#(
  // channels that share one bin stream, such as the two of an antenna
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic                        in_run_start,
  input  logic                        in_hop_first,
  input  logic                        in_settled,
  input  logic [5:0]                  in_bin,
  input  logic [5:0]                  in_hop,
  input  logic [LANES-1:0][11:0]      in_re,
  input  logic [LANES-1:0][11:0]      in_im,
  input  logic [LANES-1:0]            in_bad,

  input  logic [3:0]                  step_shift,
  input  logic [23:0]                 floor_level,
  input  logic [7:0]                  ratio,
  input  logic [6:0]                  broadband_count,
  input  logic [LANES-1:0][BINS-1:0]  band_mask,
  input  logic [3:0]                  integration_log2,
  input  logic [3:0]                  time_constant,
  input  logic [7:0]                  pulse_num,
  input  logic [7:0]                  pulse_den,
  input  logic                        clear_counters,

  output logic                        out_valid,
  output logic                        out_run_start,
  output logic                        out_hop_first,
  output logic                        out_settled,
  output logic [5:0]                  out_bin,
  output logic [5:0]                  out_hop,
  output logic [LANES-1:0][11:0]      out_re,
  output logic [LANES-1:0][11:0]      out_im,

  // one pulse per frame whose flag is decided
  output logic                        frame_valid,
  output logic [2:0]                  frame_index,
  output logic [LANES-1:0]            frame_flag,
  output logic [LANES-1:0][31:0]      frame_count,

  // status reads: addr[6] selects integrated power, addr[5:0] the bin
  input  logic [LANES-1:0]            stat_req,
  input  logic [6:0]                  stat_addr,
  output logic [LANES-1:0]            stat_ack,
  output logic [LANES-1:0][31:0]      stat_data
);

  // The integrated power of at most 2^15 hops of p >> 8 fits 30 bits.
  localparam int SUM_W = 30;

  // per-hop tags at the input
  logic        seeding;
  logic [14:0] period_count;
  logic        period_restart;
  logic        hop_period_first;
  logic        hop_period_last;
  logic [14:0] period_now;
  logic [14:0] period_limit;
  logic        tag_first;
  logic        tag_last;

  assign period_now = period_restart ? 15'd0 : period_count;

  // 2^N - 1 as a mask of N ones
  always_comb
    for (int i = 0; i < 15; i++) period_limit[i] = i < 32'(integration_log2);

  assign tag_first = in_hop_first ? period_now == 15'd0 : hop_period_first;
  assign tag_last  = in_hop_first ? (period_now & period_limit) == period_limit
                                    || (period_now & ~period_limit) != 15'd0
                                  : hop_period_last;

  // Seed on the first settled hop and close integration periods on settled hops only.
  logic hop_end_in;
  assign hop_end_in = in_valid && in_bin == 6'd63;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seeding          <= 1'b1;
      period_count     <= '0;
      period_restart   <= 1'b0;
      hop_period_first <= 1'b1;
      hop_period_last  <= 1'b0;
    end else begin
      if (in_valid && in_hop_first) begin
        hop_period_first <= tag_first;
        hop_period_last  <= tag_last;
        period_count     <= period_now;
        period_restart   <= 1'b0;
      end
      if (hop_end_in && in_settled) begin
        seeding      <= 1'b0;
        period_count <= tag_last ? 15'd0 : period_count + 15'd1;
      end
      if (clear_counters) period_restart <= 1'b1;
    end

  // Hop markers for the output burst, taken with bin 63 and held for a hop
  logic       hop_run_start;
  logic       end_run_start;
  logic [5:0] end_hop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hop_run_start <= 1'b0;
      end_run_start <= 1'b0;
      end_hop       <= '0;
    end else if (in_valid) begin
      if (in_bin == 6'd0) hop_run_start <= in_run_start;
      if (in_bin == 6'd63) begin
        end_run_start <= hop_run_start;
        end_hop       <= in_hop;
      end
    end

  // Hold the tracker and integration memories as two banks of 64 words that
  // swap after every settled hop, because the ECP5 wrapper places only memories
  // deeper than 64 words in block RAM.
  logic bank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bank <= 1'b0;
    else if (hop_end_in && in_settled) bank <= !bank;

  // stage 1: control tags shared by the lanes
  logic              valid_1, valid_2, valid_3;
  logic              settled_1, settled_2, settled_3;
  logic              seed_1, seed_2, seed_3;
  logic              first_1;
  logic              last_1, last_2, last_3;
  logic              bank_1, bank_2, bank_3;
  logic              frame_first_1, frame_first_2;
  logic              frame_last_1, frame_last_2;
  logic              run_start_1, run_start_2;
  logic              hop_start_1, hop_start_2;
  logic [5:0]        bin_1, bin_2, bin_3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end

  always_ff @(posedge clk) begin
    settled_1     <= in_settled;
    seed_1        <= seeding && in_settled;
    first_1       <= tag_first;
    last_1        <= tag_last;
    bank_1        <= bank;
    frame_first_1 <= in_bin == 6'd0 && in_hop[3:0] == 4'd0;
    frame_last_1  <= in_bin == 6'd63 && in_hop[3:0] == 4'd15;
    run_start_1   <= in_run_start;
    hop_start_1   <= in_bin == 6'd0;
    bin_1         <= in_bin;
  end

  // stage 2
  always_ff @(posedge clk) begin
    settled_2     <= settled_1;
    seed_2        <= seed_1;
    last_2        <= last_1;
    bank_2        <= bank_1;
    frame_first_2 <= frame_first_1;
    frame_last_2  <= frame_last_1;
    run_start_2   <= run_start_1;
    hop_start_2   <= hop_start_1;
    bin_2         <= bin_1;
  end

  // stage 3
  always_ff @(posedge clk) begin
    settled_3 <= settled_2;
    seed_3    <= seed_2;
    last_3    <= last_2;
    bank_3    <= bank_2;
    bin_3     <= bin_2;
  end

  // stage 4, tracker write-back only
  logic       write_4;
  logic       bank_4;
  logic [5:0] bin_4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_4 <= 1'b0;
    else write_4 <= valid_3 && settled_3;

  always_ff @(posedge clk) begin
    bank_4 <= bank_3;
    bin_4  <= bin_3;
  end

  // one-hop delay, written with the bins and read back as a burst
  logic        burst_active;
  logic [5:0]  burst_bin;
  logic        burst_settled;
  logic        burst_run_start;
  logic [5:0]  burst_hop;
  logic        delay_parity;
  logic        hop_end;

  assign hop_end = valid_3 && bin_3 == 6'd63;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) delay_parity <= 1'b0;
    else if (hop_end) delay_parity <= !delay_parity;

  // Count outliers one stage later to keep the count off the ratio test path.
  // The decision still reaches the burst before its first bin is read out.
  logic count_valid;
  logic count_first;
  logic count_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count_valid <= 1'b0;
    else count_valid <= valid_3;

  always_ff @(posedge clk) begin
    count_first <= bin_3 == 6'd0;
    count_last  <= bin_3 == 6'd63;
  end

  // output burst, one hop after the input hop completes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_active    <= 1'b0;
      burst_bin       <= '0;
      burst_settled   <= 1'b0;
      burst_run_start <= 1'b0;
      burst_hop       <= '0;
    end else begin
      if (burst_active) begin
        for (int i = 0; i < 6; i++) burst_bin[i] <= burst_bin[i] ^ &(burst_bin | ~6'((1 << i) - 1));
        if (burst_bin == 6'd63) burst_active <= 1'b0;
      end
      if (hop_end) begin
        burst_active    <= 1'b1;
        burst_bin       <= '0;
        burst_settled   <= settled_3;
        burst_run_start <= end_run_start;
        burst_hop       <= end_hop;
      end
    end

  logic       read_valid;
  logic       read_settled;
  logic       read_run_start;
  logic [5:0] read_bin;
  logic [5:0] read_hop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_settled   <= 1'b0;
      read_run_start <= 1'b0;
      read_bin       <= '0;
      read_hop       <= '0;
    end else begin
      read_valid     <= burst_active;
      read_settled   <= burst_settled;
      read_run_start <= burst_run_start;
      read_bin       <= burst_bin;
      read_hop       <= burst_hop;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_run_start <= 1'b0;
      out_hop_first <= 1'b0;
      out_settled   <= 1'b0;
      out_bin       <= '0;
      out_hop       <= '0;
    end else begin
      out_valid     <= read_valid;
      out_run_start <= read_run_start && read_bin == 6'd0;
      out_hop_first <= read_bin == 6'd0;
      out_settled   <= read_settled;
      out_bin       <= read_bin;
      out_hop       <= read_hop;
    end

  // a > b on seven bits, in LUTs rather than a carry chain
  function automatic logic above(input logic [6:0] a, input logic [6:0] b);
    above = 1'b0;
    for (int n = 0; n < 7; n++)
      if (a[n] != b[n]) above = a[n];
  endfunction

  // per-channel datapath
  logic [LANES-1:0]             zero;
  logic [LANES-1:0]             out_zero;
  logic [LANES-1:0][SUM_W-1:0]  sum_3;
  logic [LANES-1:0][22:0]       enabled_power_2;

  // Keep the trackers and sums of all lanes in one memory, because they share
  // addresses and timing, and every two lanes then fill three block RAMs.
  // The read runs four bins ahead of the write-back, and the banks swap only
  // after bin 63, so a read never meets the write of its own address.
  localparam int TRACK_W = 24 + SUM_W;

  logic [LANES-1:0][TRACK_W-1:0] track_wdata;
  logic [LANES-1:0][TRACK_W-1:0] track_rdata;

  mem_sdp #(.WIDTH(LANES*TRACK_W), .DEPTH(2*BINS), .COLLISION_FREE(1'b1)) track_memory (
    .clk   (clk),
    .we    (write_4),
    .waddr ({!bank_4, bin_4}),
    .wdata (track_wdata),
    .re    (in_valid),
    .raddr ({bank, in_bin}),
    .rdata (track_rdata)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    // stage 1: band mask, tracker read
    logic              forced_1, forced_2, forced_3;
    logic              enabled_1, enabled_2, enabled_3;
    logic signed [11:0] re_1, re_2, re_3;
    logic signed [11:0] im_1, im_2, im_3;

    always_ff @(posedge clk) begin
      forced_1  <= in_bad[l] || !band_mask[l][in_bin];
      enabled_1 <= band_mask[l][in_bin];
      re_1      <= $signed(in_re[l]);
      im_1      <= $signed(in_im[l]);
    end

    logic [23:0] median_wdata;
    logic [23:0] median_1;

    // The sum is read beside the tracker, a cycle before it is needed, so
    // that the first hop of a period can clear it in a register.
    logic [SUM_W-1:0] sum_1, sum_2;

    logic [SUM_W-1:0] sum_4;

    assign {median_1, sum_1} = track_rdata[l];
    assign track_wdata[l]    = {median_wdata, sum_4};

    // stage 2: power, seed value in place of the tracker
    logic [21:0] square_re, square_im;
    logic [22:0] power_1;
    logic [22:0] power_2;
    logic        powered_3;
    logic [23:0] median_2;

    assign square_re = 22'(re_1 * re_1);
    assign square_im = 22'(im_1 * im_1);
    assign power_1   = {1'b0, square_re} + {1'b0, square_im};

    // Zero through the registers' synchronous reset, which costs no LUTs.
    always_ff @(posedge clk) begin
      enabled_power_2[l] <= enabled_1 ? power_1 : 23'd0;
      sum_2              <= first_1 ? SUM_W'(0) : sum_1;
    end

    always_ff @(posedge clk) begin
      forced_2  <= forced_1;
      enabled_2 <= enabled_1;
      re_2      <= re_1;
      im_2      <= im_1;
      power_2   <= power_1;
      median_2  <= seed_1 ? floor_level : median_1;
    end

    // stage 3: tracker step and direction, integrate, multiply for the ratio test
    logic [24:0] excess;
    logic [23:0] shifted;
    logic [23:0] step_3;
    logic [23:0] base_3;
    logic        fall_3;
    logic        hold_3;

    assign excess  = {2'b00, power_2} - {1'b0, median_2};
    assign shifted = median_2 >> step_shift;

    always_ff @(posedge clk) begin
      forced_3  <= forced_2;
      enabled_3 <= enabled_2;
      re_3      <= re_2;
      im_3      <= im_2;
      powered_3 <= power_2 != 23'd0;
      step_3    <= {shifted[23:1], shifted[0] || shifted == 24'd0};
      fall_3    <= excess[24];
      // the seeding hop holds p, and the clip below makes it max(p, F)
      hold_3    <= seed_2 || excess == 25'd0;
      base_3    <= seed_2 ? {1'b0, power_2} : median_2;
      sum_3[l]  <= sum_2 + SUM_W'(power_2 >> 8);
    end

    // stage 4: move the tracker, a falling step adding the complement and a carry
    logic [24:0] moved_4;

    always_ff @(posedge clk) begin
      moved_4 <= {1'b0, base_3} + ({25{hold_3 ? 1'b0 : fall_3}} ^ {1'b0, hold_3 ? 24'd0 : step_3})
               + 25'(fall_3 && !hold_3);
      sum_4   <= sum_3[l];
    end

    logic ratio_above;

    rfi_ratio_product ratio_product (
      .clk    (clk),
      .ratio  (ratio),
      .median (median_2),
      .power  (power_2),
      .above  (ratio_above)
    );

    // clip to the floor and the top and write back
    assign median_wdata = moved_4 < {1'b0, floor_level} ? floor_level
                                                        : moved_4[23:0] | {24{moved_4[24]}};

    // narrowband test, 16 p > R M
    logic outlier;
    logic seed_pass;

    // On the seeding hop the tracker is max(p, F), so 16 p > R p must hold as well.
    assign seed_pass = !seed_3 || (powered_3 && ratio < 8'd16);
    assign outlier   = settled_3 && seed_pass && ratio_above;

    // The burst reads the half opposite to the one being written, because
    // hop ends are at least 64 cycles apart and the parity flips only after
    // the burst has read its last bin.
    logic [25:0] delayed;

    mem_sdp #(.WIDTH(26), .DEPTH(2*BINS), .COLLISION_FREE(1'b1)) delay (
      .clk   (clk),
      .we    (valid_3),
      .waddr ({delay_parity, bin_3}),
      .wdata ({re_3, im_3, forced_3, outlier}),
      .re    (burst_active),
      .raddr ({!delay_parity, burst_bin}),
      .rdata (delayed)
    );

    // broadband decision
    logic       count_hit;
    logic [6:0] outliers;
    logic [6:0] outliers_base;
    logic [6:0] outliers_total;
    logic       burst_broadband;

    always_ff @(posedge clk) count_hit <= outlier && enabled_3;

    // count in LUTs
    assign outliers_base = count_first ? 7'd0 : outliers;
    always_comb
      for (int i = 0; i < 7; i++)
        outliers_total[i] = outliers_base[i] ^ (count_hit && &(outliers_base | ~7'((1 << i) - 1)));

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        outliers        <= '0;
        burst_broadband <= 1'b0;
      end else if (count_valid) begin
        outliers <= outliers_total;
        if (count_last) burst_broadband <= above(outliers_total, broadband_count);
      end

    // zero outliers of narrowband hops, bad bins and masked bins
    assign zero[l] = read_settled && (delayed[1] || (delayed[0] && !burst_broadband));

    always_ff @(posedge clk) begin
      out_re[l]   <= zero[l] ? 12'd0 : delayed[25:14];
      out_im[l]   <= zero[l] ? 12'd0 : delayed[13:2];
      out_zero[l] <= zero[l];
    end
  end

  // Count the zero decisions from the output registers, a clock after the
  // delay memory's read, because that read has no output register.
  rfi_counters #(.LANES(LANES)) counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .flag_valid     (out_valid),
    .flag_bin       (out_bin),
    .flag_count     (out_settled),
    .flag_zero      (out_zero),
    .result_write   (valid_3 && settled_3 && last_3),
    .result_bin     (bin_3),
    .result_data    (sum_3),
    .clear_counters (clear_counters),
    .stat_req       (stat_req),
    .stat_addr      (stat_addr),
    .stat_ack       (stat_ack),
    .stat_data      (stat_data)
  );

  rfi_pulse_detector #(.LANES(LANES)) pulse_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (valid_1 && frame_first_1),
    .in_valid       (valid_2),
    .in_run_start   (run_start_2),
    .in_settled     (settled_2),
    .in_hop_start   (hop_start_2),
    .in_frame_first (frame_first_2),
    .in_frame_last  (frame_last_2),
    .in_power       (enabled_power_2),
    .time_constant  (time_constant),
    .pulse_num      (pulse_num),
    .pulse_den      (pulse_den),
    .clear_counters (clear_counters),
    .frame_valid    (frame_valid),
    .frame_index    (frame_index),
    .frame_flag     (frame_flag),
    .frame_count    (frame_count)
  );

endmodule
