// Coverage case bench

module bench;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic clear = 1'b0;
  logic [3:0] count;
  logic wrap;
  logic high;

  counter counter (.clk, .rst_n, .enable, .count, .wrap);
  level_flag flag (.clk, .rst_n, .level(count), .clear, .high);

  always #5 clk = ~clk;

  // count up to the wrap once, then clear the flag on request
  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    enable = 1'b1;
    repeat ($test$plusargs("long") ? 20 : 8) @(posedge clk);
    enable = 1'b0;
    clear = $test$plusargs("long");
    repeat (2) @(posedge clk);
    $display("bench: count %0d, high %0d", count, high);
    $finish;
  end
endmodule
