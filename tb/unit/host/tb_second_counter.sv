// Second count testbench
`timescale 1ns / 1ps

module tb_second_counter #(
  parameter longint SECOND = 125_000_000
);

  logic        clk = 1'b0, rst_n = 1'b0, pps_pin = 1'b0;
  logic [31:0] second_count;
  logic        running;
  longint      cycle = 0;
  int          passed = 0, failed = 0;

  always #4 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  second_counter #(.NOMINAL(int'(SECOND))) seconds (.clk, .rst_n, .pps_pin, .tolerance(16'd16), .second_count, .running);

  task automatic pulse_at(input longint at);
    while (cycle < at) @(posedge clk);
    #1 pps_pin = 1'b1;
    repeat (100) @(posedge clk);
    #1 pps_pin = 1'b0;
  endtask

  task automatic expect_count(input longint at, input int value, input string what);
    while (cycle < at) @(posedge clk);
    if (second_count == value) passed++;
    else begin
      failed++;
      $display("FAIL %s: second count %0d, expected %0d", what, second_count, value);
    end
    $display("[%0d s] %s: second count %0d", at / SECOND, what, second_count);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    expect_count(500, 0, "before the first pulse");
    pulse_at(1000);
    expect_count(2000, 1, "first pulse starts the count");
    pulse_at(1000 + SECOND + 3);
    expect_count(1000 + SECOND + 500, 2, "pulse 3 clocks late is accepted");
    expect_count(1000 + 2 * SECOND + 3 + 15, 2, "no fill-in inside the tolerance");
    expect_count(1000 + 2 * SECOND + 3 + 40, 3, "missing pulse is filled in");
    pulse_at(1000 + 3 * SECOND + 9 - 25);
    expect_count(1000 + 3 * SECOND + 200, 4, "early pulse inside the widened window");
    pulse_at(1000 + 3 * SECOND + SECOND / 2);
    expect_count(1000 + 3 * SECOND + SECOND / 2 + 500, 4, "extra pulse is ignored");
    pulse_at(1000 + 4 * SECOND - 16);
    expect_count(1000 + 4 * SECOND + 500, 5, "next pulse is accepted");

    // move the pulses by a third of a second, so that three of them reacquire
    pulse_at(1000 + 5 * SECOND + SECOND / 3);
    expect_count(1000 + 5 * SECOND + SECOND / 3 + 500, 6, "moved pulse is ignored after a fill-in");
    pulse_at(1000 + 6 * SECOND + SECOND / 3);
    expect_count(1000 + 6 * SECOND + SECOND / 3 + 500, 7, "second moved pulse is ignored");
    pulse_at(1000 + 7 * SECOND + SECOND / 3);
    expect_count(1000 + 7 * SECOND + SECOND / 3 + 500, 8, "third moved pulse reacquires");
    expect_count(1000 + 8 * SECOND + SECOND / 3 - 100, 8, "no fill-in after the reacquisition");
    pulse_at(1000 + 8 * SECOND + SECOND / 3 + 5);
    expect_count(1000 + 8 * SECOND + SECOND / 3 + 500, 9, "pulse after the reacquisition is accepted");
    pulse_at(1000 + 9 * SECOND + SECOND / 3 + SECOND / 100);
    pulse_at(1000 + 10 * SECOND + SECOND / 3 + SECOND / 100);
    pulse_at(1000 + 11 * SECOND + SECOND / 3 + SECOND / 100);
    expect_count(1000 + 11 * SECOND + SECOND / 3 + SECOND / 100 + 500, 12,
                 "pulses a hundredth of a second late keep the count");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
