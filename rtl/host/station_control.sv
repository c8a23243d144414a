// Station control and recovery
module station_control (
  input  logic        clk,
  input  logic        rst_n,

  // monitors, asynchronous to the host clock
  input  logic        dco_beat_left,
  input  logic        dco_beat_right,
  input  logic        lock_left,
  input  logic        lock_right,
  input  logic        core_pll_locked,
  input  logic        tag_error_toggle,
  input  logic        armed,
  input  logic        time_running,
  input  logic        flush_done,

  // commands
  input  logic        auto_recovery,
  input  logic        command_arm,
  input  logic        command_core_reset,
  input  logic        command_retrain_left,
  input  logic        command_retrain_right,
  input  logic        clear_counters,

  // core and replay
  input  logic        core_ready,
  output logic        replay_start,
  input  logic        replay_done,
  input  logic        replay_ok,

  // requests to the shell
  output logic        core_reset_req,
  output logic        hold,
  output logic        train_left,
  output logic        train_right,
  output logic        flush_req,
  output logic        arm_req,

  output logic        loss,
  output logic        recovering,
  output logic [6:0]  status,
  output logic [31:0] recovery_count
);

  localparam int BEAT_TIMEOUT  = 256;
  localparam int TRAIN_TIMEOUT = 1 << 20;

  typedef enum logic [3:0] {
    START, TRAIN, PLL_WAIT, RELEASE, REPLAY, FLUSH, ARM, RUN, HELD
  } state_t;

  state_t      state;
  logic        beat_left, beat_right, lock_left_sync, lock_right_sync, pll_sync, tag_sync;
  logic        armed_sync, running_sync, flush_sync;
  logic        beat_left_seen, beat_right_seen, tag_seen;
  logic [8:0]  beat_left_timer, beat_right_timer;
  logic        dco_left_ok, dco_right_ok;
  logic        lock_left_seen, lock_right_seen, pll_seen;
  logic [1:0]  sides;
  logic [20:0] timer;
  logic        timer_last;
  logic        was_armed;
  logic        recovery_started;
  logic        left_lost, right_lost, tag_lost, any_lost;
  logic        left_fell, right_fell, left_trained, right_trained;
  logic [1:0]  training, lost;

  sync_bits #(.WIDTH(9)) monitor_sync (
    .clk(clk), .rst_n(rst_n),
    .in ({dco_beat_left, dco_beat_right, lock_left, lock_right, core_pll_locked,
          tag_error_toggle, armed, time_running, flush_done}),
    .out({beat_left, beat_right, lock_left_sync, lock_right_sync, pll_sync,
          tag_sync, armed_sync, running_sync, flush_sync})
  );

  // DCO activity from the beat toggles of the lane clocks
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_left_seen   <= 1'b0;
      beat_right_seen  <= 1'b0;
      beat_left_timer  <= '0;
      beat_right_timer <= '0;
      dco_left_ok      <= 1'b0;
      dco_right_ok     <= 1'b0;
    end else begin
      beat_left_seen  <= beat_left;
      beat_right_seen <= beat_right;

      if (beat_left != beat_left_seen) begin
        beat_left_timer <= '0;
        dco_left_ok     <= 1'b1;
      end else if (beat_left_timer == 9'(BEAT_TIMEOUT - 1)) dco_left_ok <= 1'b0;
      else beat_left_timer <= beat_left_timer + 1'b1;

      if (beat_right != beat_right_seen) begin
        beat_right_timer <= '0;
        dco_right_ok     <= 1'b1;
      end else if (beat_right_timer == 9'(BEAT_TIMEOUT - 1)) dco_right_ok <= 1'b0;
      else beat_right_timer <= beat_right_timer + 1'b1;
    end

  // Register the losses seen while the side was up and the trained sides, to keep them
  // off the state decisions. They come from synchronizers, so a cycle more is harmless.
  logic left_ready, right_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      left_lost   <= 1'b1;
      right_lost  <= 1'b1;
      tag_lost    <= 1'b0;
      any_lost    <= 1'b1;
      left_ready  <= 1'b0;
      right_ready <= 1'b0;
    end else begin
      left_lost   <= (lock_left_seen && !lock_left_sync) || !dco_left_ok;
      right_lost  <= (lock_right_seen && !lock_right_sync) || !dco_right_ok;
      tag_lost    <= tag_sync != tag_seen;
      any_lost    <= (lock_left_seen && !lock_left_sync) || !dco_left_ok ||
                     (lock_right_seen && !lock_right_sync) || !dco_right_ok ||
                     (pll_seen && !pll_sync) || tag_sync != tag_seen;
      left_ready  <= lock_left_sync && dco_left_ok;
      right_ready <= lock_right_sync && dco_right_ok;
    end

  // A side counts as trained only once its lock has been seen low since the request, because
  // the synchronized lock still shows the side of before the lane reset for a few cycles.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      left_fell     <= 1'b0;
      right_fell    <= 1'b0;
      left_trained  <= 1'b0;
      right_trained <= 1'b0;
    end else if (state != TRAIN) begin
      left_fell     <= 1'b0;
      right_fell    <= 1'b0;
      left_trained  <= 1'b0;
      right_trained <= 1'b0;
    end else begin
      if (!lock_left_sync)  left_fell  <= 1'b1;
      if (!lock_right_sync) right_fell <= 1'b1;
      left_trained  <= left_fell && left_ready;
      right_trained <= right_fell && right_ready;
    end

  // A side whose training is still pending is expected to lose its lock, so only the other
  // sides count as lost during the restart.
  assign training = state inside {START, TRAIN} ? sides & ~{right_trained, left_trained} : 2'b00;
  assign lost     = {right_lost, left_lost} & ~training;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) status <= '0;
    else        status <= {recovering, running_sync, armed_sync, state == RUN, pll_sync,
                           lock_right_sync, lock_left_sync};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= START;
      lock_left_seen  <= 1'b0;
      lock_right_seen <= 1'b0;
      pll_seen        <= 1'b0;
      tag_seen        <= 1'b0;
      sides           <= 2'b11;
      timer           <= '0;
      timer_last      <= 1'b0;
      was_armed       <= 1'b0;
      core_reset_req  <= 1'b1;
      hold            <= 1'b1;
      train_left      <= 1'b0;
      train_right     <= 1'b0;
      flush_req       <= 1'b0;
      arm_req         <= 1'b0;
      replay_start    <= 1'b0;
      loss            <= 1'b0;
      recovering      <= 1'b0;
      recovery_count  <= '0;
      recovery_started <= 1'b0;
    end else begin
      replay_start    <= 1'b0;
      loss            <= 1'b0;
      tag_seen        <= tag_sync;
      lock_left_seen  <= lock_left_sync;
      lock_right_seen <= lock_right_sync;
      pll_seen        <= pll_sync;
      timer           <= timer + 1'b1;

      // flag the last count of the time-out a cycle ahead, to keep the compare off the decisions
      timer_last      <= timer == 21'(TRAIN_TIMEOUT - 2);

      // count a recovery a cycle after it starts, to keep the decision off the counter
      recovery_started <= 1'b0;
      if (clear_counters)   recovery_count <= '0;
      if (recovery_started) recovery_count <= recovery_count + 1'b1;

      case (state)
        // hold and reset the core, then train the sides that need it; the flush keeps the
        // reader from taking a window before the replay is complete
        START: begin
          hold           <= 1'b1;
          core_reset_req <= 1'b1;
          flush_req      <= 1'b1;
          arm_req        <= 1'b0;
          timer          <= '0;
          timer_last     <= 1'b0;
          train_left     <= sides[0];
          train_right    <= sides[1];
          state          <= (sides == 2'b00) ? PLL_WAIT : TRAIN;
        end

        TRAIN: begin
          if (left_trained)  train_left  <= 1'b0;
          if (right_trained) train_right <= 1'b0;
          if ((!sides[0] || left_trained) && (!sides[1] || right_trained)) begin
            train_left  <= 1'b0;
            train_right <= 1'b0;
            timer       <= '0;
            timer_last  <= 1'b0;
            state       <= PLL_WAIT;
          end else if (timer_last) begin
            // drop the request for a cycle and train again
            train_left  <= 1'b0;
            train_right <= 1'b0;
            state       <= START;
          end
        end

        // Release the reset only once the core ready level has fallen, because it follows the
        // core reset through synchronizers and would still show the core of before the reset.
        PLL_WAIT:
          if (pll_sync && !core_ready) begin
            core_reset_req <= 1'b0;
            timer          <= '0;
            timer_last     <= 1'b0;
            state          <= RELEASE;
          end

        // replay once the core is out of reset with its clock running
        RELEASE:
          if (core_ready) begin
            replay_start <= 1'b1;
            state        <= REPLAY;
          end else if (timer_last) begin
            sides <= 2'b00;
            state <= START;
          end

        // a core lost again during the replay begins the restart again
        REPLAY:
          if (replay_done) begin
            if (replay_ok) begin
              flush_req <= 1'b1;
              state     <= FLUSH;
            end else begin
              sides <= 2'b00;
              state <= START;
            end
          end

        // empty the window halves of both sides before the core runs
        FLUSH:
          if (flush_sync) begin
            flush_req <= 1'b0;
            arm_req   <= was_armed;
            timer     <= '0;
            state     <= ARM;
          end

        // Hold the arming for 16 host clocks, which covers its crossing into both lane clocks
        // and the take while locked, and wait for the flush level to fall, so the next flush
        // cannot leave on the level of this one.
        ARM:
          if (timer[4]) begin
            timer <= timer;
            if (!flush_sync) begin
              arm_req    <= 1'b0;
              hold       <= 1'b0;
              recovering <= 1'b0;
              state      <= RUN;
            end
          end

        RUN:
          if (any_lost) begin
            loss           <= 1'b1;
            hold           <= 1'b1;
            core_reset_req <= auto_recovery;
            sides          <= {right_lost || tag_lost || left_lost, left_lost};
            if (auto_recovery) begin
              recovering     <= 1'b1;
              recovery_started <= 1'b1;
              state            <= START;
            end else begin
              state <= HELD;
            end
          end else if (command_core_reset) begin
            sides <= 2'b00;
            state <= START;
          end else if (command_retrain_left || command_retrain_right) begin
            sides <= {command_retrain_right, command_retrain_left};
            state <= START;
          end else if (command_arm) begin
            was_armed <= 1'b1;
            hold      <= 1'b1;
            flush_req <= 1'b1;
            state     <= FLUSH;
          end

        // without automatic recovery the core stays held until the host acts
        HELD:
          if (command_core_reset || command_retrain_left || command_retrain_right) begin
            sides <= {command_retrain_right, command_retrain_left};
            state <= START;
          end else if (auto_recovery) begin
            recovering     <= 1'b1;
            recovery_started <= 1'b1;
            sides            <= 2'b11;
            state          <= START;
          end

        default: state <= START;
      endcase

      // Begin the restart again on a loss, with the lost side and any side still in training.
      // Drop the training requests for a cycle, so every side in the new set is trained again.
      if (!(state inside {RUN, HELD}) && lost != 2'b00) begin
        sides       <= training | {lost[1] || lost[0], lost[0]};
        train_left  <= 1'b0;
        train_right <= 1'b0;
        state       <= START;
      end
    end

endmodule
