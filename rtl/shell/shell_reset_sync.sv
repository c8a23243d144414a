// Shell reset synchronizer
module shell_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // assert at once, release after STAGES clocks
  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) chain <= '0;
    else              chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule
