// Trace capture and SDRAM controller testbench
`timescale 1ps/1fs
module tb_sdram #(
  parameter realtime INPUT_DELAY = 5.8ns
);

  // clocks, the pin clock 187.5 degrees after the SDRAM clock as in clock_gen
  realtime core_period  = 16.667ns;
  realtime host_period  = 8ns;
  realtime sdram_period = 10ns;
  realtime pin_phase    = 5.2083ns;

  logic core_clk = 1'b0, host_clk = 1'b0, sdram_clk = 1'b0, pin_clk = 1'b0;

  always #(core_period / 2) core_clk = !core_clk;
  always #(host_period / 2) host_clk = !host_clk;
  always #(sdram_period / 2) sdram_clk = !sdram_clk;

  initial begin
    #(pin_phase);
    forever #(sdram_period / 2) pin_clk = !pin_clk;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %0t ps: %s", $realtime, what);
    end
  endtask

  // resets
  logic host_async = 1'b0, sdram_async = 1'b0, core_async = 1'b0;
  logic host_rst_n, sdram_rst_n, core_rst_n;

  shell_reset_sync u_host_reset  (.clk(host_clk),  .async_rst_n(host_async),  .rst_n(host_rst_n));
  shell_reset_sync u_sdram_reset (.clk(sdram_clk), .async_rst_n(sdram_async && host_rst_n), .rst_n(sdram_rst_n));
  shell_reset_sync u_core_reset  (.clk(core_clk),  .async_rst_n(core_async && host_rst_n), .rst_n(core_rst_n));

  // probe words count core clocks
  logic [31:0] count = '0;
  logic [31:0] probe;
  logic        probe_trigger = 1'b0;
  logic        trigger_request = 1'b0;
  logic [31:0] trigger_count = '0;

  always_ff @(posedge core_clk) begin
    count         <= count + 1'b1;
    probe         <= count;
    probe_trigger <= trigger_request;
    if (trigger_request) begin
      trigger_count   <= count;
      trigger_request <= 1'b0;
    end
  end

  // register side as the register bus drives it
  logic [1:0]  control = '0;
  logic        start = 1'b0;
  logic [23:0] post = '0;
  logic        stop;
  logic [5:0]  status;
  logic [23:0] pointer;
  logic [31:0] overflows, trigger;
  logic        rd_req = 1'b0, rd_ack, rd_ok;
  logic [23:0] rd_addr = '0;
  logic [31:0] rd_data;
  logic        writing = 1'b0;

  always @(posedge host_clk)
    if (stop && !writing) control[0] <= 1'b0;

  // design
  logic        cke, ras_n, cas_n, we_n, dqm, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [31:0] dq_out, dq_in;
  wire  [31:0] sdram_dq;
  logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;

  trace_capture dut (
    .core_clk, .core_rst_n, .probe, .probe_trigger,
    .sdram_clk, .sdram_rst_n,
    .host_clk, .host_rst_n, .control, .start, .post, .stop, .status, .pointer, .overflows, .trigger,
    .rd_req, .rd_addr, .rd_ack, .rd_ok, .rd_data,
    .pin_cke(cke), .pin_ras_n(ras_n), .pin_cas_n(cas_n), .pin_we_n(we_n), .pin_ba(ba), .pin_a(a),
    .pin_dqm(dqm), .pin_dq_out(dq_out), .pin_dq_oe(dq_oe), .pin_dq_in(dq_in)
  );

  sdram_pins #(.INPUT_DELAY(INPUT_DELAY)) pins (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .clk_pin(pin_clk),
    .cke, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk(sdram_clk_pin), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_part memory (
    .clk(sdram_clk_pin), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // count the probe words offered to the FIFO since the last start
  int offered = 0;

  always @(posedge core_clk)
    if (dut.enable) offered++;

  // the station never drives the data bus while the SDRAM does
  always @(posedge sdram_clk)
    if (memory.driving && dq_oe) check(1'b0, "data bus driven from both ends");

  // register accesses
  task automatic write_control(input logic [1:0] value);
    @(posedge host_clk);
    if (value[0] && !control[0]) offered = 0;
    writing <= 1'b1;
    start   <= value[0] && !control[0];
    control <= value;
    @(posedge host_clk);
    writing <= 1'b0;
    start   <= 1'b0;
    repeat (4) @(posedge host_clk);
  endtask

  task automatic read_word(input int n, output logic ok, output logic [31:0] value);
    @(posedge host_clk);
    rd_req  <= 1'b1;
    rd_addr <= 24'(n);
    @(posedge host_clk);
    rd_req <= 1'b0;
    for (int i = 0; i < 1023 && !rd_ack; i++) @(posedge host_clk);
    ok    = rd_ack && rd_ok;
    value = rd_data;
    if (!rd_ack) check(1'b0, $sformatf("read of word %0d timed out", n));
    @(posedge host_clk);
  endtask

  // Delay the read address into the SDRAM domain as a routed path within the bound of its
  // crossing can, while the request toggle arrives at once. Only the bank case applies it.
  realtime     address_delay = 0;
  logic [23:0] address_late = '0;

  always @(posedge host_clk)
    if (rd_req && status[5] && !status[0]) begin
      automatic logic [23:0] address = rd_addr;
      fork
        begin
          #(address_delay);
          address_late = address;
        end
      join_none
    end

  // read a word whose request is taken on a host edge a given time before an SDRAM clock edge
  task automatic read_word_before(input int n, input realtime lead, output logic ok, output logic [31:0] value);
    longint edge_ps, period_ps;
    period_ps = longint'(sdram_period / 1ps);
    do begin
      @(posedge host_clk);
      edge_ps = longint'($realtime / 1ps) + longint'(host_period / 1ps);
    end while (period_ps - (edge_ps - longint'(sdram_period / 2 / 1ps)) % period_ps != longint'(lead / 1ps));

    // drive the request clear of the edges, so the host edge that takes it is the chosen one
    #1ns;
    rd_req  = 1'b1;
    rd_addr = 24'(n);
    @(posedge host_clk);
    #1ns;
    rd_req = 1'b0;
    for (int i = 0; i < 1023 && !rd_ack; i++) @(posedge host_clk);
    ok    = rd_ack && rd_ok;
    value = rd_data;
    if (!rd_ack) check(1'b0, $sformatf("read of word %0d timed out", n));
    @(posedge host_clk);
  endtask

  task automatic wait_idle(input string what);
    int clocks = 0;
    while (status[0] && clocks < 200000) begin
      @(posedge host_clk);
      clocks++;
    end
    check(!status[0], {what, ": capture went idle"});
  endtask

  task automatic wait_ready(input string what);
    int clocks = 0;
    while (!status[5] && clocks < 50000) begin
      @(posedge host_clk);
      clocks++;
    end
    check(status[5], {what, ": SDRAM ready"});
  endtask

  // read back words first .. first + length - 1 and check that they count up
  task automatic check_words(input int first, input int length, input logic [31:0] first_value,
                             input bit gaps, output int lost, input string what);
    logic        ok;
    logic [31:0] value, previous;
    int          bad = 0;
    lost = 0;
    for (int i = 0; i < length; i++) begin
      read_word((first + i) % (1 << 24), ok, value);
      if (!ok) bad++;
      else if (i == 0 && !gaps && value != first_value) bad++;
      else if (i > 0 && (gaps ? value <= previous : value != previous + 1)) begin
        bad++;
        if (bad < 4) $display("  word %0d reads %h after %h", first + i, value, previous);
      end
      if (i > 0 && gaps && value > previous) lost += int'(value - previous - 1);
      previous = value;
    end
    check(bad == 0, $sformatf("%s: %0d words from %0d read back in order (%0d bad)", what, length, first, bad));
  endtask

  logic        ok;
  logic [31:0] value, newest;
  int          lost;
  int          stop_count;
  string       test_case = "all";

  initial begin
    if ($value$plusargs("case=%s", test_case)) ;
    if (test_case == "overflow") core_period = 8ns;
    $display("tb_sdram: case %s, core clock period %0.2f ns", test_case, core_period / 1ns);

    #100ns host_async = 1'b1;
    core_async  = 1'b1;
    sdram_async = 1'b1;

    // a read in the first clocks after reset is refused
    repeat (20) @(posedge host_clk);
    read_word(0, ok, value);
    check(!ok, "read stop_count the SDRAM is initialized is refused");
    check(status == 6'b000000, $sformatf("status after reset is %b", status));

    $display("tb_sdram: power-up, 200 us");
    wait_ready("power-up");

    if (test_case == "all") begin
      // capture runs, readout is refused, capture stops on command
      $display("tb_sdram: capture and stop on command");
      write_control(2'b01);
      check(status[0], "busy while capture runs");
      read_word(0, ok, value);
      check(!ok, "read while capture runs is refused");
      repeat (3000) @(posedge core_clk);
      stop_count = int'(count);
      write_control(2'b00);
      wait_idle("stop on command");
      check(pointer > 24'd2900 && pointer < 24'd3200, $sformatf("pointer %0d after 3,000 core clocks", pointer));
      check(overflows == 0 && status[4:1] == 4'b0000, $sformatf("status %b, %0d overflows", status, overflows));
      read_word(int'(pointer) - 1, ok, value);
      check(ok && int'(value) - stop_count < 8, $sformatf("last word %0d, stop written at count %0d", value, stop_count));
      read_word(0, ok, value);
      check_words(0, int'(pointer), value, 1'b0, lost, "stop on command");

      // stop on trigger, CAPTURE_POST words after the trigger word
      $display("tb_sdram: stop on trigger");
      post = 24'd1000;
      write_control(2'b11);
      check(pointer == 0 && trigger == 0, "a start clears the pointer and trigger");
      repeat (2500) @(posedge core_clk);
      trigger_request = 1'b1;
      wait_idle("stop on trigger");
      repeat (10) @(posedge host_clk);
      check(control[0] == 1'b0, "run bit clears itself after the stop on trigger");
      check(status[3] && trigger[31], $sformatf("trigger stop seen, status %b, trigger %h", status, trigger));
      check(pointer == trigger[23:0] + 24'd1001, $sformatf("pointer %0d = trigger %0d + 1,001", pointer, trigger[23:0]));
      read_word(int'(trigger[23:0]), ok, value);
      check(ok && value == trigger_count, $sformatf("trigger word %0d, trigger at count %0d", value, trigger_count));
      check_words(int'(trigger[23:0]) - 100, 1101, trigger_count - 100, 1'b0, lost, "stop on trigger");

      // stop on trigger with no words after it
      $display("tb_sdram: stop on trigger, CAPTURE_POST 0");
      post = 24'd0;
      write_control(2'b11);
      repeat (700) @(posedge core_clk);
      trigger_request = 1'b1;
      wait_idle("stop on trigger, no post");
      read_word(int'(pointer) - 1, ok, value);
      check(pointer == trigger[23:0] + 24'd1 && value == trigger_count,
            $sformatf("last word %0d is the trigger word %0d", value, trigger_count));

      // a core reset in mid-capture stops the words and nothing else
      $display("tb_sdram: core reset during capture");
      write_control(2'b01);
      repeat (1500) @(posedge core_clk);
      core_async = 1'b0;
      repeat (300) @(posedge core_clk);
      core_async = 1'b1;
      repeat (1500) @(posedge core_clk);
      write_control(2'b00);
      wait_idle("core reset");
      check(pointer > 24'd2800 && pointer < 24'd3100 && overflows == 0,
            $sformatf("pointer %0d after a core reset of 300 clocks", pointer));

      // an SDRAM-domain reset in mid-capture
      $display("tb_sdram: SDRAM reset during capture");
      write_control(2'b01);
      repeat (1000) @(posedge core_clk);
      @(posedge sdram_clk_pin);
      #0.3ns sdram_async = 1'b0;
      repeat (100) @(posedge host_clk);
      check(status[4] && !status[5] && !status[0], $sformatf("status %b during the SDRAM reset", status));
      check(control[0] == 1'b0, "run bit clears itself on an SDRAM reset");
      sdram_async = 1'b1;
      read_word(0, ok, value);
      check(!ok, "read in the first clocks after the SDRAM reset is refused");
      wait_ready("after the SDRAM reset");
      check(status[4], "SDRAM reset still flagged");
      write_control(2'b01);
      check(!status[4], "a start clears the reset flag");
      repeat (2000) @(posedge core_clk);
      write_control(2'b00);
      wait_idle("after the SDRAM reset");
      read_word(0, ok, value);
      check_words(0, int'(pointer), value, 1'b0, lost, "after the SDRAM reset");
    end

    if (test_case == "bank") begin
      // read across bank changes with the address as late as the crossing bound allows
      real         bound_ns;
      logic [31:0] first_value;
      int          pairs [4][2] = '{'{'h1FF, 'h200}, '{'h3FF, 'h400}, '{'h5FF, 'h600}, '{'h7FF, 'h800}};
      if (!$value$plusargs("crossing_ns=%f", bound_ns) || bound_ns < 1.0) begin
        $display("FAIL: no +crossing_ns with the bound of host_clk into sdram_clk_core");
        $fatal(1, "tb_sdram: FAILED");
      end
      address_delay = bound_ns * 1ns - 0.1ns;
      $display("tb_sdram: bank changes, read address %0.1f ns after its host edge, request toggle at once",
               address_delay / 1ns);
      write_control(2'b01);
      repeat (2500) @(posedge core_clk);
      write_control(2'b00);
      wait_idle("bank changes");
      read_word(0, ok, first_value);

      // take over the host's address register from its last value, word 0
      address_late = 24'd0;
      force dut.read_address = address_late;
      for (int p = 0; p < 4; p++)
        for (int lead = 1; lead < 10; lead += 2) begin
          read_word(pairs[p][0], ok, value);
          check(ok && value == first_value + pairs[p][0],
                $sformatf("word 0x%0h reads %0d, expected %0d", pairs[p][0], value, first_value + pairs[p][0]));
          read_word_before(pairs[p][1], lead * 1ns, ok, value);
          check(ok && value == first_value + pairs[p][1],
                $sformatf("word 0x%0h after 0x%0h, request %0d ns before an SDRAM edge, reads %0d, expected %0d (ok %0d)",
                          pairs[p][1], pairs[p][0], lead, value, first_value + pairs[p][1], ok));
        end
      check_words('h1F0, 32, first_value + 'h1F0, 1'b0, lost, "across the first bank change");
      release dut.read_address;
    end

    if (test_case == "overflow") begin
      // a 125 MHz core clock outruns the SDRAM, and every lost word is counted
      $display("tb_sdram: overflow with a 125 MHz core clock");
      write_control(2'b01);
      repeat (20000) @(posedge core_clk);
      write_control(2'b00);
      wait_idle("overflow");
      check(status[1] && overflows > 0, $sformatf("overflow flagged, %0d words lost", overflows));
      read_word(0, ok, value);
      check_words(0, int'(pointer), value, 1'b1, lost, "overflow");
      check(offered - int'(pointer) == int'(overflows),
            $sformatf("%0d words offered, %0d written, %0d counted lost", offered, pointer, overflows));
      check(lost <= int'(overflows), $sformatf("%0d gaps in the words, %0d counted lost", lost, overflows));
    end

    if (test_case == "wrap") begin
      // a capture longer than the SDRAM wraps, and the oldest word follows the newest
      $display("tb_sdram: capture of 2^24 + 20,000 words, 0.28 s");
      write_control(2'b01);
      repeat ((1 << 24) + 20000) @(posedge core_clk);
      write_control(2'b00);
      wait_idle("wrap");
      check(status[2] && overflows == 0, $sformatf("wrapped, status %b, %0d overflows", status, overflows));
      read_word(int'(pointer) - 1, ok, newest);
      read_word(int'(pointer), ok, value);
      check(newest - value == 32'((1 << 24) - 1), $sformatf("oldest word %0d, newest %0d", value, newest));
      check_words(int'(pointer) - 200, 200, newest - 199, 1'b0, lost, "up to the newest word");
      check_words(int'(pointer), 200, value, 1'b0, lost, "from the oldest word");
      read_word((1 << 24) - 200, ok, value);
      check_words((1 << 24) - 200, 400, value, 1'b0, lost, "across the end of the SDRAM");
    end

    $display("tb_sdram: SDRAM part model saw %0d writes, %0d reads, %0d refreshes, longest refresh gap %0.2f us",
             memory.writes, memory.reads, memory.refreshes, memory.longest_refresh_gap / 1us);
    check(memory.errors == 0, $sformatf("SDRAM part model found %0d timing or protocol errors", memory.errors));
    check(memory.refreshes > 0, "refreshes issued");
    $display("tb_sdram: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_sdram: FAILED");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #400ms;
    $fatal(1, "tb_sdram: time-out");
  end

endmodule
