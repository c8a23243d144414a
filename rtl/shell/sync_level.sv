// Two-flop level synchronizer
module sync_level #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta  <= {WIDTH{RESET_VALUE}};
      stage <= {WIDTH{RESET_VALUE}};
    end else begin
      meta  <= async_in;
      stage <= meta;
    end

  assign sync_out = stage;

endmodule
