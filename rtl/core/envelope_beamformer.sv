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

  // track run markers across the window
  logic [SPAN-1:0]    marker;
  logic [COUNT_W-1:0] centre_count;
  logic               updated;
  logic               centre_live;

  // Centre items from before the first run after a reset belong to no run
  // and are not passed on, so every output item matches one input item.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      marker       <= '0;
      centre_count <= '0;
      centre_live  <= 1'b0;
      updated      <= 1'b0;
    end else begin
      updated <= in_valid && (centre_live || marker[HILBERT_HALF-1]);
      if (in_valid) begin
        marker <= {marker[SPAN-2:0], in_run_start};
        if (marker[HILBERT_HALF-1]) begin
          centre_count <= '0;
          centre_live  <= 1'b1;
        end else if (~&centre_count)
          centre_count <= centre_count + 1'b1;
      end
    end

  // A centre item whose look-ahead holds the start of a newer run never
  // settles, so the end of a run cannot mix two runs into one envelope.
  localparam int SIDE_W = COUNT_W + 3;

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
  logic [COUNT_W-1:0] envelope_count;

  assign {envelope_valid, envelope_start, envelope_tail, envelope_count} = envelope_side;

  // sum the polarizations of each antenna
  logic                                 sum_valid;
  logic                                 sum_start;
  logic                                 sum_tail;
  logic [ANTENNAS-1:0][ENV_W-1:0]       antenna_sum;
  logic [ANTENNAS-1:0][COUNT_W:0]       align_margin;
  logic [ANTENNAS-1:0][COUNT_W:0]       align_first;

  // first settled item of each antenna before the beam delay
  always_ff @(posedge clk)
    for (int a = 0; a < ANTENNAS; a++)
      align_first[a] <= (COUNT_W+1)'(FIRST_ITEM) + (COUNT_W+1)'(align_delay[a]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sum_valid <= 1'b0;
    else        sum_valid <= envelope_valid;

  always_ff @(posedge clk) begin
    sum_start <= envelope_start;
    sum_tail  <= envelope_tail;
    for (int a = 0; a < ANTENNAS; a++) begin
      antenna_sum[a]  <= ENV_W'(envelope[2*a]) + ENV_W'(envelope[2*a+1]);
      align_margin[a] <= (COUNT_W+1)'(envelope_count) - align_first[a];
    end
  end

  // align each antenna in block RAM
  logic                           aligned_valid;
  logic                           aligned_start;
  logic [ANTENNAS-1:0][ENV_W:0]   aligned;
  logic [ANTENNAS-1:0][COUNT_W:0] beam_margin;

  for (genvar a = 0; a < ANTENNAS; a++) begin : antenna
    beam_delay #(.WIDTH(ENV_W+1), .DEPTH(512)) alignment (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (sum_valid),
      .in_data  ({sum_tail, antenna_sum[a]}),
      .delay    (align_delay[a]),
      .out_data (aligned[a])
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

  // The remainder memories are read one cycle after the write, so a
  // remainder of 0 reads the item just written and needs no bypass.
  logic                                        delayed_valid;
  logic                                        steered_valid;
  logic [BEAMS-1:0][ANTENNAS-1:0][ENV_W:0]     delayed;

  for (genvar b = 0; b < BEAMS; b++) begin : beam
    for (genvar a = 0; a < ANTENNAS; a++) begin : antenna
      logic [ENV_W:0] selected;
      logic [3:0]     read_address;

      assign selected     = coarse[a][beam_delay[b][a][5:4]];
      assign read_address = steer_pointer - 4'd1 - beam_delay[b][a][3:0];

      mem_sdp #(.WIDTH(ENV_W+1), .DEPTH(STEP)) remainder (
        .clk   (clk),
        .we    (aligned_valid),
        .waddr (steer_pointer),
        .wdata (selected),
        .re    (delayed_valid),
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

  // A beam settles once every antenna's delayed envelope is settled and
  // none of them comes from the last 15 items of a run.
  logic             delayed_start;
  logic [BEAMS-1:0] delayed_counted;
  logic             steered_start;
  logic [BEAMS-1:0] steered_counted;
  logic [BEAMS-1:0] delayed_settled;

  always_ff @(posedge clk)
    if (aligned_valid) begin
      delayed_start <= aligned_start;
      for (int b = 0; b < BEAMS; b++) begin
        logic counted;
        counted = 1'b1;
        for (int a = 0; a < ANTENNAS; a++)
          if (beam_margin[a][COUNT_W] || beam_margin[a][COUNT_W-1:0] < (COUNT_W)'(beam_delay[b][a]))
            counted = 1'b0;
        delayed_counted[b] <= counted;
      end
    end

  always_ff @(posedge clk)
    if (delayed_valid) begin
      steered_start   <= delayed_start;
      steered_counted <= delayed_counted;
    end

  always_comb
    for (int b = 0; b < BEAMS; b++) begin
      delayed_settled[b] = steered_counted[b];
      for (int a = 0; a < ANTENNAS; a++)
        if (delayed[b][a][ENV_W]) delayed_settled[b] = 1'b0;
    end

  // add the four antennas of each beam in two stages
  logic                                     pair_valid;
  logic                                     pair_start;
  logic [BEAMS-1:0][1:0][ENV_W:0]           pair_sum;
  logic [BEAMS-1:0]                         pair_settled;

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
    pair_settled <= delayed_settled;
    for (int b = 0; b < BEAMS; b++) begin
      pair_sum[b][0] <= (ENV_W+1)'(delayed[b][0][ENV_W-1:0]) + (ENV_W+1)'(delayed[b][1][ENV_W-1:0]);
      pair_sum[b][1] <= (ENV_W+1)'(delayed[b][2][ENV_W-1:0]) + (ENV_W+1)'(delayed[b][3][ENV_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    out_run_start <= pair_start & pair_valid;
    out_settled   <= pair_settled;
    for (int b = 0; b < BEAMS; b++)
      out_beam[b] <= BEAM_W'(pair_sum[b][0]) + BEAM_W'(pair_sum[b][1]);
  end

endmodule
