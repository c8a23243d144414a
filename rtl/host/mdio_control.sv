// PHY reset, start-up writes and host MDIO commands
module mdio_control #(
  parameter int               RESET_CLOCKS = 1_250_000,
  parameter int               WAIT_CLOCKS  = 6_250_000,
  parameter int               HALF_PERIOD  = 26,
  parameter bit               RX_ALIGNED   = 1'b0,
  parameter logic [4:0]       PHY_ADDRESS  = 5'd1,
  parameter int               STEPS        = 4,
  parameter logic [STEPS-1:0][4:0]  STEP_REGISTER = {5'h1F, 5'h15, 5'h11, 5'h1F},
  parameter logic [STEPS-1:0][15:0] STEP_MASK     = {16'hFFFF, 16'h0008, 16'h0100, 16'hFFFF},
  parameter logic [STEPS-1:0][15:0] STEP_VALUE    = {16'h0000, RX_ALIGNED ? 16'h0000 : 16'h0008,
                                                     16'h0000, 16'h0D08}
) (
  input  logic        clk,
  input  logic        rst_n,

  // host registers
  input  logic        command,
  input  logic [26:0] command_word,
  input  logic        phy_reset_request,
  output logic        busy,
  output logic [21:0] status,

  // PHY pins
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int TIMER_W = $clog2(RESET_CLOCKS > WAIT_CLOCKS ? RESET_CLOCKS : WAIT_CLOCKS) + 1;
  localparam int STEP_W  = STEPS > 1 ? $clog2(STEPS) : 1;

  typedef enum logic [2:0] {RESET, WAIT, STEP_READ, STEP_WRITE, STEP_CHECK, IDLE, HOST} state_t;

  state_t             state;
  logic [TIMER_W-1:0] timer;
  logic [STEP_W-1:0]  step;
  logic               frame_start, frame_write, frame_busy, frame_done, no_response;
  logic [4:0]         frame_phy, frame_register;
  logic [15:0]        frame_wdata, frame_rdata;
  logic               reset_pending, startup_done, startup_failed;
  logic               frame_running;

  mdio_master #(.HALF_PERIOD(HALF_PERIOD)) master (
    .clk, .rst_n,
    .start(frame_start), .write(frame_write), .phy_address(frame_phy), .register(frame_register),
    .wdata(frame_wdata), .busy(frame_busy), .done(frame_done), .rdata(frame_rdata), .no_response,
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // Busy is a register, set with any step away from IDLE, so the register bus reads it
  // without decoding the state.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy <= 1'b1;
    else        busy <= !(state == IDLE && !command && !(reset_pending || phy_reset_request));

  assign status = {startup_failed, startup_done, state inside {STEP_READ, STEP_WRITE, STEP_CHECK},
                   state inside {RESET, WAIT}, no_response, busy, frame_rdata};

  // A reset request waits for the frame on the wire, so that MDC never stops half way.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= RESET;
      timer          <= TIMER_W'(RESET_CLOCKS - 1);
      step           <= '0;
      phy_reset_n    <= 1'b0;
      reset_pending  <= 1'b0;
      startup_done   <= 1'b0;
      startup_failed <= 1'b0;
      frame_running  <= 1'b0;
      frame_start    <= 1'b0;
      frame_write    <= 1'b0;
      frame_phy      <= PHY_ADDRESS;
      frame_register <= '0;
      frame_wdata    <= '0;
    end else begin
      frame_start <= 1'b0;
      if (phy_reset_request) reset_pending <= 1'b1;
      if (frame_start) frame_running <= 1'b1;
      else if (frame_done) frame_running <= 1'b0;

      if (reset_pending && !frame_running && !frame_start && !frame_busy) begin
        reset_pending  <= 1'b0;
        state          <= RESET;
        timer          <= TIMER_W'(RESET_CLOCKS - 1);
        phy_reset_n    <= 1'b0;
        startup_done   <= 1'b0;
        startup_failed <= 1'b0;
      end else begin
        case (state)
          // hold the PHY in reset, then give it time before the first frame
          RESET: begin
            timer <= timer - 1'b1;
            if (timer == '0) begin
              phy_reset_n <= 1'b1;
              timer       <= TIMER_W'(WAIT_CLOCKS - 1);
              state       <= WAIT;
            end
          end

          WAIT: begin
            timer <= timer - 1'b1;
            if (timer == '0) begin
              step  <= '0;
              state <= STEP_READ;
            end
          end

          // read the step's register unless the step sets every bit
          STEP_READ:
            if (!frame_running && !frame_start) begin
              frame_phy      <= PHY_ADDRESS;
              frame_register <= STEP_REGISTER[step];
              if (STEP_MASK[step] == 16'hFFFF) begin
                frame_write <= 1'b1;
                frame_wdata <= STEP_VALUE[step];
                frame_start <= 1'b1;
                state       <= STEP_WRITE;
              end else begin
                frame_write <= 1'b0;
                frame_start <= 1'b1;
                state       <= STEP_WRITE;
              end
            end

          // merge the step's bits into what was read and write it back
          STEP_WRITE:
            if (frame_done) begin
              if (!frame_write) begin
                if (no_response) startup_failed <= 1'b1;
                frame_write <= 1'b1;
                frame_wdata <= (frame_rdata & ~STEP_MASK[step]) | (STEP_VALUE[step] & STEP_MASK[step]);
                frame_start <= 1'b1;
              end else begin
                frame_write <= 1'b0;
                frame_start <= 1'b1;
                state       <= STEP_CHECK;
              end
            end

          // read the register back and compare the step's bits
          STEP_CHECK:
            if (frame_done) begin
              if (no_response || (frame_rdata & STEP_MASK[step]) != (STEP_VALUE[step] & STEP_MASK[step]))
                startup_failed <= 1'b1;
              if (step == STEP_W'(STEPS - 1)) begin
                startup_done <= 1'b1;
                state        <= IDLE;
              end else begin
                step  <= step + 1'b1;
                state <= STEP_READ;
              end
            end

          IDLE:
            if (command) begin
              frame_wdata    <= command_word[15:0];
              frame_register <= command_word[20:16];
              frame_phy      <= command_word[25:21];
              frame_write    <= command_word[26];
              frame_start    <= 1'b1;
              state          <= HOST;
            end

          HOST:
            if (frame_done) state <= IDLE;

          default: state <= IDLE;
        endcase
      end
    end

endmodule
