// Register bridge from the host clock to the core clock
module core_bridge (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // host side
  input  logic        req,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        ok,
  output logic [31:0] rdata,
  output logic        core_ready,
  input  logic        hold,

  // core register port
  output logic        reg_req,
  output logic        reg_we,
  output logic [10:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        core_hold
);

  // core side state seen from the host clock
  logic        core_beat, beat_sync, beat_seen;
  logic        core_up, ack_level, ack_sync;
  logic [5:0]  beat_timer;
  logic        clock_alive;

  sync_bits #(.WIDTH(3)) host_sync (
    .clk(host_clk), .rst_n(host_rst_n),
    .in({core_beat, core_rst_n, ack_level}), .out({beat_sync, core_up, ack_sync})
  );

  // the core clock is alive when its beat toggled in the last 64 host clocks
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      beat_seen   <= 1'b0;
      beat_timer  <= '0;
      clock_alive <= 1'b0;
    end else begin
      beat_seen <= beat_sync;
      if (beat_sync != beat_seen) begin
        beat_timer  <= '0;
        clock_alive <= 1'b1;
      end else if (beat_timer == 6'd63) begin
        clock_alive <= 1'b0;
      end else begin
        beat_timer <= beat_timer + 1'b1;
      end
    end

  // The ready level comes from synchronizers, so it is registered once more to keep it
  // off the handshake decisions.
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) core_ready <= 1'b0;
    else             core_ready <= core_up && clock_alive;

  // four-phase handshake with the bus held while the request level is high
  typedef enum logic [1:0] {IDLE, WAIT_LOW, WAIT_ACK} state_t;

  state_t      state;
  logic        req_level;
  logic [9:0]  timer;
  logic        timer_last;
  logic        held_we;
  logic [10:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata_held;
  logic        core_missed;

  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      state      <= IDLE;
      req_level  <= 1'b0;
      timer      <= '0;
      timer_last <= 1'b0;
      held_we    <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
      ack        <= 1'b0;
      ok         <= 1'b0;
      rdata      <= '0;
    end else begin
      ack <= 1'b0;
      if (state != IDLE) timer <= timer + 1'b1;

      // flag the last count of the time-out a cycle ahead
      timer_last <= state != IDLE && timer == 10'd1022;

      case (state)
        IDLE:
          if (req) begin
            held_we    <= we;
            held_addr  <= addr;
            held_wdata <= wdata;
            timer      <= '0;
            if (!core_ready) begin
              ack <= 1'b1;
              ok  <= 1'b0;
            end else begin
              state <= WAIT_LOW;
            end
          end

        // a late acknowledge of a timed-out access must fall first
        WAIT_LOW:
          if (!core_ready || timer_last) begin
            ack   <= 1'b1;
            ok    <= 1'b0;
            state <= IDLE;
          end else if (!ack_sync) begin
            req_level <= 1'b1;
            state     <= WAIT_ACK;
          end

        WAIT_ACK:
          if (ack_sync) begin
            rdata     <= core_rdata_held;
            req_level <= 1'b0;
            ack       <= 1'b1;
            ok        <= !core_missed;
            state     <= IDLE;
          end else if (!core_ready || timer_last) begin
            req_level <= 1'b0;
            ack       <= 1'b1;
            ok        <= 1'b0;
            state     <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // core side
  logic       req_sync;
  logic       pending;
  logic [3:0] guard;
  logic [1:0] beat_count;

  sync_bits core_sync (.clk(core_clk), .rst_n(core_rst_n), .in(req_level), .out(req_sync));

  // Reset the hold synchronizer to hold, the level that station control keeps through every
  // core reset, so that the core never sees hold low for the clocks after its reset.
  sync_bits #(.INIT(1'b1)) hold_sync (.clk(core_clk), .rst_n(core_rst_n), .in(hold), .out(core_hold));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      beat_count      <= '0;
      core_beat       <= 1'b0;
      reg_req         <= 1'b0;
      reg_we          <= 1'b0;
      reg_addr        <= '0;
      reg_wdata       <= '0;
      pending         <= 1'b0;
      guard           <= '0;
      ack_level       <= 1'b0;
      core_rdata_held <= '0;
      core_missed     <= 1'b0;
    end else begin
      beat_count <= beat_count + 1'b1;
      if (beat_count == 2'd3) core_beat <= !core_beat;

      reg_req <= 1'b0;

      // take the held bus once the request level is seen
      if (req_sync && !ack_level && !pending) begin
        reg_req   <= 1'b1;
        reg_we    <= held_we;
        reg_addr  <= held_addr;
        reg_wdata <= held_wdata;
        pending   <= 1'b1;
        guard     <= '0;
      end

      // the core answers within four cycles, so a missing answer is reported as not ready
      if (pending) begin
        guard <= guard + 1'b1;
        if (reg_ack || guard == 4'd15) begin
          // a read without an answer is refused, so its data need not be cleared
          core_rdata_held <= reg_rdata;
          core_missed     <= !reg_ack;
          ack_level       <= 1'b1;
          pending         <= 1'b0;
        end
      end

      if (!req_sync && ack_level) ack_level <= 1'b0;
    end

endmodule
