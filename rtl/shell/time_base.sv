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
  input  logic signed [7:0] skew,
  input  logic [15:0]       tolerance,
  output logic              decided,
  output logic [1:0]        decided_bit,

  // edge table, written by the left side and read by the right
  output logic              table_we,
  output logic [5:0]        table_waddr,
  output logic [3:0]        table_wdata,
  output logic              table_re,
  output logic [1:0][4:0]   table_raddr,
  input  logic [1:0][3:0]   table_rdata,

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
    end else begin
      if (!ref_valid) ref_low_seen <= 1'b1;
      case (place)
        WAIT_EDGE:
          if (pair_valid && fresh_edge[3]) begin
            edge_pair  <= pair_index;
            edge_index <= fresh_edge[2:0];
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

  // Write the first edge of every pair of the count into the edge table from the arming edge
  // on, pairing the samples as the delayed pairs are paired. The table holds 64 pairs, so the
  // right side reads an entry about 32 clocks after it is written and long before it is
  // written again.
  logic       arming_edge;
  logic [5:0] pair_before;
  logic       table_on;
  logic       table_late;
  logic       table_last;
  logic       table_ready;
  logic [5:0] table_slot;
  logic [5:0] table_slot_ready;
  logic [5:0] table_pair;

  assign arming_edge = place == WAIT_EDGE && pair_valid && fresh_edge[3];

  always_ff @(posedge clk)
    if (pair_valid) pair_before <= pair_pps;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_on    <= 1'b0;
      table_late  <= 1'b0;
      table_last  <= 1'b0;
      table_ready <= 1'b0;
      table_slot  <= '0;
      table_we    <= 1'b0;
    end else begin
      table_ready <= LEFT && table_on && pair_valid;
      table_we    <= table_ready;
      if (table_ready) table_last <= table_pair[5];
      if (table_on && pair_valid) table_slot <= table_slot + 6'd1;
      if (arming_edge) begin
        table_on   <= LEFT;
        table_late <= fresh_edge[2:0] >= 3'd3;
        table_last <= fresh_edge[2:0] >= 3'd3 ? pair_pps[2] : last_pps;
        table_slot <= '0;
      end
      if (arm && !arm_seen) table_on <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (table_on && pair_valid) begin
      table_pair       <= table_late ? {pair_pps[2:0], pair_before[5:3]} : pair_before;
      table_slot_ready <= table_slot;
    end
    table_waddr <= table_slot_ready;
    table_wdata <= find_edge(table_last, table_pair);
  end

  // Keep the offset of the right arming edge from the left one in bits of the count, taken
  // a clock after sample zero from the same offset, and split the start of the window, three
  // bits earlier, into table entries and bits by a constant table. The offset is biased by 35
  // to index the table.
  logic              placed_step;
  logic signed [7:0] offset_bias;
  logic [5:0]        arming_index;
  logic signed [3:0] window_shift;
  logic [2:0]        window_rest;

  always_ff @(posedge clk) begin
    placed_step <= !LEFT && place == WAIT_REF && ref_low_seen && ref_valid && settle == 2'd3;
    offset_bias <= 8'sd35 - 8'(offset_held) - (8'(offset_held) <<< 1);
    if (placed_step) arming_index <= 6'(8'(edge_index) - 8'(ref_bit_held) + offset_bias);
  end

  function automatic logic [6:0] window_of(input logic [5:0] value);
    int start;
    int shift;
    start = int'(value) - 32;
    shift = start >= 0 ? start / 6 : -((5 - start) / 6);
    return {4'(shift), 3'(start - 6 * shift)};
  endfunction

  typedef logic [6:0] windows_t [64];

  function automatic windows_t window_table();
    for (int v = 0; v < 64; v++) window_table[v] = window_of(6'(v));
  endfunction

  localparam windows_t WINDOWS = window_table();

  always_ff @(posedge clk)
    {window_shift, window_rest} <= WINDOWS[arming_index];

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

  // compare only while the left decision of this arming holds
  logic compare_on;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) compare_on <= 1'b0;
    else        compare_on <= !LEFT && ref_valid && place == PLACED;

  // Find the edge in one clock and latch it in the next, because the edge search into the
  // counter enables does not fit one lane clock at 180 MHz.
  logic        edge_hit;
  logic        edge_late;
  logic [47:1] edge_count;
  logic        edge_step;
  logic        arm_alarm;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_last_pps <= 1'b0;
      settled      <= 1'b0;
      edge_hit     <= 1'b0;
      edge_late    <= 1'b0;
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
        edge_count   <= out_count[47:1];
      end
    end

  // Pair each right edge with the left edge of the same pulse from the edge table. An entry
  // holds bits 6k to 6k + 5 of the count's bit grid, and an unmoved pulse keeps the offset of
  // the two arming edges. The two entries read cover three bits either side of the place that
  // offset gives, and a left edge 1 or 2 bits from it is a moved edge.
  logic [2:0] hit_index;
  logic [5:0] hit_pair;
  logic       count_far;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                         count_far <= 1'b0;
    else if (!running)                  count_far <= 1'b0;
    else if (out_valid && out_count[5]) count_far <= 1'b1;

  always_ff @(posedge clk)
    if (running && out_valid) begin
      hit_index <= out_edge[2:0];
      hit_pair  <= out_count[6:1];
    end

  // split the window start into whole entries and bits, the borrow a clock ahead of the slot
  logic       split_valid;
  logic       split_borrow;
  logic [2:0] split_bit;
  logic [5:0] split_pair;
  logic [6:0] window_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) split_valid <= 1'b0;
    else        split_valid <= edge_hit && compare_on;

  always_ff @(posedge clk) begin
    split_borrow <= hit_index < window_rest;
    split_bit    <= hit_index < window_rest ? hit_index + 3'd6 - window_rest : hit_index - window_rest;
    split_pair   <= hit_pair;
  end

  assign window_slot = {1'b0, split_pair} - 7'(window_shift) - 7'(split_borrow);

  // read the entry of the window start and the one after it
  logic       look_valid;
  logic [2:0] look_bit;
  logic [5:0] look_slot;
  logic       read_valid;
  logic       read_odd;
  logic [2:0] read_bit;
  logic       data_valid;
  logic       data_odd;
  logic [2:0] data_bit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      look_valid <= 1'b0;
      table_re   <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      look_valid <= split_valid && (count_far || !window_slot[6]);
      table_re   <= look_valid;
      read_valid <= look_valid;
      data_valid <= read_valid;
    end

  always_ff @(posedge clk) begin
    look_bit       <= split_bit;
    look_slot      <= window_slot[5:0];
    table_raddr[0] <= look_slot[5:1] + 5'(look_slot[0]);
    table_raddr[1] <= look_slot[5:1];
    read_odd       <= look_slot[0];
    read_bit       <= look_bit;
    data_odd       <= read_odd;
    data_bit       <= read_bit;
  end

  // Judge each of the two entries in one clock and take the left edge nearest the unmoved
  // place in the next, the older one of two as near, because the offsets, their distances and
  // the choice in series do not fit a lane clock.
  function automatic logic [2:0] distance(input logic signed [3:0] value);
    distance = value < 0 ? 3'(-value) : 3'(value);
  endfunction

  function automatic logic off_place(input logic signed [3:0] value);
    off_place = value != 4'sd0 && value != 4'sd3 && value != -4'sd3;
  endfunction

  logic [3:0]        first_entry, second_entry;
  logic signed [3:0] first_offset, second_offset;
  logic              judge_valid;
  logic              first_in, second_in;
  logic              first_moved, second_moved;
  logic [2:0]        first_distance, second_distance;
  logic              take_second;

  assign first_entry   = data_odd ? table_rdata[1] : table_rdata[0];
  assign second_entry  = data_odd ? table_rdata[0] : table_rdata[1];
  assign first_offset  = 4'(data_bit) + 4'sd3 - 4'(first_entry[2:0]);
  assign second_offset = 4'(data_bit) - 4'sd3 - 4'(second_entry[2:0]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) judge_valid <= 1'b0;
    else        judge_valid <= data_valid;

  always_ff @(posedge clk) begin
    first_in        <= first_entry[3] && first_entry[2:0] >= data_bit;
    second_in       <= second_entry[3] && second_entry[2:0] <= data_bit;
    first_moved     <= off_place(first_offset);
    second_moved    <= off_place(second_offset);
    first_distance  <= distance(first_offset);
    second_distance <= distance(second_offset);
  end

  assign take_second = second_in && (!first_in || second_distance < first_distance);

  // Count a moved edge a clock after it is judged, from a flip-flop kept beside the counter,
  // because the edge flags sit with the pair delay and the counter with the status snapshot.
  logic edge_moved;
  logic moved_step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) edge_moved <= 1'b0;
    else        edge_moved <= judge_valid && (take_second ? second_moved : first_in && first_moved);

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) moved_step <= 1'b0;
    else        moved_step <= edge_moved;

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
