// Hilbert envelopes, antenna sums, delays and beam sums
module envelope_beamformer
  import station_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     in_valid,
  input  logic                                     in_run_start,
  input  logic signed [CHANNELS-1:0][SAMPLE_W-1:0] in_sample,

  input  logic [ANTENNAS-1:0][8:0]                 align_delay,
  input  logic [BEAMS-1:0][ANTENNAS-1:0][5:0]      beam_delay,

  output logic                                     out_valid,
  output logic                                     out_run_start,
  output logic [BEAMS-1:0][BEAM_W-1:0]             out_beam,
  output logic [BEAMS-1:0]                         out_settled
);

  localparam int SPAN         = 2 * HILBERT_HALF + 1;
  localparam int COUNT_W      = 11;
  localparam int FIRST_ITEM   = ENVELOPE_SETTLED + CLEAN_LATENCY;

  // Count centre items from FIRST_ITEM below zero, so that the alignment
  // margin needs one subtraction per antenna. The count stops at the value
  // that an 11-bit count from zero would stop at.
  localparam logic [COUNT_W:0] COUNT_START = -(COUNT_W+1)'(FIRST_ITEM);
  localparam logic [COUNT_W:0] COUNT_LAST  = (COUNT_W+1)'(2**COUNT_W - 1 - FIRST_ITEM);

  // track run markers across the window
  logic [SPAN-1:0]    marker;
  logic [COUNT_W:0]   centre_count;
  logic               updated;
  logic               centre_live;

  // Centre items from before the first run after a reset belong to no run
  // and are not passed on, so every output item matches one input item.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      marker       <= '0;
      centre_count <= COUNT_START;
      centre_live  <= 1'b0;
      updated      <= 1'b0;
    end else begin
      updated <= in_valid && (centre_live || marker[HILBERT_HALF-1]);
      if (in_valid) begin
        marker <= {marker[SPAN-2:0], in_run_start};
        if (marker[HILBERT_HALF-1]) begin
          centre_count <= COUNT_START;
          centre_live  <= 1'b1;
        end else if (centre_count != COUNT_LAST)
          centre_count <= centre_count + 1'b1;
      end
    end

  // A centre item whose look-ahead holds the start of a newer run never
  // settles, so the end of a run cannot mix two runs into one envelope.
  localparam int SIDE_W = COUNT_W + 4;

  logic [SIDE_W-1:0]               side;
  logic [SIDE_W-1:0]               envelope_side;
  logic [CHANNELS-1:0][SAMPLE_W:0] envelope;

  assign side = {updated, marker[HILBERT_HALF], |marker[HILBERT_HALF-1:0], centre_count};

  // every channel has the same latency, so channel 0 carries the flags
  envelope_channel #(.SIDE_W(SIDE_W)) first_channel (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_sample    (in_sample[0]),
    .in_side      (side),
    .out_envelope (envelope[0]),
    .out_side     (envelope_side)
  );

  for (genvar c = 1; c < CHANNELS; c++) begin : channel
    envelope_channel #(.SIDE_W(1)) hilbert (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (in_valid),
      .in_sample    (in_sample[c]),
      .in_side      (1'b0),
      .out_envelope (envelope[c]),
      .out_side     ()
    );
  end

  logic               envelope_valid;
  logic               envelope_start;
  logic               envelope_tail;
  logic [COUNT_W:0]   envelope_count;

  assign {envelope_valid, envelope_start, envelope_tail, envelope_count} = envelope_side;

  // sum the polarizations of each antenna
  logic                                 sum_valid;
  logic                                 sum_start;
  logic                                 sum_tail;
  logic [ANTENNAS-1:0][ENV_W-1:0]       antenna_sum;
  logic [ANTENNAS-1:0][COUNT_W:0]       align_margin;
  logic [ANTENNAS-1:0][8:0]             align_last;

  // take the alignment delay one cycle before the margin
  always_ff @(posedge clk) align_last <= align_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sum_valid <= 1'b0;
    else        sum_valid <= envelope_valid;

  always_ff @(posedge clk) begin
    sum_start <= envelope_start;
    sum_tail  <= envelope_tail;
    for (int a = 0; a < ANTENNAS; a++) begin
      antenna_sum[a]  <= ENV_W'(envelope[2*a]) + ENV_W'(envelope[2*a+1]);
      align_margin[a] <= envelope_count - (COUNT_W+1)'(align_last[a]);
    end
  end

  // align each antenna in block RAM
  logic                           aligned_valid;
  logic                           aligned_start;
  logic [ANTENNAS-1:0][ENV_W:0]   aligned;
  logic [ANTENNAS-1:0][COUNT_W:0] beam_margin;

  // Step one write pointer for the four alignment memories, because they
  // are written together.
  logic [8:0] align_pointer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         align_pointer <= '0;
    else if (sum_valid) align_pointer <= align_pointer + 1'b1;

  for (genvar a = 0; a < ANTENNAS; a++) begin : antenna
    beam_delay #(.WIDTH(ENV_W+1), .DEPTH(512)) alignment (
      .clk           (clk),
      .in_valid      (sum_valid),
      .in_data       ({sum_tail, antenna_sum[a]}),
      .write_pointer (align_pointer),
      .delay         (align_delay[a]),
      .out_data      (aligned[a])
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) aligned_valid <= 1'b0;
    else        aligned_valid <= sum_valid;

  always_ff @(posedge clk)
    if (sum_valid) begin
      aligned_start <= sum_start;
      beam_margin   <= align_margin;
    end

  // Split each steering delay into steps of 16 items and a remainder. The
  // steps come from one chain of memories per antenna, shared by the beams.
  localparam int STEP  = 16;
  localparam int STEPS = 4;

  logic [3:0] steer_pointer;
  logic [3:0] steer_next;

  assign steer_next = steer_pointer + 4'(aligned_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) steer_pointer <= '0;
    else        steer_pointer <= steer_next;

  // A step memory reads ahead at the next write address, so its output
  // holds the item written one step earlier whenever aligned_valid is high.
  logic [ANTENNAS-1:0][STEPS-1:0][ENV_W:0] coarse;

  for (genvar a = 0; a < ANTENNAS; a++) begin : antenna_step
    assign coarse[a][0] = aligned[a];

    for (genvar k = 1; k < STEPS; k++) begin : step
      mem_sdp #(.WIDTH(ENV_W+1), .DEPTH(STEP)) memory (
        .clk   (clk),
        .we    (aligned_valid),
        .waddr (steer_pointer),
        .wdata (coarse[a][k-1]),
        .re    (1'b1),
        .raddr (steer_next),
        .rdata (coarse[a][k])
      );
    end
  end

  // Select the step in two registered halves, so that each bit takes two
  // 4-input functions where a 4-way multiplexer needs three. The first half
  // holds step 0 or 1, or the low select bit when step 2 or 3 is wanted.
  logic [ANTENNAS-1:0][1:0][ENV_W:0]       upper_step;
  logic [BEAMS-1:0][ANTENNAS-1:0][ENV_W:0] lower_half;
  logic [BEAMS-1:0][ANTENNAS-1:0]          upper_wanted;
  logic                                    write_valid;
  logic [3:0]                              write_pointer;

  always_ff @(posedge clk) begin
    write_pointer <= steer_pointer;
    for (int a = 0; a < ANTENNAS; a++)
      upper_step[a] <= {coarse[a][3], coarse[a][2]};
    for (int b = 0; b < BEAMS; b++)
      for (int a = 0; a < ANTENNAS; a++) begin
        upper_wanted[b][a] <= beam_delay[b][a][5];
        for (int i = 0; i <= ENV_W; i++)
          lower_half[b][a][i] <= beam_delay[b][a][5] ? beam_delay[b][a][4]
                               : coarse[a][beam_delay[b][a][4]][i];
      end
  end

  // The remainder memories run one cycle behind the step memories and are
  // read one cycle after the write, so a remainder of 0 reads the item just
  // written and needs no bypass. The read address is taken one cycle before
  // the read, with the pointer and delay of that cycle.
  logic                                    delayed_valid;
  logic                                    read_valid;
  logic                                    steered_valid;
  logic [BEAMS-1:0][ANTENNAS-1:0][ENV_W:0] delayed;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    for (genvar a = 0; a < ANTENNAS; a++) begin : antenna
      logic [ENV_W:0] selected;
      logic [3:0]     read_address;

      for (genvar i = 0; i <= ENV_W; i++) begin : select
        assign selected[i] = upper_wanted[b][a] ? upper_step[a][lower_half[b][a][i]][i]
                                                : lower_half[b][a][i];
      end

      always_ff @(posedge clk)
        read_address <= steer_pointer - 4'd1 - beam_delay[b][a][3:0];

      mem_sdp #(.WIDTH(ENV_W+1), .DEPTH(STEP)) remainder (
        .clk   (clk),
        .we    (write_valid),
        .waddr (write_pointer),
        .wdata (selected),
        .re    (read_valid),
        .raddr (read_address),
        .rdata (delayed[b][a])
      );
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      steered_valid <= 1'b0;
    end else begin
      delayed_valid <= aligned_valid;
      steered_valid <= delayed_valid;
    end

  // Leave the late write and read enables out of the reset, so that a
  // transfer begun before a reset still completes one cycle later.
  always_ff @(posedge clk) begin
    write_valid <= aligned_valid;
    read_valid  <= delayed_valid;
  end

  // A beam settles once every antenna's delayed envelope is settled and
  // none of them comes from the last 15 items of a run.
  logic             delayed_start;
  logic [BEAMS-1:0] delayed_counted;
  logic             steered_start;
  logic [BEAMS-1:0] steered_counted;

  // Compare the low six bits in LUTs, because 32 short carry chains with
  // their feed cells cost more than the gates.
  function automatic logic at_least(input logic [5:0] value, input logic [5:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 6; i++)
      result = (value[i] & ~bound[i]) | (~(value[i] ^ bound[i]) & result);
    return result;
  endfunction

  logic [ANTENNAS-1:0] margin_negative;
  logic [ANTENNAS-1:0] margin_large;

  always_comb
    for (int a = 0; a < ANTENNAS; a++) begin
      margin_negative[a] = beam_margin[a][COUNT_W];
      margin_large[a]    = |beam_margin[a][COUNT_W-1:6];
    end

  always_ff @(posedge clk)
    if (aligned_valid) begin
      delayed_start <= aligned_start;
      for (int b = 0; b < BEAMS; b++) begin
        logic counted;
        counted = 1'b1;
        for (int a = 0; a < ANTENNAS; a++)
          if (margin_negative[a]
              || !(margin_large[a] || at_least(beam_margin[a][5:0], beam_delay[b][a])))
            counted = 1'b0;
        delayed_counted[b] <= counted;
      end
    end

  always_ff @(posedge clk)
    if (delayed_valid) begin
      steered_start   <= delayed_start;
      steered_counted <= delayed_counted;
    end

  // follow the remainder memories by one cycle
  logic             pair_valid;
  logic             pair_start;
  logic [BEAMS-1:0] pair_counted;
  logic [BEAMS-1:0] delayed_settled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      pair_valid <= steered_valid;
      out_valid  <= pair_valid;
    end

  always_ff @(posedge clk) begin
    pair_start   <= steered_start;
    pair_counted <= steered_counted;
  end

  always_comb
    for (int b = 0; b < BEAMS; b++) begin
      delayed_settled[b] = pair_counted[b];
      for (int a = 0; a < ANTENNAS; a++)
        if (delayed[b][a][ENV_W]) delayed_settled[b] = 1'b0;
    end

  // Add the four antennas of each beam in one cycle. Both pair sums are
  // written as one addition, because yosys turns a chain of additions
  // between registers into a carry-save tree of LUTs.
  logic [BEAMS-1:0][BEAM_W-1:0] beam_total;

  for (genvar b = 0; b < BEAMS; b++) begin : beam_sum
    logic [1:0][ENV_W:0] pair_sum;

    assign pair_sum = {1'b0, delayed[b][3][ENV_W-1:0], 1'b0, delayed[b][1][ENV_W-1:0]}
                    + {1'b0, delayed[b][2][ENV_W-1:0], 1'b0, delayed[b][0][ENV_W-1:0]};
    assign beam_total[b] = BEAM_W'(pair_sum[1]) + BEAM_W'(pair_sum[0]);
  end

  always_ff @(posedge clk) begin
    out_run_start <= pair_start & pair_valid;
    out_settled   <= delayed_settled;
    for (int b = 0; b < BEAMS; b++)
      out_beam[b] <= beam_total[b];
  end

endmodule
