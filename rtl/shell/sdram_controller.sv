// SDR SDRAM controller
module sdram_controller #(
  parameter int INIT_CLOCKS    = 20100,
  parameter int REFRESH_CLOCKS = 750,
  parameter int INIT_REFRESHES = 8,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RFC          = 7,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  parameter int CAS_LATENCY    = 3,
  parameter int READ_RETURN    = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // access port, one word a request
  input  logic        port_valid,
  input  logic        port_write,
  input  logic [23:0] port_address,
  input  logic [31:0] port_wdata,
  output logic        port_accept,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        initialized,

  // toward the pin registers
  output logic        pin_cke,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n,
  output logic [1:0]  pin_ba,
  output logic [12:0] pin_a,
  output logic        pin_dqm,
  output logic [31:0] pin_dq_out,
  output logic        pin_dq_oe,
  input  logic [31:0] pin_dq_in
);

  // command codes as {ras_n, cas_n, we_n}
  localparam logic [2:0] NOP       = 3'b111;
  localparam logic [2:0] ACTIVE    = 3'b011;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] MODE      = 3'b000;

  // burst length 1, sequential, CAS latency 3, programmed write bursts
  localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

  typedef enum logic [2:0] {POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN} phase_t;

  phase_t      phase;
  logic [14:0] init_count;
  logic [3:0]  refreshes;
  logic [3:0]  wait_count;
  logic        waited;
  logic [2:0]  ras_count;
  logic [1:0]  write_count;
  logic [9:0]  refresh_count;
  logic        refresh_due;
  logic        row_open;
  logic [1:0]  open_bank;
  logic [12:0] open_row;
  logic [READ_RETURN-1:0] reads;
  logic        reads_busy;
  logic        running;

  // split the word address into row, bank and column
  logic [12:0] port_row;
  logic [1:0]  port_bank;
  logic [8:0]  port_column;
  logic        row_hit;
  logic        may_close;
  logic [2:0]  command;
  logic [12:0] address;
  logic [1:0]  bank;
  logic        issue_read;
  logic        precharge, refresh, mode, activate, issue_write;

  assign port_column = port_address[8:0];
  assign port_bank   = port_address[10:9];
  assign port_row    = port_address[23:11];
  assign may_close   = ras_count == 3'd0 && write_count == 2'd0;

  // Compare the row a clock ahead, and only while a request is offered. The comparison is
  // stale for one clock after ACTIVE or PRECHARGE, after a write to the last column of a row,
  // when the port changes between writes and reads and in the clock in which a request
  // appears, and no command is decided on it then. A read address comes from the host clock
  // and may still be settling on the edge at which its synchronized request rises.
  logic hit_q, row_end, port_write_q, port_valid_q, row_changed, hit_known;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hit_q        <= 1'b0;
      row_end      <= 1'b0;
      port_write_q <= 1'b0;
      port_valid_q <= 1'b0;
      row_changed  <= 1'b0;
    end else begin
      hit_q        <= port_valid && row_open && port_bank == open_bank && port_row == open_row;
      row_end      <= port_accept && port_write && port_column == 9'h1FF;
      port_write_q <= port_write;
      port_valid_q <= port_valid;
      row_changed  <= activate || precharge;
    end

  assign hit_known = !row_end && !row_changed && port_valid_q && port_write == port_write_q;
  assign row_hit   = hit_q;

  // Decide whether a write or a read would be taken from registers alone, so that the
  // accept is one gate after port_valid and port_write. The trace capture's stop
  // decision follows the accept within the same clock.
  logic open_ready, write_ready, read_ready;

  assign open_ready  = waited && running && !refresh_due && !row_end && !row_changed && row_hit;
  assign write_ready = open_ready && port_write_q && !reads_busy;
  assign read_ready  = open_ready && !port_write_q;
  assign port_accept = port_valid && (port_write ? write_ready : read_ready);

  // decide the command of this clock

  always_comb begin
    command     = NOP;
    address     = port_row;
    bank        = port_bank;
    issue_read  = 1'b0;
    issue_write = 1'b0;
    precharge   = 1'b0;
    refresh     = 1'b0;
    mode        = 1'b0;
    activate    = 1'b0;

    if (waited)
      case (phase)
        INIT_PRECHARGE: begin
          command   = PRECHARGE;
          address   = 13'h0400;
          precharge = 1'b1;
        end
        INIT_REFRESH: begin
          command = REFRESH;
          refresh = 1'b1;
        end
        INIT_MODE: begin
          command = MODE;
          mode    = 1'b1;
          address = MODE_WORD;
          bank    = 2'd0;
        end
        RUN:
          if (port_accept) begin
            command     = port_write ? WRITE : READ;
            address     = {4'd0, port_column};
            issue_read  = !port_write;
            issue_write = port_write;
          end else if (refresh_due || (port_valid && hit_known && !row_hit)) begin
            // close the row first, then refresh or open the next row
            if (row_open) begin
              if (may_close) begin
                command   = PRECHARGE;
                address   = 13'h0400;
                precharge = 1'b1;
              end
            end else if (refresh_due) begin
              command = REFRESH;
              refresh = 1'b1;
            end else begin
              command  = ACTIVE;
              activate = 1'b1;
            end
          end
        default: ;
      endcase
  end

  // sequence, timers and open row
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= POWER_UP;
      init_count    <= 15'(INIT_CLOCKS - 1);
      refreshes     <= '0;
      wait_count    <= '0;
      waited        <= 1'b0;
      ras_count     <= '0;
      write_count   <= '0;
      refresh_count <= 10'(REFRESH_CLOCKS - 1);
      refresh_due   <= 1'b0;
      row_open      <= 1'b0;
      open_bank     <= '0;
      open_row      <= '0;
      reads         <= '0;
      reads_busy    <= 1'b0;
      running       <= 1'b0;
      initialized   <= 1'b0;
    end else begin
      reads      <= {reads[READ_RETURN-2:0], issue_read};
      reads_busy <= |{reads[READ_RETURN-2:0], issue_read};

      if (ras_count != 3'd0)   ras_count   <= ras_count - 1'b1;
      if (write_count != 2'd0) write_count <= write_count - 1'b1;

      // count the power-up wait, then pace the commands
      if (phase == POWER_UP) begin
        init_count <= init_count - 1'b1;
        if (init_count == 15'd0) begin
          phase  <= INIT_PRECHARGE;
          waited <= 1'b1;
        end
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 1'b1;
        waited     <= wait_count == 4'd1;
      end

      // Refresh timer runs once initialized. Issued within a few clocks of the request,
      // so the interval stays well below 7.8 us.
      if (initialized) begin
        refresh_count <= refresh_count - 1'b1;
        if (refresh_count == 10'd0) begin
          refresh_count <= 10'(REFRESH_CLOCKS - 1);
          refresh_due   <= 1'b1;
        end
      end

      // Update the timers from the decision flags rather than the command code, which
      // saves the decode of the command in every enable.
      case (1'b1)
        precharge: begin
          row_open   <= 1'b0;
          wait_count <= 4'(T_RP - 1);
          waited     <= T_RP == 1;
          if (phase == INIT_PRECHARGE) phase <= INIT_REFRESH;
        end
        refresh: begin
          wait_count <= 4'(T_RFC - 1);
          waited     <= T_RFC == 1;
          if (phase == RUN) refresh_due <= 1'b0;
          if (phase == INIT_REFRESH) begin
            refreshes <= refreshes + 1'b1;
            if (refreshes == 4'(INIT_REFRESHES - 1)) phase <= INIT_MODE;
          end
        end
        mode: begin
          wait_count <= 4'(T_MRD - 1);
          waited     <= T_MRD == 1;
          phase      <= RUN;
          running    <= 1'b1;
        end
        activate: begin
          row_open   <= 1'b1;
          open_bank  <= port_bank;
          open_row   <= port_row;
          ras_count  <= 3'(T_RAS - 1);
          wait_count <= 4'(T_RCD - 1);
          waited     <= T_RCD == 1;
        end
        issue_write: write_count <= 2'(T_WR - 1);
        default: ;
      endcase

      if (phase == RUN && waited) initialized <= 1'b1;
    end

  // Register every pin signal once here and again in the I/O cell. The data bus is
  // driven between reads, so a write never waits for the output enable, and released
  // from the clock of a READ until the SDRAM has let go of it. The reset of these
  // registers is synchronous, so that a reset asserted at any moment changes the pins
  // only on a clock edge, clear of the SDRAM's hold time.
  always_ff @(posedge clk)
    if (!rst_n) begin
      pin_cke   <= 1'b0;
      pin_ras_n <= 1'b1;
      pin_cas_n <= 1'b1;
      pin_we_n  <= 1'b1;
      pin_ba    <= '0;
      pin_a     <= '0;
      pin_dqm   <= 1'b1;
      pin_dq_oe <= 1'b0;
    end else begin
      pin_cke                         <= 1'b1;
      {pin_ras_n, pin_cas_n, pin_we_n} <= command;
      pin_ba                          <= bank;
      pin_a                           <= address;
      pin_dqm                         <= !initialized;
      pin_dq_oe                       <= initialized && !issue_read && !reads_busy;
    end

  always_ff @(posedge clk) pin_dq_out <= port_wdata;

  // take the word of a READ from the input register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= reads[READ_RETURN-1];

  always_ff @(posedge clk) read_data <= pin_dq_in;

endmodule
