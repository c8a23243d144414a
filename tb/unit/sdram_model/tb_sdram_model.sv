// SDRAM model bench
`timescale 1ps/1fs
module tb_sdram_model;

  // 100 MHz pin clock, inputs driven on the falling edge as the station does
  logic        clk = 1'b0;
  logic        cke = 1'b0, cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = 4'hF;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  wire  [31:0] dq;

  always #5000 clk = !clk;

  assign dq = dq_enable ? dq_out : 32'bz;

  sdram_model #(.STOP_ON_VIOLATION(1'b0), .INIT_REFRESHES(8)) u_model (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq
  );

  // sample DQ on every edge and just after the output hold time
  localparam int RING = 4096;
  longint      edge_count = 0;
  logic [31:0] at_edge [RING];
  logic [31:0] after_hold [RING];

  task automatic sample_late(input longint index);
    fork
      begin
        #2700;
        after_hold[index % RING] = dq;
      end
    join_none
  endtask

  always @(posedge clk) begin
    edge_count++;
    at_edge[edge_count % RING] = dq;
    sample_late(edge_count);
  end

  // one command on the next rising edge, returning that edge's number
  task automatic put(input string name, input int bank = 0, input int address = 0, output longint at);
    @(negedge clk);
    if (name == "ACTIVE") {cs_n, ras_n, cas_n, we_n} = 4'b0011;
    else if (name == "READ") {cs_n, ras_n, cas_n, we_n} = 4'b0101;
    else if (name == "WRITE") {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    else if (name == "BURST TERMINATE") {cs_n, ras_n, cas_n, we_n} = 4'b0110;
    else if (name == "PRECHARGE") {cs_n, ras_n, cas_n, we_n} = 4'b0010;
    else if (name == "AUTO REFRESH") {cs_n, ras_n, cas_n, we_n} = 4'b0001;
    else if (name == "LOAD MODE REGISTER") {cs_n, ras_n, cas_n, we_n} = 4'b0000;
    else if (name == "NOP") {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    else {cs_n, ras_n, cas_n, we_n} = 4'b1111;
    ba = 2'(bank);
    a  = 13'(address);
    at = edge_count + 1;
  endtask

  task automatic command(input string name, input int bank = 0, input int address = 0);
    longint at;
    put(name, bank, address, at);
  endtask

  task automatic idle(input int clocks);
    for (int i = 0; i < clocks; i++) command("NOP");
  endtask

  task automatic idle_us(input real us);
    idle(int'(us * 100.0));
  endtask

  // mode register words
  function automatic int mode(input int length_code, input int latency, input bit single = 1'b0);
    return (int'(single) << 9) | (latency << 4) | length_code;
  endfunction

  // power-up of the contract: 200 us of NOP, PRECHARGE ALL, eight AUTO REFRESH, LOAD MODE REGISTER
  task automatic power_up(input int mode_word, input int refreshes = 8, input real wait_us = 200.5);
    idle(4);
    @(negedge clk) cke = 1'b1;
    idle_us(wait_us);
    command("PRECHARGE", 0, 1 << 10);
    idle(2);
    for (int i = 0; i < refreshes; i++) begin
      command("AUTO REFRESH");
      idle(7);
    end
    command("LOAD MODE REGISTER", 0, mode_word);
    idle(2);
  endtask

  // burst data and expected words, in arrays because Icarus takes no queue arguments
  logic [31:0] data [64];
  logic [3:0]  masks [64];
  logic [31:0] expected [64];

  function automatic logic [31:0] pattern(input int seed);
    return 32'h9E37_79B9 * (seed + 1) ^ (seed << 7);
  endfunction

  task automatic fill(input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      data[i]     = pattern(seed + i);
      expected[i] = data[i];
      masks[i]    = 4'h0;
    end
  endtask

  // write a burst with data from the WRITE edge on, DQM per word
  task automatic write_burst(input int bank, input int column, input int count, input bit auto = 1'b0);
    longint at;
    put("WRITE", bank, column | (int'(auto) << 10), at);
    dq_enable = 1'b1;
    dq_out    = data[0];
    dqm       = masks[0];
    for (int i = 1; i < count; i++) begin
      command("NOP");
      dq_out = data[i];
      dqm    = masks[i];
    end
    command("NOP");
    dq_enable = 1'b0;
    dqm       = 4'hF;
    for (int i = 0; i < 64; i++) masks[i] = 4'h0;
  endtask

  task automatic write_word(input int bank, input int column, input logic [31:0] word);
    data[0] = word;
    write_burst(bank, column, 1);
  endtask

  int errors = 0;
  int checked = 0;
  bit plant = 1'b0;

  // compare words read on consecutive edges with the expected ones
  task automatic check_words(input longint first, input int count, input int offset = 0);
    for (int i = 0; i < count; i++) begin
      checked++;
      if (at_edge[(first + i) % RING] !== (plant && checked == 1 ? ~expected[offset + i] : expected[offset + i])) begin
        errors++;
        if (errors <= 10)
          $display("tb_sdram_model: word %0d of the burst read %08x at edge %0d, expected %08x", i,
                   at_edge[(first + i) % RING], first + i, expected[offset + i]);
      end
      // data must be gone one output hold time after its edge
      if (after_hold[(first + i) % RING] === expected[offset + i]) begin
        errors++;
        if (errors <= 10)
          $display("tb_sdram_model: word %0d still valid 2.7 ns after its edge", i);
      end
    end
  endtask

  // read a burst with every word unmasked
  task automatic read_burst(input int bank, input int column, input int count, input int latency = 3,
                            input bit auto = 1'b0, input int extra = 0);
    longint at;
    put("READ", bank, column | (int'(auto) << 10), at);
    dqm = 4'h0;
    idle(latency + count + 1 + extra);
    dqm = 4'hF;
    check_words(at + latency, count);
  endtask

  // legal traffic in every mode
  task automatic legal();
    longint at;

    power_up(mode(3, 3));

    // eight-word bursts in each bank, with and without auto precharge
    for (int bank = 0; bank < 4; bank++) begin
      command("ACTIVE", bank, 100 + bank);
      idle(1);
      fill(8, 8 * bank);
      write_burst(bank, 8, 8, bank[0]);
      idle(3);
      if (!bank[0]) begin
        command("PRECHARGE", bank);
        idle(1);
      end
      command("ACTIVE", bank, 100 + bank);
      idle(1);
      read_burst(bank, 8, 8);
      for (int i = 0; i < 8; i++) expected[i] = data[(i + 4) % 8];
      read_burst(bank, 12, 8);
      command("PRECHARGE", bank);
      idle(1);
    end

    // byte masks on write and read
    command("ACTIVE", 2, 7);
    idle(1);
    for (int i = 0; i < 8; i++) data[i] = {4{4'(i + 1), 4'(i + 1)}};
    write_burst(2, 0, 8);
    for (int i = 0; i < 8; i++) data[i] = {4{4'(i + 10), 4'(i + 10)}};
    masks[1] = 4'h1;
    masks[2] = 4'h3;
    masks[3] = 4'hF;
    masks[6] = 4'h8;
    write_burst(2, 0, 8);
    expected[0] = 32'hAAAAAAAA;
    expected[1] = 32'hBBBBBB22;
    expected[2] = 32'hCCCC3333;
    expected[3] = 32'h44444444;
    expected[4] = 32'hEEEEEEEE;
    expected[5] = 32'hFFFFFFFF;
    expected[6] = 32'h77000000;
    expected[7] = 32'h11111111;
    idle(2);
    read_burst(2, 0, 8);

    // a write that interrupts a read, with the read data masked two clocks ahead
    put("READ", 2, 0, at);
    dqm = 4'h0;
    idle(2);
    dqm = 4'hF;
    idle(1);
    data[0] = 32'h01020304;
    data[1] = 32'h05060708;
    write_burst(2, 8, 2);
    check_words(at + 3, 1);
    idle(2);

    // a read that interrupts a read, and a write after masked read data
    put("READ", 2, 0, at);
    dqm = 4'h0;
    command("READ", 2, 8);
    idle(3);
    dqm = 4'hF;
    idle(3);
    expected[1] = 32'h01020304;
    expected[2] = 32'h05060708;
    check_words(at + 3, 3);
    write_word(2, 16, 32'h0BADCAFE);
    command("NOP");
    expected[0] = 32'h0BADCAFE;
    read_burst(2, 16, 1);
    command("PRECHARGE", 0, 1 << 10);
    idle(1);
    command("AUTO REFRESH");
    idle(7);

    // burst lengths 1, 2 and 4, CAS latency 2
    for (int code = 0; code < 3; code++) begin
      command("LOAD MODE REGISTER", 0, mode(code, 2));
      idle(2);
      command("ACTIVE", 1, 8000 + code);
      idle(1);
      fill(1 << code, 100 * code);
      write_burst(1, 4 * code, 1 << code);
      idle(1);
      read_burst(1, 4 * code, 1 << code, 2);
      command("PRECHARGE", 1);
      idle(1);
    end

    // full page write across the end of the row, stopped by BURST TERMINATE
    command("LOAD MODE REGISTER", 0, mode(7, 3));
    idle(2);
    command("ACTIVE", 3, 8191);
    idle(1);
    fill(20, 500);
    write_burst(3, 500, 20);
    command("BURST TERMINATE");
    idle(1);
    put("READ", 3, 500, at);
    dqm = 4'h0;
    idle(19);
    command("BURST TERMINATE");
    idle(4);
    dqm = 4'hF;
    check_words(at + 3, 20);
    idle(1);
    put("READ", 3, 0, at);
    dqm = 4'h0;
    idle(3);
    command("PRECHARGE", 3);
    idle(4);
    dqm = 4'hF;
    check_words(at + 3, 4, 12);

    // single-location writes with full page reads
    command("LOAD MODE REGISTER", 0, mode(7, 3, 1'b1));
    idle(2);
    command("ACTIVE", 0, 4096);
    idle(1);
    write_word(0, 510, 32'hC0FFEE00);
    write_word(0, 511, 32'hC0FFEE01);
    idle(1);
    put("READ", 0, 510, at);
    dqm = 4'h0;
    idle(1);
    command("BURST TERMINATE");
    idle(4);
    dqm = 4'hF;
    expected[0] = 32'hC0FFEE00;
    expected[1] = 32'hC0FFEE01;
    check_words(at + 3, 2);
    command("PRECHARGE", 0);
    idle(2);

    // refresh at the usual interval for a while, rows open in between
    command("LOAD MODE REGISTER", 0, mode(3, 3));
    idle(2);
    for (int i = 0; i < 20; i++) begin
      command("AUTO REFRESH");
      idle(7);
      command("ACTIVE", i % 4, i);
      idle(4);
      command("PRECHARGE", i % 4);
      idle_us(7.6);
    end

    // data still there after the refreshes
    command("ACTIVE", 2, 7);
    idle(1);
    expected[0] = 32'h0BADCAFE;
    read_burst(2, 16, 1, 3, 1'b1, 7);
    idle(4);
    $display("tb_sdram_model: %0d words read back, %0d errors", checked, errors);
  endtask

  // the 64 ms rule at full length: every refresh 7.9 us apart
  task automatic refresh_interval(input real gap_us, input real total_ms);
    power_up(mode(3, 3));
    for (int i = 0; i < int'(total_ms * 1000.0 / gap_us); i++) begin
      command("AUTO REFRESH");
      idle(int'(gap_us * 100.0) - 1);
    end
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) $fatal(1, "tb_sdram_model: +case is required");
    plant = $test$plusargs("plant");
    $display("tb_sdram_model: case %s", name);
    if (name == "legal") legal();
    else if (name == "refresh legal") refresh_interval(7.8, 64.2);
    else if (name == "refresh 64 ms") refresh_interval(7.9, 64.2);

    else if (name == "tRCD") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      command("READ", 0, 0);
      idle(12);
    end else if (name == "tRP") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(4);
      command("PRECHARGE", 0);
      command("ACTIVE", 0, 6);
      idle(8);
    end else if (name == "tRAS min") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      command("PRECHARGE", 0);
      idle(8);
    end else if (name == "tRAS max") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle_us(100.5);
      command("PRECHARGE", 0);
      idle(8);
    end else if (name == "tRC") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      command("PRECHARGE", 0);
      idle(1);
      command("ACTIVE", 0, 6);
      idle(8);
    end else if (name == "tRFC") begin
      power_up(mode(3, 3));
      command("AUTO REFRESH");
      idle(2);
      command("ACTIVE", 1, 5);
      idle(8);
    end else if (name == "tWR") begin
      power_up(mode(0, 3));
      command("ACTIVE", 0, 5);
      idle(4);
      command("WRITE", 0, 0);
      dq_enable = 1'b1;
      dq_out    = 32'h12345678;
      dqm       = 4'h0;
      command("PRECHARGE", 0);
      dq_enable = 1'b0;
      dqm       = 4'hF;
      idle(8);
    end else if (name == "tRRD") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      command("ACTIVE", 1, 5);
      idle(8);
    end else if (name == "tMRD") begin
      power_up(mode(3, 3));
      command("LOAD MODE REGISTER", 0, mode(2, 3));
      command("ACTIVE", 0, 5);
      idle(8);
    end else if (name == "power-up wait") begin
      power_up(mode(3, 3), 8, 150.0);
      idle(8);
    end else if (name == "power-up order") begin
      idle(4);
      @(negedge clk) cke = 1'b1;
      idle_us(200.5);
      command("ACTIVE", 0, 5);
      idle(8);
    end else if (name == "power-up refreshes") begin
      power_up(mode(3, 3), 7);
      idle(8);
    end else if (name == "read/write to idle bank") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      command("READ", 1, 0);
      idle(12);
    end else if (name == "active to open bank") begin
      power_up(mode(3, 3));
      command("ACTIVE", 2, 5);
      idle(8);
      command("ACTIVE", 2, 6);
      idle(8);
    end else if (name == "banks not idle") begin
      power_up(mode(3, 3));
      command("ACTIVE", 3, 5);
      idle(8);
      command("AUTO REFRESH");
      idle(8);
    end else if (name == "read to write contention") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      dqm = 4'h0;
      command("READ", 0, 0);
      idle(2);
      fill(4, 1);
      write_burst(0, 8, 4);
      idle(8);
    end else if (name == "auto precharge burst interrupted") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      dqm = 4'h0;
      command("READ", 0, 1 << 10);
      idle(1);
      command("BURST TERMINATE");
      idle(12);
    end else if (name == "full page with auto precharge") begin
      power_up(mode(7, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      fill(2, 1);
      write_burst(0, 0, 2, 1'b1);
      command("BURST TERMINATE");
      idle(8);
    end else if (name == "mode register") begin
      power_up(mode(3, 5));
      idle(8);
    end else if (name == "CKE low while active") begin
      power_up(mode(3, 3));
      command("ACTIVE", 0, 5);
      idle(2);
      @(negedge clk) cke = 1'b0;
      idle(4);
    end else if (name == "tIS") begin
      power_up(mode(3, 3));
      idle(2);
      @(negedge clk);
      #4000 {cs_n, ras_n, cas_n, we_n} = 4'b0011;
      @(negedge clk) {cs_n, ras_n, cas_n, we_n} = 4'b0111;
      idle(8);
    end else if (name == "write data setup") begin
      power_up(mode(0, 3));
      command("ACTIVE", 0, 5);
      idle(4);
      command("WRITE", 0, 0);
      dqm = 4'h0;
      #4000 dq_enable = 1'b1;
      dq_out = 32'h5A5A5A5A;
      command("NOP");
      dq_enable = 1'b0;
      dqm       = 4'hF;
      idle(8);
    end else if (name == "unknown input") begin
      power_up(mode(3, 3));
      @(negedge clk) cs_n = 1'bx;
      idle(8);
    end else if (name == "tIH") begin
      power_up(mode(3, 3));
      command("ACTIVE", 1, 5);
      @(posedge clk);
      #500 a = 13'h1FFF;
      idle(8);
    end else $fatal(1, "tb_sdram_model: unknown case %s", name);
    $display("tb_sdram_model: case %s done at %0.1f us", name, $realtime / 1.0e6);
    $finish;
  end

endmodule
