// Lane training, delay control and frame check
module lane_train #(
  parameter int LANES        = 16,
  parameter int STABLE_CLOCKS = 256,
  parameter int SETTLE_CLOCKS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  fco_word,
  input  logic                        pair_valid,
  input  logic [5:0]                  fco_pair,
  input  logic [LANES-1:0][7:0]       lane_trim,
  input  logic [6:0]                  pps_delay,
  output logic                        delay_loadn,
  output logic [LANES+1:0]            delay_move,
  output logic                        delay_direction,
  output logic                        slip,
  output logic                        locked,
  output logic [6:0]                  fco_delay,
  output logic [31:0]                 fco_errors
);

  localparam int FCO = LANES;
  localparam int PPS = LANES + 1;
  localparam logic [5:0] FRAME = 6'b000111;

  typedef enum logic [2:0] {
    LOAD_SCAN, SCAN, LOAD_SET, PREPARE, SET, ALIGN, LOCKED, FAILED
  } state_t;

  state_t     state;
  logic [8:0] timer;
  logic [7:0] step;
  logic       toggle;
  logic [3:0] slips;

  // compare the FCO word with the one a pattern period (three words) earlier
  logic [2:0][3:0] fco_history;
  logic            fco_repeats;

  always_ff @(posedge clk)
    fco_history <= {fco_history[1:0], fco_word};

  assign fco_repeats = fco_word == fco_history[2];

  // track the widest stable run of delay steps
  logic       stable;
  logic [7:0] run_start;
  logic [7:0] run_length;
  logic [7:0] best_start;
  logic [7:0] best_length;
  logic       longer;

  // compare the run with the best one ahead of the step end, since both change only there
  always_ff @(posedge clk)
    longer <= run_length >= best_length;

  // Compare each target with the next step a cycle early, because the compare into the 18 move
  // flops does not fit one lane clock. While setting, step already counts the next tap.
  logic [LANES+1:0] below_target;

  // Keep each lane's trim two clocks, the latency of a registered sum and clamp, and compare it
  // with the step less the FCO delay, which every lane shares. For a step s in 0 to 127 the
  // clamped sum exceeds s exactly when trim > s - fco_delay and s is not 127, so no sum or clamp
  // is built. The moves read the result only in SET, where fco_delay has held since LOAD_SET.
  // Both sides carry an offset of 128, so the signed compare is one unsigned carry chain.
  logic [LANES-1:0][7:0] trim_early;
  logic [LANES-1:0][7:0] trim_late;
  logic [7:0]            step_gap;
  logic [6:0]            fco_target;
  logic [6:0]            pps_target;

  always_ff @(posedge clk) begin
    trim_early <= lane_trim;
    for (int i = 0; i < LANES; i++)
      trim_late[i] <= {!trim_early[i][7], trim_early[i][6:0]};
    step_gap   <= step == 8'd127 ? 8'd255 : (step - {1'b0, fco_delay}) ^ 8'h80;
    fco_target <= fco_delay;
    pps_target <= pps_delay;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      below_target[i] <= trim_late[i] > step_gap;
    below_target[FCO] <= 8'(fco_target) > step;
    below_target[PPS] <= 8'(pps_target) > step;
  end

  logic [6:0] pps_taps;

  // Test a power-of-two settle time on the high timer bits, because synthesis otherwise builds
  // a carry chain for the constant compare and it heads the state logic.
  localparam int SETTLE_BIT = $clog2(SETTLE_CLOCKS);

  logic settle_done;

  if (SETTLE_CLOCKS == 1 << SETTLE_BIT) begin : g_settle_bits
    assign settle_done = timer[8:SETTLE_BIT] != '0;
  end else begin : g_settle_compare
    assign settle_done = timer >= 9'(SETTLE_CLOCKS);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= LOAD_SCAN;
      timer           <= '0;
      step            <= '0;
      toggle          <= 1'b0;
      slips           <= '0;
      stable          <= 1'b1;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
      fco_delay       <= '0;
      pps_taps        <= '0;
      delay_loadn     <= 1'b0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      slip            <= 1'b0;
      locked          <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= '0;
      slip        <= 1'b0;

      case (state)
        // return every delay to zero
        LOAD_SCAN: begin
          delay_loadn     <= 1'b0;
          delay_direction <= 1'b0;
          step            <= '0;
          timer           <= '0;
          stable          <= 1'b1;
          run_length      <= '0;
          best_length     <= '0;
          state           <= SCAN;
        end

        // settle, then watch the FCO word at this delay
        SCAN: begin
          timer <= timer + 9'd1;
          if (settle_done && !fco_repeats) stable <= 1'b0;
          if (timer == 9'(SETTLE_CLOCKS + STABLE_CLOCKS)) begin
            timer  <= '0;
            stable <= 1'b1;
            if (stable) begin
              run_length <= run_length + 8'd1;
              if (run_length == 0) run_start <= step;
              if (longer) begin
                best_length <= run_length + 8'd1;
                best_start  <= run_length == 0 ? step : run_start;
              end
            end else begin
              run_length <= '0;
            end
            if (step == 8'd127) begin
              state <= LOAD_SET;
            end else begin
              step            <= step + 8'd1;
              delay_move[FCO] <= 1'b1;
            end
          end
        end

        // centre the FCO delay and reload every line from zero
        LOAD_SET: begin
          fco_delay   <= 7'(best_start + (best_length >> 1));
          delay_loadn <= 1'b0;
          step        <= '0;
          timer       <= '0;
          toggle      <= 1'b1;
          state       <= best_length == 0 ? LOAD_SCAN : PREPARE;
        end

        // wait two clocks for the targets of the new FCO delay
        PREPARE: begin
          timer <= timer + 9'd1;
          if (timer == 9'd1) state <= SET;
        end

        // step each line up to its target, one tap every other cycle
        SET: begin
          toggle <= !toggle;
          if (!toggle) begin
            delay_move <= below_target;
          end else begin
            step <= step + 8'd1;
            if (step == 8'd128) begin
              pps_taps <= pps_delay;
              timer    <= '0;
              slips    <= '0;
              state    <= ALIGN;
            end
          end
        end

        // slip the gearbox one bit at a time until the frame reads 111000
        ALIGN: begin
          timer <= timer + 9'd1;
          if (settle_done && pair_valid) begin
            timer <= '0;
            if (fco_pair == FRAME) begin
              locked <= 1'b1;
              state  <= LOCKED;
            end else if (slips == 4'd11) begin
              state <= LOAD_SCAN;
            end else begin
              slips <= slips + 4'd1;
              slip  <= 1'b1;
            end
          end
        end

        // check every pair and follow the PPS delay register
        LOCKED: begin
          if (pair_valid && fco_pair != FRAME) begin
            locked <= 1'b0;
            state  <= FAILED;
          end
          toggle <= !toggle;
          if (!toggle && pps_taps != pps_delay) begin
            delay_direction <= pps_taps > pps_delay;
          end else if (toggle && pps_taps != pps_delay) begin
            delay_move[PPS] <= 1'b1;
            pps_taps        <= pps_taps + {{6{delay_direction}}, 1'b1};
          end
        end

        // wait for retraining
        default: ;
      endcase
    end

  // Count frame errors a clock after they are seen, so that the counter, which sits with
  // the status it feeds, takes its enable from one flip-flop.
  logic frame_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_error <= 1'b0;
      fco_errors  <= '0;
    end else begin
      frame_error <= pair_valid && fco_pair != FRAME && (state == LOCKED || state == FAILED);
      if (frame_error) fco_errors <= fco_errors + 32'd1;
    end

endmodule
