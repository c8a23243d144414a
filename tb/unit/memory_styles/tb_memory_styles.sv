// ECP5 memory wrappers in every style
module style_check #(
  parameter int    WIDTH = 8,
  parameter int    DEPTH = 64,
  parameter bit    DUAL = 1'b0,
  parameter bit    OUTPUT_REG = 1'b0,
  parameter bit    COLLISION_FREE = 1'b0,
  parameter bit    MACRO = 1'b0,
  parameter int    PHASES = 16,
  parameter string NAME = "memory"
) (
  input  logic wclk,
  input  logic rclk,
  output logic finished,
  output int   failures,
  output int   reads
);

  localparam int AW = $clog2(DEPTH);

  logic             we = 1'b0, re = 1'b0;
  logic [AW-1:0]    waddr = '0, raddr = '0;
  logic [WIDTH-1:0] wdata = '0, rdata;
  logic [WIDTH-1:0] reference [DEPTH];
  bit               plant;

  if (DUAL) begin : dual
    mem_dp2 #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(OUTPUT_REG)) dut (
      .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .rdata
    );
  end else begin : single
    mem_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(OUTPUT_REG), .COLLISION_FREE(COLLISION_FREE),
              .MACRO(MACRO)) dut (
      .clk(wclk), .we, .waddr, .wdata, .re, .raddr, .rdata
    );
  end

  // Writes and reads take opposite halves, which swap after a pause in both, so
  // that a read never meets a write of its address on either clock.
  initial begin
    plant = $test$plusargs("plant");
    finished = 1'b0;

    // fill every word in order
    @(negedge wclk);
    for (int a = 0; a < DEPTH; a++) begin
      we    = 1'b1;
      waddr = AW'(a);
      wdata = WIDTH'($urandom);
      @(negedge wclk);
    end
    we = 1'b0;

    // write one half at random while reading the other
    for (int phase = 0; phase < PHASES; phase++) begin
      fork
        repeat (256) begin
          we    = $urandom_range(1) == 1;
          waddr = AW'($urandom);
          waddr[AW-1] = phase[0];
          wdata = WIDTH'($urandom);
          @(negedge wclk);
        end
        repeat (256) begin
          re    = $urandom_range(3) != 0;
          raddr = AW'($urandom);
          raddr[AW-1] = !phase[0];
          @(negedge rclk);
        end
      join
      we = 1'b0;
      re = 1'b0;
      repeat (4) @(negedge wclk);
      repeat (4) @(negedge rclk);
    end
    finished = 1'b1;
  end

  // A planted run drops one write from the reference, to show that the compare fails.
  always @(posedge wclk)
    if (we && !(plant && waddr == AW'(DEPTH - 1) && !finished)) reference[waddr] <= wdata;

  // expected data, one read cycle after the address, two with the output register
  logic [WIDTH-1:0] first_expected, second_expected;
  logic             first_valid = 1'b0, second_valid = 1'b0;

  always @(posedge rclk) begin
    if (re) begin
      first_expected <= reference[raddr];
      first_valid    <= 1'b1;
    end
    second_expected <= first_expected;
    second_valid    <= first_valid;
  end

  initial begin
    failures = 0;
    reads = 0;
  end

  always @(negedge rclk)
    if ((OUTPUT_REG ? second_valid : first_valid) && !finished) begin
      reads <= reads + 1;
      if (rdata !== (OUTPUT_REG ? second_expected : first_expected)) begin
        failures <= failures + 1;
        if (failures < 3)
          $display("tb_memory_styles: %s read %0h, expected %0h", NAME, rdata,
                   OUTPUT_REG ? second_expected : first_expected);
      end
    end

endmodule

module tb_memory_styles;

  localparam int CHECKS = 9;

  logic write_clk = 1'b0, read_clk = 1'b0;

  // the read clock of the two-clock memories runs at an unrelated rate
  always #4.0 write_clk = !write_clk;
  always #3.3 read_clk = !read_clk;

  logic [CHECKS-1:0] finished;
  int                failures [CHECKS];
  int                reads [CHECKS];

  // one clock, read-during-write bypass kept
  style_check #(.WIDTH(20), .DEPTH(512), .NAME("checked block RAM 20x512")) checked_block (
    .wclk(write_clk), .rclk(write_clk), .finished(finished[0]), .failures(failures[0]), .reads(reads[0])
  );
  style_check #(.WIDTH(32), .DEPTH(32), .OUTPUT_REG(1'b1), .NAME("checked LUT RAM 32x32, output register")) checked_lut (
    .wclk(write_clk), .rclk(write_clk), .finished(finished[1]), .failures(failures[1]), .reads(reads[1])
  );

  // one clock, collision free
  style_check #(.WIDTH(36), .DEPTH(128), .COLLISION_FREE(1'b1), .NAME("free block RAM 36x128")) free_block (
    .wclk(write_clk), .rclk(write_clk), .finished(finished[2]), .failures(failures[2]), .reads(reads[2])
  );
  style_check #(.WIDTH(4), .DEPTH(64), .COLLISION_FREE(1'b1), .NAME("free LUT RAM 4x64")) free_lut (
    .wclk(write_clk), .rclk(write_clk), .finished(finished[3]), .failures(failures[3]), .reads(reads[3])
  );
  style_check #(.WIDTH(24), .DEPTH(64), .COLLISION_FREE(1'b1), .MACRO(1'b1), .NAME("free macro 24x64")) free_macro (
    .wclk(write_clk), .rclk(write_clk), .finished(finished[4]), .failures(failures[4]), .reads(reads[4])
  );
  style_check #(.WIDTH(18), .DEPTH(1024), .OUTPUT_REG(1'b1), .COLLISION_FREE(1'b1),
                .NAME("primitive block RAM 18x1024")) primitive_block (
    .wclk(write_clk), .rclk(write_clk), .finished(finished[5]), .failures(failures[5]), .reads(reads[5])
  );

  // two clocks
  style_check #(.WIDTH(10), .DEPTH(16), .DUAL(1'b1), .OUTPUT_REG(1'b1),
                .NAME("two-clock LUT RAM 10x16, output register")) dual_lut (
    .wclk(write_clk), .rclk(read_clk), .finished(finished[6]), .failures(failures[6]), .reads(reads[6])
  );
  style_check #(.WIDTH(12), .DEPTH(256), .DUAL(1'b1), .NAME("two-clock block RAM 12x256")) dual_block (
    .wclk(write_clk), .rclk(read_clk), .finished(finished[7]), .failures(failures[7]), .reads(reads[7])
  );
  style_check #(.WIDTH(9), .DEPTH(2048), .DUAL(1'b1), .OUTPUT_REG(1'b1),
                .NAME("two-clock primitive block RAM 9x2048")) dual_primitive (
    .wclk(write_clk), .rclk(read_clk), .finished(finished[8]), .failures(failures[8]), .reads(reads[8])
  );

  // report every memory once all have finished
  initial begin
    int total;
    total = 0;
    wait (&finished);
    for (int k = 0; k < CHECKS; k++) begin
      $display("tb_memory_styles: memory %0d, %0d reads compared, %0d failed", k, reads[k], failures[k]);
      total += failures[k];
      if (reads[k] < 1000) begin
        $display("tb_memory_styles: FAIL, memory %0d compared only %0d reads", k, reads[k]);
        total++;
      end
    end
    $display("tb_memory_styles: %0d memories, %0d failed reads", CHECKS, total);
    if (total != 0) $fatal(1, "tb_memory_styles: FAIL");
    $display("tb_memory_styles: PASS");
    $finish;
  end

endmodule
