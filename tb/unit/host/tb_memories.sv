// ECP5 memory wrappers with the output register
module memory_check #(
  parameter int    WIDTH = 8,
  parameter int    DEPTH = 2048,
  parameter bit    DUAL  = 1'b0,
  parameter int    READS = 20000,
  parameter string NAME  = "memory"
) (
  input  logic wclk,
  input  logic rclk,
  output logic finished,
  output int   failures
);

  localparam int AW = $clog2(DEPTH);

  logic             we = 1'b0, re = 1'b0;
  logic [AW-1:0]    waddr = '0, raddr = '0;
  logic [WIDTH-1:0] wdata = '0, rdata;
  logic [WIDTH-1:0] reference [DEPTH];
  logic             filled = 1'b0;
  int               reads = 0;
  int unsigned      cycle = 0;

  if (DUAL) begin : dual
    mem_dp2 #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) dut (
      .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .rdata
    );
  end else begin : single
    mem_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1), .COLLISION_FREE(1'b1)) dut (
      .clk(wclk), .we, .waddr, .wdata, .re, .raddr, .rdata
    );
  end

  // The halves of the memory swap between writes and reads every 1,024 read cycles,
  // with a pause in the writes around each swap, so that a read never meets a write
  // of its address on the other clock.
  logic read_half;
  logic write_pause;

  assign read_half   = !cycle[10];
  assign write_pause = cycle[9:0] < 10'd16 || cycle[9:0] > 10'd1000;

  // fill every word in order, then write at random
  always @(negedge wclk) begin
    we <= 1'b0;
    if (!filled) begin
      we    <= 1'b1;
      wdata <= WIDTH'($urandom);
      waddr <= we ? waddr + 1'b1 : '0;
      if (we && waddr == AW'(DEPTH - 1)) begin
        we     <= 1'b0;
        filled <= 1'b1;
      end
    end else if ($urandom_range(1) == 1 && (!DUAL || !write_pause)) begin
      we    <= 1'b1;
      wdata <= WIDTH'($urandom);
      waddr <= AW'($urandom);
      if (DUAL) waddr[AW-1] <= !read_half;
    end
  end

  always @(posedge wclk)
    if (we) reference[waddr] <= wdata;

  // Read at random once the memory is filled, never the address written in the same
  // cycle. The read is picked a little after the edge, once the write is set.
  always @(negedge rclk) begin
    logic [AW-1:0] address;
    #0.5;
    cycle   <= cycle + 1;
    re      <= 1'b0;
    address = AW'($urandom);
    if (DUAL) address[AW-1] = read_half;
    if (filled && $urandom_range(3) != 0) begin
      if (!DUAL && we && address == waddr) address[0] = !address[0];
      re    <= 1'b1;
      raddr <= address;
    end
  end

  // the expected data, two read cycles after the address and held while no read is made
  logic [WIDTH-1:0] latch_expected, out_expected;
  logic             latch_valid = 1'b0, out_valid = 1'b0;

  always @(posedge rclk) begin
    if (re) begin
      latch_expected <= reference[raddr];
      latch_valid    <= 1'b1;
    end
    out_expected <= latch_expected;
    out_valid    <= latch_valid;
  end

  initial begin
    finished = 1'b0;
    failures = 0;
  end

  always @(negedge rclk)
    if (out_valid && !finished) begin
      reads <= reads + 1;
      if (rdata !== out_expected) begin
        failures <= failures + 1;
        if (failures < 5)
          $display("tb_memories: %s read %0h, expected %0h", NAME, rdata, out_expected);
      end
      if (reads % 10000 == 0 && reads > 0)
        $display("tb_memories: %s %0d reads compared", NAME, reads);
      if (reads == READS) finished <= 1'b1;
    end

endmodule

module tb_memories;

  logic host_clk = 1'b0, receive_clk = 1'b0;

  // the receive clock runs 50 ppm fast against the host clock, as the PHY may
  always #4.0 host_clk = !host_clk;
  always #3.9998 receive_clk = !receive_clk;

  logic [4:0] finished;
  int         failures [5];

  memory_check #(.WIDTH(8),  .DEPTH(2048), .NAME("frame store 8x2048")) frame_store (
    .wclk(host_clk), .rclk(host_clk), .finished(finished[0]), .failures(failures[0])
  );

  memory_check #(.WIDTH(32), .DEPTH(512), .NAME("response cache and master copy 32x512")) cache (
    .wclk(host_clk), .rclk(host_clk), .finished(finished[1]), .failures(failures[1])
  );

  memory_check #(.WIDTH(8),  .DEPTH(4096), .NAME("transmit slots 8x4096")) slots (
    .wclk(host_clk), .rclk(host_clk), .finished(finished[2]), .failures(failures[2])
  );

  memory_check #(.WIDTH(9),  .DEPTH(2048), .DUAL(1'b1), .NAME("receive FIFO 9x2048, two clocks")) fifo (
    .wclk(receive_clk), .rclk(host_clk), .finished(finished[3]), .failures(failures[3])
  );

  // the event memory of the core: six 2-bit slices, written on the core clock
  memory_check #(.WIDTH(12), .DEPTH(8192), .DUAL(1'b1), .NAME("event memory 12x8192, two clocks")) events (
    .wclk(receive_clk), .rclk(host_clk), .finished(finished[4]), .failures(failures[4])
  );

  initial begin
    $display("tb_memories: ECP5 wrappers against two-cycle reads");
    fork
      wait (&finished);
      #5ms;
    join_any
    if (!(&finished)) begin
      $display("tb_memories: FAIL, timed out");
      $fatal(1);
    end
    if (failures.sum() != 0) begin
      $display("tb_memories: FAIL, %0d reads differ", failures.sum());
      $fatal(1);
    end
    $display("tb_memories: PASS, every read of the five memories as expected");
    $finish;
  end

endmodule
