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
  logic [7:0] step_ahead;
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

  // Add each lane's trim in one clock and clamp it to the DELAYF range in the next, since the
  // targets are only used after training has waited for them.
  logic [LANES+1:0][6:0] target;
  logic [LANES-1:0][8:0] trimmed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      trimmed[i] <= $signed({2'b00, fco_delay}) + $signed({lane_trim[i][7], lane_trim[i]});
      target[i]  <= $signed(trimmed[i]) < 0 ? 7'd0 : $signed(trimmed[i]) > 127 ? 7'd127 : 7'(trimmed[i]);
    end
    target[FCO] <= fco_delay;
    target[PPS] <= pps_delay;
  end

  // Compare each target with the next step a cycle early, because the compare into the 18 move
  // flops does not fit one lane clock.
  logic [LANES+1:0] below_target;

  always_ff @(posedge clk)
    for (int i = 0; i < LANES + 2; i++)
      below_target[i] <= 8'(target[i]) > step_ahead;

  logic [6:0] pps_taps;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= LOAD_SCAN;
      timer           <= '0;
      step            <= '0;
      step_ahead      <= '0;
      toggle          <= 1'b0;
      slips           <= '0;
      stable          <= 1'b1;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
      fco_delay       <= '0;
      fco_errors      <= '0;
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
          if (timer >= 9'(SETTLE_CLOCKS) && !fco_repeats) stable <= 1'b0;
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
          step        <= 8'hff;
          step_ahead  <= '0;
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
            step       <= step + 8'd1;
            step_ahead <= step_ahead + 8'd1;
            if (step == 8'd127) begin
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
          if (timer >= 9'(SETTLE_CLOCKS) && pair_valid) begin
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
            fco_errors <= fco_errors + 32'd1;
            locked     <= 1'b0;
            state      <= FAILED;
          end
          toggle <= !toggle;
          if (!toggle && pps_taps != pps_delay) begin
            delay_direction <= pps_taps > pps_delay;
          end else if (toggle && pps_taps != pps_delay) begin
            delay_move[PPS] <= 1'b1;
            pps_taps        <= delay_direction ? pps_taps - 7'd1 : pps_taps + 7'd1;
          end
        end

        // keep counting until retrained
        default: begin
          if (pair_valid && fco_pair != FRAME) fco_errors <= fco_errors + 32'd1;
        end
      endcase
    end

endmodule
