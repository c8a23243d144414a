// Flag counters, integrated spectrum and status reads
module rfi_counters #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // zero decisions, bins 0 to 63 on consecutive cycles
  input  logic                   flag_valid,
  input  logic [5:0]             flag_bin,
  input  logic                   flag_count,
  input  logic [LANES-1:0]       flag_zero,

  // completed integration periods
  input  logic                   result_write,
  input  logic [5:0]             result_bin,
  input  logic [LANES-1:0][29:0] result_data,

  input  logic                   clear_counters,

  input  logic [LANES-1:0]       stat_req,
  input  logic [6:0]             stat_addr,
  output logic [LANES-1:0]       stat_ack,
  output logic [LANES-1:0][31:0] stat_data
);

  // two bins per word, so the read port is free on every odd bin
  logic       pair_read;
  logic       count_write;
  logic [4:0] count_waddr;

  assign pair_read = flag_valid && !flag_bin[0];

  // Completed periods alternate between two banks, so a read during the last
  // hop of a period still returns the previous period.
  logic result_done;
  logic result_bank;
  logic results_ready;

  assign result_done = result_write && result_bin == 6'd63;

  // Reset and clear are carried out by the next settled pass over all bins,
  // which writes every word from zero. Until a word is passed it reads as zero.
  logic       clear_waiting;
  logic       clear_passing;
  logic       pair_loaded;
  logic [4:0] pair_word;
  logic       pair_fresh;

  assign pair_fresh = clear_passing || (clear_waiting && pair_word == 5'd0);

  // update counter pairs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_waiting <= 1'b1;
      clear_passing <= 1'b0;
      pair_loaded   <= 1'b0;
      pair_word     <= '0;
      count_write   <= 1'b0;
      count_waddr   <= '0;
    end else begin
      count_write <= 1'b0;
      pair_loaded <= pair_read;
      if (pair_read) pair_word <= flag_bin[5:1];

      if (pair_loaded && flag_valid && flag_bin[0] && flag_count) begin
        count_write <= 1'b1;
        count_waddr <= pair_word;
        if (clear_waiting && pair_word == 5'd0) begin
          clear_waiting <= 1'b0;
          clear_passing <= 1'b1;
        end
      end

      // end the pass once the last word is in memory
      if (count_write && count_waddr == 5'd31) clear_passing <= 1'b0;

      if (clear_counters) begin
        clear_waiting <= 1'b1;
        clear_passing <= 1'b0;
        count_write   <= 1'b0;
      end
    end

  // swap result banks
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      results_ready <= 1'b0;
      result_bank   <= 1'b0;
    end else begin
      if (result_done) begin
        results_ready <= 1'b1;
        result_bank   <= !result_bank;
      end
      if (clear_counters) results_ready <= 1'b0;
    end

  // high from a core reset to the first clock after it
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_hold <= 1'b1;
    else        reset_hold <= 1'b0;

  // a >= b on five bits, in LUTs rather than a carry chain
  function automatic logic at_least(input logic [4:0] a, input logic [4:0] b);
    at_least = 1'b1;
    for (int n = 0; n < 5; n++)
      if (a[n] != b[n]) at_least = a[n];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        pending;
    logic        stat_load;
    logic        stat_wait;
    logic [6:0]  stat_addr_q;

    logic        count_read;
    logic [4:0]  count_raddr;
    logic [31:0] count_rdata;
    logic [31:0] count_wdata;

    assign count_read  = pair_read || stat_load;
    assign count_raddr = pair_read ? flag_bin[5:1] : stat_addr_q[5:1];

    mem_sdp #(.WIDTH(32), .DEPTH(32)) counts (
      .clk   (clk),
      .we    (count_write),
      .waddr (count_waddr),
      .wdata (count_wdata),
      .re    (count_read),
      .raddr (count_raddr),
      .rdata (count_rdata)
    );

    logic        result_read;
    logic [29:0] result_rdata;

    assign result_read = pending && stat_addr_q[6];

    mem_sdp #(.WIDTH(30), .DEPTH(128), .COLLISION_FREE(1'b1)) results (
      .clk   (clk),
      .we    (result_write),
      .waddr ({!result_bank, result_bin}),
      .wdata (result_data[l]),
      .re    (result_read),
      .raddr ({result_bank, stat_addr_q[5:0]}),
      .rdata (result_rdata)
    );

    logic        pair_zero;
    logic        low_step, high_step;
    logic [15:0] low_sum, high_sum;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) pair_zero <= 1'b0;
      else if (pair_read) pair_zero <= flag_zero[l];

    // Step both halves in one carry chain. A saturated low half never steps,
    // so no carry reaches the high half.
    assign low_step  = pair_zero && count_rdata[15:0] != 16'hFFFF;
    assign high_step = flag_zero[l] && count_rdata[31:16] != 16'hFFFF;
    assign {high_sum, low_sum} = count_rdata + {15'd0, high_step, 15'd0, low_step};

    // A fresh pair starts from zero. The write data has no reset, so the zeroing
    // maps to the flip-flops' synchronous reset.
    always_ff @(posedge clk) begin
      count_wdata[31:17] <= pair_fresh ? 15'd0 : high_sum[15:1];
      count_wdata[16]    <= pair_fresh ? flag_zero[l] : high_sum[0];
      count_wdata[15:1]  <= pair_fresh ? 15'd0 : low_sum[15:1];
      count_wdata[0]     <= pair_fresh ? pair_zero : low_sum[0];
    end

    // read as zero until the clearing pass has written the word
    logic status_cleared;
    logic status_cleared_q;
    assign status_cleared = clear_waiting || (clear_passing && at_least(stat_addr_q[5:1], pair_word));

    // answer status reads
    logic        ack;
    logic [31:0] data;
    assign stat_load = pending && !stat_addr_q[6] && !pair_read;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pending          <= 1'b0;
        stat_addr_q      <= '0;
        stat_wait        <= 1'b0;
        ack              <= 1'b0;
        status_cleared_q <= 1'b1;
      end else begin
        ack       <= 1'b0;
        stat_wait <= 1'b0;
        if (stat_req[l] && !pending && !stat_wait) begin
          pending     <= 1'b1;
          stat_addr_q <= stat_addr;
        end
        if (stat_load || result_read) begin
          pending          <= 1'b0;
          stat_wait        <= 1'b1;
          status_cleared_q <= status_cleared;
        end
        if (stat_wait) ack <= 1'b1;
      end

    // Zero the read data through the flip-flops' synchronous reset, so that
    // the upper half needs no gates and the lower half only its selection.
    logic upper_zero;
    logic lower_zero;

    assign upper_zero = !(stat_addr_q[6] && results_ready);
    assign lower_zero = stat_addr_q[6] ? !results_ready : status_cleared_q;

    always_ff @(posedge clk)
      if (reset_hold || (stat_wait && upper_zero))
        data[31:16] <= '0;
      else if (stat_wait)
        data[31:16] <= {2'b00, result_rdata[29:16]};

    always_ff @(posedge clk)
      if (reset_hold || (stat_wait && lower_zero))
        data[15:0] <= '0;
      else if (stat_wait)
        data[15:0] <= stat_addr_q[6] ? result_rdata[15:0]
                    : stat_addr_q[0] ? count_rdata[31:16] : count_rdata[15:0];

    assign stat_ack[l]  = ack;
    assign stat_data[l] = data;
  end

endmodule
