// Sample count, PPS placement and acceptance for one side
module time_base #(
  parameter bit LEFT     = 1'b1,
  parameter int INTERVAL = 180_000_000,
  parameter int DATA_W   = 96
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              arm,

  input  logic              pair_valid,
  input  logic [5:0]        pair_pps,
  input  logic [DATA_W-1:0] pair_data,

  // the left side's decision, seen by the right side
  input  logic              ref_valid,
  input  logic [1:0]        ref_bit,
  input  logic [1:0]        ref_edge,
  input  logic signed [7:0] skew,
  input  logic [15:0]       tolerance,
  output logic              decided,
  output logic [1:0]        decided_bit,

  output logic              running,
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output logic [47:0]       out_count,
  output logic              out_first,
  output logic              out_take,

  output logic [1:0]        edge_bit,
  output logic [47:0]       latch,
  output logic [31:0]       interval,
  output logic [31:0]       missing,
  output logic              filled,
  output logic [31:0]       ignored,
  output logic [31:0]       reacquired,
  output logic [31:0]       alarms,
  output logic [31:0]       moved
);

  localparam int HALF = DATA_W / 2;
  localparam int SKEW_LIMIT = 24;

  // find the first rising edge in a pair, oldest bit first
  function automatic logic [3:0] find_edge(input logic previous, input logic [5:0] bits);
    logic [6:0] line;
    find_edge = 4'b0000;
    line = {bits, previous};
    for (int i = 5; i >= 0; i--)
      if (line[i + 1] && !line[i]) find_edge = {1'b1, 3'(i)};
  endfunction

  function automatic logic [1:0] mod3(input logic [2:0] index);
    mod3 = index >= 3'd3 ? 2'(index - 3'd3) : 2'(index);
  endfunction

  function automatic logic [1:0] mod3_sum(input logic [1:0] a, input logic [1:0] b);
    mod3_sum = mod3(3'(a) + 3'(b));
  endfunction

  function automatic logic [1:0] mod3_less(input logic [1:0] a, input logic [1:0] b);
    mod3_less = mod3(3'(a) + 3'(b == 2'd0 ? 2'd0 : 2'd3 - b));
  endfunction

  // detect the arming edge on the undelayed pairs
  logic       arm_seen;
  logic [7:0] pair_index;
  logic       last_pps;
  logic [3:0] fresh_edge;

  assign fresh_edge = find_edge(last_pps, pair_pps);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_index <= '0;
      last_pps   <= 1'b0;
      arm_seen   <= 1'b0;
      edge_bit   <= '0;
    end else begin
      arm_seen <= arm;
      if (pair_valid) begin
        pair_index <= pair_index + 8'd1;
        last_pps   <= pair_pps[5];
      end

      // keep the bit of every edge, the arming one included
      if (pair_valid && fresh_edge[3]) edge_bit <= mod3(fresh_edge[2:0]);
    end

  typedef enum logic [1:0] {IDLE, WAIT_EDGE, WAIT_REF, PLACED} place_t;

  place_t            place;
  logic              ref_low_seen;
  logic [7:0]        edge_pair;
  logic [2:0]        edge_index;
  logic [8:0]        zero_local;
  logic signed [7:0] skew_used;
  logic [1:0]        arm_bit;
  logic [1:0]        settle;

  // clamp the skew setting, which holds between host writes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                skew_used <= '0;
    else if (!LEFT && skew > 8'(SKEW_LIMIT))   skew_used <= 8'(SKEW_LIMIT);
    else if (!LEFT && skew < -8'(SKEW_LIMIT))  skew_used <= -8'(SKEW_LIMIT);
    else if (!LEFT)                            skew_used <= skew;
    else                                       skew_used <= '0;

  // Sample zero is the nearest whole sample to the edge moved by the skew:
  // offset = floor((index - reference + skew + 1) / 3), taken as (v * 43) >> 7 with v biased by 27.
  logic [5:0]        biased;
  logic [5:0]        biased_held;
  logic signed [4:0] zero_offset;
  logic signed [4:0] offset_held;
  logic [1:0]        reference_bit;

  // Load the left side's bit once, on the first clock the synchronized decision is seen, and
  // use the copy from the next clock on. The bit changed with the decision at least two clocks
  // earlier, so it has held for a whole lane clock when it is loaded and the crossing needs no
  // bound beyond the usual skew limit.
  logic [1:0] ref_bit_held;
  logic       ref_load;

  assign ref_load = !LEFT && place == WAIT_REF && ref_low_seen && ref_valid && settle == 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        ref_bit_held <= '0;
    else if (ref_load) ref_bit_held <= ref_bit;

  assign reference_bit = LEFT ? mod3(edge_index) : ref_bit_held;
  assign biased        = 6'($signed({5'b00000, edge_index}) - $signed({6'b000000, reference_bit}) + skew_used + 8'sd28);

  // Select the offset from the 64 constant results instead of multiplying, because the three
  // adders and the subtract in series did not fit a lane clock. The table is a constant array,
  // since the same selection written as a loop of compares made yosys-abc abort in the whole design.
  function automatic logic signed [4:0] offset_of(input logic [5:0] value);
    return 5'((12'(value) * 12'd43) >> 7) - 5'sd9;
  endfunction

  typedef logic signed [4:0] offsets_t [64];

  function automatic offsets_t offset_table();
    for (int v = 0; v < 64; v++) offset_table[v] = offset_of(6'(v));
  endfunction

  localparam offsets_t OFFSETS = offset_table();

  assign zero_offset = OFFSETS[biased_held];

  // Register the offset in two steps. WAIT_REF takes it two clocks after its inputs settle,
  // three on the right side after the load, which the 32-clock delay of the pairs leaves room for.
  always_ff @(posedge clk) begin
    biased_held <= biased;
    offset_held <= zero_offset;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      place        <= IDLE;
      ref_low_seen <= 1'b0;
      edge_pair    <= '0;
      edge_index   <= '0;
      zero_local   <= '0;
      settle       <= '0;
      decided      <= 1'b0;
      decided_bit  <= '0;
      arm_bit      <= '0;
    end else begin
      if (!ref_valid) ref_low_seen <= 1'b1;
      case (place)
        WAIT_EDGE:
          if (pair_valid && fresh_edge[3]) begin
            edge_pair  <= pair_index;
            edge_index <= fresh_edge[2:0];
            arm_bit    <= mod3(fresh_edge[2:0]);
            place      <= WAIT_REF;
            if (LEFT) begin
              decided     <= 1'b1;
              decided_bit <= mod3(fresh_edge[2:0]);
            end
          end
        WAIT_REF:
          if (LEFT || (ref_low_seen && ref_valid)) begin
            settle <= settle + 2'd1;
            if (settle == (LEFT ? 2'd2 : 2'd3)) begin
              zero_local <= {edge_pair, 1'b0} + 9'($signed(offset_held));
              place      <= PLACED;
            end
          end
        default: ;
      endcase
      if (arm && !arm_seen) begin
        place        <= WAIT_EDGE;
        decided      <= 1'b0;
        ref_low_seen <= 1'b0;
        settle       <= '0;
      end
    end

`ifdef VERILATOR
  // stop a simulation in which the left bit had not held for a clock when it was loaded
  logic [1:0] ref_bit_before;

  always_ff @(posedge clk) begin
    ref_bit_before <= ref_bit;
    if (ref_load && ref_bit_before != ref_bit)
      $error("time_base: left decision bit changed within a clock of its use");
  end
`endif

  // Delay every pair by 32 lane clocks, so sample zero is known before it leaves. Two LUT RAMs
  // of 16 words in series share their pointers and need no read mux between two banks. The
  // first is read without a register at the address being written, which still holds the word
  // of 16 clocks before, so it feeds the second directly.
  localparam int LINE_W = 1 + 8 + 6 + DATA_W;

  logic [4:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic              primed;
  logic [LINE_W-1:0] line_middle;
  logic [LINE_W-1:0] line_out;

  (* syn_ramstyle = "distributed" *)
  logic [LINE_W-1:0] delay_first [16];

  always_ff @(posedge clk)
    delay_first[write_pointer[3:0]] <= {pair_valid, pair_index, pair_pps, pair_data};

  assign line_middle = delay_first[write_pointer[3:0]];

  mem_sdp #(.WIDTH(LINE_W), .DEPTH(16)) u_delay_second (
    .clk  (clk),
    .we   (1'b1),
    .waddr(write_pointer[3:0]),
    .wdata(line_middle),
    .re   (1'b1),
    .raddr(read_pointer),
    .rdata(line_out)
  );

  // keep the read pointer one ahead in its own register, so no adder sits before the LUT RAM
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= 4'd1;
      primed        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
      read_pointer  <= read_pointer + 4'd1;
      if (write_pointer == 5'd31) primed <= 1'b1;
    end

  logic              late_valid;
  logic [7:0]        late_index;
  logic [5:0]        late_pps;
  logic [DATA_W-1:0] late_data;

  assign {late_valid, late_index, late_pps, late_data} = line_out;

  // re-pair by one sample when sample zero is the second of a pair
  logic              odd;
  logic [HALF-1:0]   previous_b;
  logic [2:0]        previous_pps;
  logic [DATA_W-1:0] paired_data;
  logic [5:0]        paired_pps;
  logic [8:0]        first_local;

  assign odd = zero_local[0];

  always_comb
    for (int c = 0; c < DATA_W / 24; c++) begin
      paired_data[24 * c +: 12]      = odd ? previous_b[12 * c +: 12] : late_data[24 * c +: 12];
      paired_data[24 * c + 12 +: 12] = odd ? late_data[24 * c +: 12] : late_data[24 * c + 12 +: 12];
    end

  assign paired_pps  = odd ? {late_pps[2:0], previous_pps} : late_pps;
  assign first_local = {late_index, 1'b0} - 9'(odd);

  always_ff @(posedge clk)
    if (primed && late_valid) begin
      for (int c = 0; c < DATA_W / 24; c++)
        previous_b[12 * c +: 12] <= late_data[24 * c + 12 +: 12];
      previous_pps <= late_pps[5:3];
    end

  // register the pair and its match with sample zero before counting
  logic              pair_ready;
  logic              at_zero;
  logic [DATA_W-1:0] ready_data;
  logic [5:0]        ready_pps;

  // Match only while placed. Sample zero is loaded on the edge that enters PLACED, so in the
  // clock before that edge the compare, odd and first_local still follow the previous value
  // (0 after a lane reset), and a match there would start the side at the wrong pair.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_ready <= 1'b0;
      at_zero    <= 1'b0;
    end else begin
      pair_ready <= primed && late_valid;
      at_zero    <= place == PLACED && first_local == zero_local;
    end

  always_ff @(posedge clk)
    if (primed && late_valid) begin
      ready_data <= paired_data;
      ready_pps  <= paired_pps;
    end

  // Count samples from zero and select windows with the modulo-3 counter. The count of the next
  // pair is out_count + 2 after every step, so the window edge is tested one pair early.
  logic [1:0]  window;
  logic        start;
  logic        window_edge;
  logic [5:0]  out_pps;

  assign start = place == PLACED && !running && pair_ready && at_zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      window      <= '0;
      window_edge <= 1'b0;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_take    <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (arm && !arm_seen) begin
        running <= 1'b0;
      end else if (pair_ready && (running || start)) begin
        running     <= 1'b1;
        out_valid   <= 1'b1;
        window_edge <= !start && out_count[11:1] == 11'h7fe;
        if (start) begin
          window    <= '0;
          out_first <= 1'b1;
          out_take  <= 1'b1;
        end else if (window_edge) begin
          window    <= window == 2'd2 ? 2'd0 : window + 2'd1;
          out_first <= 1'b1;
          out_take  <= window == 2'd2;
        end else begin
          out_first <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk)
    if (pair_ready) begin
      out_data <= ready_data;
      out_pps  <= ready_pps;
    end

  // Leave the count without a lane reset, so the start can clear it as a synchronous reset
  // instead of a gate on every bit. It is read only with out_valid, which follows a start.
  always_ff @(posedge clk)
    if (!(arm && !arm_seen) && pair_ready && (running || start))
      out_count <= start ? '0 : out_count + 48'd2;

  // find PPS edges after the arming one
  logic        out_last_pps;
  logic        settled;
  logic [3:0]  out_edge;
  logic        pulse;
  logic [47:0] pulse_count;
  logic        deadline_seen;
  logic [47:0] deadline;

  assign out_edge = find_edge(out_last_pps, out_pps);

  // Expect the right bit that keeps (right bit - left bit) mod 3 at its arming value, from the
  // left side's latest edge bit. That bit changes a lane clock or more before the delayed pair
  // of the same edge leaves the line, and it is compared only while the left side's decision
  // of this arming holds, since a lane reset on the left returns the bit to 0.
  logic [1:0] relation;
  logic [1:0] expected_bit;
  logic       compare_on;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      relation     <= '0;
      expected_bit <= '0;
      compare_on   <= 1'b0;
    end else begin
      relation     <= mod3_less(arm_bit, ref_bit_held);
      expected_bit <= mod3_sum(ref_edge, relation);
      compare_on   <= !LEFT && ref_valid && place == PLACED;
    end

  // Find the edge in one clock and latch it in the next, because the edge search into the
  // counter enables does not fit one lane clock at 180 MHz.
  logic        edge_hit;
  logic        edge_late;
  logic        edge_moved;
  logic [47:1] edge_count;
  logic        edge_step;
  logic        arm_alarm;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_last_pps <= 1'b0;
      settled      <= 1'b0;
      edge_hit     <= 1'b0;
      edge_late    <= 1'b0;
      edge_moved   <= 1'b0;
      edge_count   <= '0;
      edge_step    <= 1'b0;
      arm_alarm    <= 1'b0;
    end else begin
      edge_hit  <= 1'b0;
      edge_step <= running && out_valid;
      arm_alarm <= LEFT && place == WAIT_EDGE && pair_valid && fresh_edge[3] && mod3(fresh_edge[2:0]) != 2'd1;
      if (!running) begin
        settled <= 1'b0;
      end else if (out_valid) begin
        out_last_pps <= out_pps[5];
        settled      <= 1'b1;
        edge_hit     <= settled && out_edge[3];
        edge_late    <= out_edge[2:0] >= 3'd3;
        edge_moved   <= compare_on && mod3(out_edge[2:0]) != expected_bit;
        edge_count   <= out_count[47:1];
      end
    end

`ifdef VERILATOR
  // stop a simulation in which the left edge bit changed within three clocks of its compare
  logic [2:0][1:0] ref_edge_before;

  always_ff @(posedge clk) begin
    ref_edge_before <= {ref_edge_before[1:0], ref_edge};
    if (compare_on && running && out_valid && settled && out_edge[3]
        && (ref_edge_before[2] != ref_edge_before[1] || ref_edge_before[1] != ref_edge_before[0]))
      $error("time_base: left edge bit changed within three clocks of its compare");
  end
`endif

  // Count a moved edge a clock after it is found, from a flip-flop kept beside the counter,
  // because the edge flags sit with the pair delay and the counter with the status snapshot.
  logic moved_step;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) moved_step <= 1'b0;
    else        moved_step <= edge_hit && edge_moved;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pulse         <= 1'b0;
      pulse_count   <= '0;
      deadline_seen <= 1'b0;
      alarms        <= '0;
      moved         <= '0;
    end else begin
      pulse <= 1'b0;

      // Pass the deadline through the same stages as the pulses, so a pulse on its last pair wins.
      // Counts of pairs are even, so a late edge sets bit 0 instead of going through an adder.
      deadline_seen <= edge_step && edge_count == deadline[47:1];

      if (arm_alarm) alarms <= alarms + 32'd1;
      if (moved_step) moved <= moved + 32'd1;
      if (edge_hit) begin
        pulse       <= 1'b1;
        pulse_count <= {edge_count, edge_late};
      end
    end

  // accept, ignore or fill in pulses around the expected count
  typedef enum logic [3:0] {
    RESTART, EXPECT, BOUND, DEADLINE, WAIT, COMPARE, JUDGE, DECIDE,
    SPACING, SPACING_COMPARE, SPACING_JUDGE, REACQUIRE, FILL
  } accept_t;

  // Force one-hot states, because synthesis keeps the binary code and its decode into the wide
  // register enables limits the lane clock.
  (* fsm_encoding = "one-hot" *)
  accept_t     accept;
  logic [47:0] last;
  logic [47:0] expected;
  logic [19:0] window_tolerance;
  logic [7:0]  seconds_missed;
  logic        last_accepted;
  logic [1:0]  ignored_run;
  logic [47:0] ignored_last;
  logic [31:0] spacing_last;
  logic [31:0] spacing_new;
  logic [47:0] window_floor;
  logic [47:0] window_offset;
  logic [31:0] measured;
  logic [32:0] spacing_spread;
  logic [32:0] interval_gap;
  logic        near_interval;
  logic        previous_near;
  logic        pulse_ok;
  logic        reacquire_ok;
  logic        pulse_pending;
  logic [47:0] pending_count;
  logic        fill_pending;
  logic        was_running;

  // Show L itself, so an ignored pulse leaves the latch alone and arming returns it to sample zero.
  assign latch  = last;
  assign filled = !last_accepted;

  // Lower each bound by its tolerance ahead of the difference, so every range check becomes one
  // unsigned compare against twice the tolerance: -B <= a - b <= B holds exactly when
  // a - (b - B) lies in 0 to 2B. The spacing and interval floors follow their registers on every
  // clock, and those change only when a pulse is accepted or reacquired, several states before
  // the SPACING state reads the floors.
  logic [32:0] spacing_floor;
  logic [31:0] interval_floor;

  always_ff @(posedge clk) begin
    spacing_floor  <= 33'($signed(spacing_last)) - 33'(tolerance);
    interval_floor <= interval - (interval >> 10);
  end

  // Compare on every clock, outside the state machine, so no compare feeds the state muxes.
  // Each state that needs a result waits one state after writing its operands. Twice each bound
  // stays below 2^21 (2^17 for the spacing, 2^23 for the interval margin), so only the low bits
  // go through a carry chain and the high bits are checked for zero.
  logic in_window;
  logic spacing_agrees;

  always_ff @(posedge clk) begin
    in_window      <= window_offset[47:21] == '0 && window_offset[20:0] <= {window_tolerance, 1'b0};
    spacing_agrees <= spacing_spread[32:17] == '0 && spacing_spread[16:0] <= {tolerance, 1'b0};
    near_interval  <= interval_gap[32:23] == '0 && interval_gap[22:0] <= {interval[31:10], 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accept           <= RESTART;
      last             <= '0;
      expected         <= '0;
      deadline         <= '1;
      window_tolerance <= '0;
      seconds_missed   <= '0;
      last_accepted    <= 1'b0;
      ignored_run      <= '0;
      ignored_last     <= '0;
      spacing_last     <= '0;
      spacing_new      <= '0;
      window_floor     <= '0;
      window_offset    <= '0;
      measured         <= '0;
      spacing_spread   <= '0;
      interval_gap     <= '0;
      previous_near    <= 1'b0;
      pulse_ok         <= 1'b0;
      reacquire_ok     <= 1'b0;
      pulse_pending    <= 1'b0;
      pending_count    <= '0;
      fill_pending     <= 1'b0;
      was_running      <= 1'b0;
      interval         <= 32'(INTERVAL);
    end else begin
      was_running <= running;
      if (pulse) begin
        pulse_pending <= 1'b1;
        pending_count <= pulse_count;
      end
      if (deadline_seen && accept != RESTART && accept != EXPECT && accept != BOUND && accept != DEADLINE)
        fill_pending <= 1'b1;

      case (accept)
        RESTART: begin
          last             <= '0;
          interval         <= 32'(INTERVAL);
          window_tolerance <= 20'(tolerance);
          seconds_missed   <= '0;
          last_accepted    <= 1'b1;
          ignored_run      <= '0;
          pulse_pending    <= 1'b0;
          fill_pending     <= 1'b0;
          accept           <= EXPECT;
        end
        EXPECT: begin
          fill_pending <= 1'b0;
          expected     <= last + 48'(interval);
          accept       <= BOUND;
        end

        // add one operand per state, since the FSM has a second to spare
        BOUND: begin
          window_floor <= expected - 48'(window_tolerance);
          accept       <= DEADLINE;
        end
        DEADLINE: begin
          deadline <= expected + 48'(window_tolerance) + 48'd1;
          accept   <= WAIT;
        end
        WAIT:
          if (pulse_pending) begin
            pulse_pending <= pulse;
            window_offset <= pending_count - window_floor;
            accept        <= COMPARE;
          end else if (fill_pending) begin
            fill_pending <= 1'b0;
            accept       <= FILL;
          end
        COMPARE: begin
          measured    <= 32'(pending_count - last);
          spacing_new <= 32'(pending_count - ignored_last);
          accept      <= JUDGE;
        end

        // register each decision as one flag before the state registers use it
        JUDGE: begin
          pulse_ok <= in_window;
          accept   <= DECIDE;
        end
        DECIDE:
          if (pulse_ok) begin
            if (seconds_missed == 0 && last_accepted) interval <= measured;
            last             <= pending_count;
            window_tolerance <= 20'(tolerance);
            seconds_missed   <= '0;
            last_accepted    <= 1'b1;
            ignored_run      <= '0;
            accept           <= EXPECT;
          end else begin
            accept <= SPACING;
          end

        // a reacquiring pulse needs spacings that agree within T and lie within I >> 10 of I
        SPACING: begin
          spacing_spread <= 33'($signed(spacing_new)) - spacing_floor;
          interval_gap   <= 33'(spacing_new) - 33'(interval_floor);
          accept         <= SPACING_COMPARE;
        end
        SPACING_COMPARE: accept <= SPACING_JUDGE;
        SPACING_JUDGE: begin
          reacquire_ok <= ignored_run == 2'd2 && spacing_agrees && near_interval && previous_near;
          accept       <= REACQUIRE;
        end
        REACQUIRE: begin
          ignored_last  <= pending_count;
          spacing_last  <= spacing_new;
          previous_near <= near_interval;
          if (reacquire_ok) begin
            interval         <= spacing_new;
            last             <= pending_count;
            window_tolerance <= 20'(tolerance);
            seconds_missed   <= '0;
            last_accepted    <= 1'b1;
            ignored_run      <= '0;
            accept           <= EXPECT;
          end else begin
            ignored_run <= ignored_run == 2'd2 ? 2'd2 : ignored_run + 2'd1;
            accept      <= WAIT;
          end
        end
        FILL: begin
          last             <= expected;
          window_tolerance <= window_tolerance + 20'(tolerance);
          seconds_missed   <= seconds_missed + 8'd1;
          last_accepted    <= 1'b0;
          accept           <= EXPECT;
        end
        default: accept <= RESTART;
      endcase

      if (running && !was_running) accept <= RESTART;
    end

  // Count the outcomes a clock after the state that decides them, each from its own
  // flip-flop beside its counter, so no state decode reaches the counter enables.
  logic missing_step, ignored_step, reacquired_step;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      missing_step    <= 1'b0;
      ignored_step    <= 1'b0;
      reacquired_step <= 1'b0;
    end else begin
      missing_step    <= accept == FILL;
      ignored_step    <= accept == REACQUIRE && !reacquire_ok;
      reacquired_step <= accept == REACQUIRE && reacquire_ok;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      missing    <= '0;
      ignored    <= '0;
      reacquired <= '0;
    end else begin
      if (missing_step)    missing    <= missing + 32'd1;
      if (ignored_step)    ignored    <= ignored + 32'd1;
      if (reacquired_step) reacquired <= reacquired + 32'd1;
    end

endmodule
