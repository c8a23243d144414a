// Median-power RFI flagger and pulsed-RFI detector, one channel
module rfi_flagger
  import station_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_run_start,
  input  logic                 in_hop_first,
  input  logic                 in_settled,
  input  logic [5:0]           in_bin,
  input  logic [5:0]           in_hop,
  input  logic signed [11:0]   in_re,
  input  logic signed [11:0]   in_im,
  input  logic                 in_bad,

  input  logic [3:0]           step_shift,
  input  logic [23:0]          floor_level,
  input  logic [7:0]           ratio,
  input  logic [6:0]           broadband_count,
  input  logic [BINS-1:0]      band_mask,
  input  logic [3:0]           integration_log2,
  input  logic [3:0]           time_constant,
  input  logic [7:0]           pulse_num,
  input  logic [7:0]           pulse_den,
  input  logic                 clear_counters,

  output logic                 out_valid,
  output logic                 out_run_start,
  output logic                 out_hop_first,
  output logic                 out_settled,
  output logic [5:0]           out_bin,
  output logic [5:0]           out_hop,
  output logic signed [11:0]   out_re,
  output logic signed [11:0]   out_im,

  // one pulse per frame whose flag is decided
  output logic                 frame_valid,
  output logic [2:0]           frame_index,
  output logic                 frame_flag,
  output logic [31:0]          frame_count,

  // status reads: addr[6] selects integrated power, addr[5:0] the bin
  input  logic                 stat_req,
  input  logic [6:0]           stat_addr,
  output logic                 stat_ack,
  output logic [31:0]          stat_data
);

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
      if (in_valid && in_settled && in_bin == 6'd63) begin
        seeding      <= 1'b0;
        period_count <= tag_last ? 15'd0 : period_count + 15'd1;
      end
      if (clear_counters) period_restart <= 1'b1;
    end

  // tracker and accumulator memory, read at the input
  logic        state_write;
  logic [5:0]  state_waddr;
  logic [55:0] state_rdata;
  logic [23:0] median_rdata;
  logic [31:0] sum_rdata;
  logic [23:0] median_wdata;
  logic [31:0] sum_d, sum_e, sum_f, sum_g;

  mem_sdp #(.WIDTH(56), .DEPTH(BINS)) bin_state (
    .clk   (clk),
    .we    (state_write),
    .waddr (state_waddr),
    .wdata ({median_wdata, sum_g}),
    .re    (in_valid),
    .raddr (in_bin),
    .rdata (state_rdata)
  );

  assign median_rdata = state_rdata[55:32];
  assign sum_rdata    = state_rdata[31:0];

  // bin pipeline, stages a to h
  typedef struct packed {
    logic              run_start;
    logic              settled;
    logic [5:0]        bin;
    logic [5:0]        hop;
    logic signed [11:0] re;
    logic signed [11:0] im;
    logic              forced;
    logic              enabled;
    logic              seed;
    logic              first;
    logic              last;
  } bin_tag_t;

  logic     valid_a, valid_b, valid_c, valid_d, valid_e, valid_f, valid_g, valid_h;
  bin_tag_t tag_a, tag_b, tag_c, tag_d, tag_e, tag_f, tag_g, tag_h;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      valid_g <= 1'b0;
      valid_h <= 1'b0;
    end else begin
      valid_a <= in_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      valid_g <= valid_f;
      valid_h <= valid_g;
    end

  // register the bin and its tags
  always_ff @(posedge clk) begin
    tag_a.run_start <= in_run_start;
    tag_a.settled   <= in_settled;
    tag_a.bin       <= in_bin;
    tag_a.hop       <= in_hop;
    tag_a.re        <= in_re;
    tag_a.im        <= in_im;
    tag_a.forced    <= in_bad || !band_mask[in_bin];
    tag_a.enabled   <= band_mask[in_bin];
    tag_a.seed      <= seeding && in_settled;
    tag_a.first     <= tag_first;
    tag_a.last      <= tag_last;
    tag_b <= tag_a;
    tag_c <= tag_b;
    tag_d <= tag_c;
    tag_e <= tag_d;
    tag_f <= tag_e;
    tag_g <= tag_f;
    tag_h <= tag_g;
  end

  // square both parts on two multipliers
  logic [21:0] square_re_b, square_im_b;
  logic [23:0] median_b, median_c;
  logic [31:0] sum_b, sum_c;
  logic [22:0] power_c, power_d, power_e, power_f, power_g;

  always_ff @(posedge clk) begin
    square_re_b <= 22'(tag_a.re * tag_a.re);
    square_im_b <= 22'(tag_a.im * tag_a.im);
    median_b    <= median_rdata;
    sum_b       <= sum_rdata;
  end

  // add the squares
  always_ff @(posedge clk) begin
    power_c  <= {1'b0, square_re_b} + {1'b0, square_im_b};
    median_c <= median_b;
    sum_c    <= tag_b.first ? 32'd0 : sum_b;
  end

  // seed the median and integrate the power
  logic [23:0] median_d, median_e;
  logic [23:0] seed_value;

  assign seed_value = {1'b0, power_c} > floor_level ? {1'b0, power_c} : floor_level;

  always_ff @(posedge clk) begin
    median_d <= tag_c.seed ? seed_value : median_c;
    power_d  <= power_c;
    sum_d    <= sum_c + 32'(power_c >> 8);
  end

  // Write a completed period to the status copy instead of the accumulator,
  // because the next period starts from zero.
  logic result_write, result_done;
  assign result_write = valid_d && tag_d.settled && tag_d.last;
  assign result_done  = result_write && tag_d.bin == 6'd63;

  // compare and size the step, none on the seeding hop
  logic        fall_e;
  logic [24:0] delta_e;
  logic [23:0] shifted;
  logic [23:0] step;
  logic [24:0] excess;

  assign shifted = median_d >> step_shift;
  assign step    = {shifted[23:1], shifted[0] || shifted == 24'd0};
  assign excess  = {2'b00, power_d} - {1'b0, median_d};

  always_ff @(posedge clk) begin
    fall_e   <= !tag_d.seed && excess[24];
    delta_e  <= tag_d.seed || excess == 25'd0 ? 25'd0
              : excess[24]                    ? ~{1'b0, step}
              : {1'b0, step};
    median_e <= median_d;
    power_e  <= power_d;
    sum_e    <= sum_d;
  end

  // step the median, the low carry completes the negation
  logic [25:0] moved_sum;
  logic [24:0] moved_f;

  assign moved_sum = {1'b0, median_e, 1'b1} + {delta_e, fall_e};

  always_ff @(posedge clk) begin
    moved_f  <= moved_sum[25:1];
    power_f  <= power_e;
    sum_f    <= sum_e;
  end

  // clip to the floor and the top and write back
  always_ff @(posedge clk) begin
    median_wdata <= moved_f < {1'b0, floor_level} ? floor_level
                                                  : moved_f[23:0] | {24{moved_f[24]}};
    power_g      <= power_f;
    sum_g        <= sum_f;
  end

  assign state_write = valid_g && tag_g.settled;
  assign state_waddr = tag_g.bin;

  // narrowband test against the median before the update
  logic [31:0] ratio_median_g;

  rfi_ratio_product ratio_product (
    .clk     (clk),
    .ratio   (ratio),
    .median  (median_d),
    .product (ratio_median_g)
  );

  logic outlier_h;

  always_ff @(posedge clk)
    outlier_h <= tag_g.settled && {5'd0, power_g, 4'd0} > ratio_median_g;

  // one-hop delay and broadband decision
  logic        burst_active;
  logic        burst_parity;
  logic [5:0]  burst_bin;
  logic        burst_settled;
  logic        burst_broadband;
  logic        burst_run_start;
  logic [5:0]  burst_hop;
  logic [25:0] delayed;

  logic       delay_parity;
  logic [6:0] outliers;
  logic [6:0] outliers_total;
  logic       hop_run_start;
  logic       hop_end;

  assign outliers_total = (tag_h.bin == 6'd0 ? 7'd0 : outliers) + 7'(outlier_h && tag_h.enabled);
  assign hop_end        = valid_h && tag_h.bin == 6'd63;

  mem_sdp #(.WIDTH(26), .DEPTH(2*BINS)) delay (
    .clk   (clk),
    .we    (valid_h),
    .waddr ({delay_parity, tag_h.bin}),
    .wdata ({tag_h.re, tag_h.im, tag_h.forced, outlier_h}),
    .re    (burst_active),
    .raddr ({burst_parity, burst_bin}),
    .rdata (delayed)
  );

  // count outliers over the hop
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delay_parity  <= 1'b0;
      outliers      <= '0;
      hop_run_start <= 1'b0;
    end else if (valid_h) begin
      outliers <= outliers_total;
      if (tag_h.bin == 6'd0) hop_run_start <= tag_h.run_start;
      if (hop_end) delay_parity <= !delay_parity;
    end

  // output burst, one hop after the input hop completes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_active    <= 1'b0;
      burst_parity    <= 1'b0;
      burst_bin       <= '0;
      burst_settled   <= 1'b0;
      burst_broadband <= 1'b0;
      burst_run_start <= 1'b0;
      burst_hop       <= '0;
    end else begin
      if (burst_active) begin
        burst_bin <= burst_bin + 6'd1;
        if (burst_bin == 6'd63) burst_active <= 1'b0;
      end
      if (hop_end) begin
        burst_active    <= 1'b1;
        burst_parity    <= delay_parity;
        burst_bin       <= '0;
        burst_settled   <= tag_h.settled;
        burst_broadband <= outliers_total > broadband_count;
        burst_run_start <= hop_run_start;
        burst_hop       <= tag_h.hop;
      end
    end

  logic       read_valid;
  logic       read_settled;
  logic       read_broadband;
  logic       read_run_start;
  logic [5:0] read_bin;
  logic [5:0] read_hop;
  logic       zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_settled   <= 1'b0;
      read_broadband <= 1'b0;
      read_run_start <= 1'b0;
      read_bin       <= '0;
      read_hop       <= '0;
    end else begin
      read_valid     <= burst_active;
      read_settled   <= burst_settled;
      read_broadband <= burst_broadband;
      read_run_start <= burst_run_start;
      read_bin       <= burst_bin;
      read_hop       <= burst_hop;
    end

  // zero outliers of narrowband hops, bad bins and masked bins
  assign zero = read_settled && (delayed[1] || (delayed[0] && !read_broadband));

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

  always_ff @(posedge clk) begin
    out_re        <= zero ? 12'sd0 : $signed(delayed[25:14]);
    out_im        <= zero ? 12'sd0 : $signed(delayed[13:2]);
  end

  // counters, status and pulse detector
  rfi_counters counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .flag_valid     (read_valid),
    .flag_bin       (read_bin),
    .flag_count     (read_settled),
    .flag_zero      (zero),
    .result_write   (result_write),
    .result_bin     (tag_d.bin),
    .result_data    (sum_d),
    .result_done    (result_done),
    .clear_counters (clear_counters),
    .stat_req       (stat_req),
    .stat_addr      (stat_addr),
    .stat_ack       (stat_ack),
    .stat_data      (stat_data)
  );

  rfi_pulse_detector pulse_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (valid_c),
    .in_run_start   (tag_c.run_start),
    .in_settled     (tag_c.settled),
    .in_bin         (tag_c.bin),
    .in_hop_phase   (tag_c.hop[3:0]),
    .in_enabled     (tag_c.enabled),
    .in_power       (power_c),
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
