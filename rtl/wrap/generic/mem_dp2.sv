// Simple dual-port memory, separate write and read clocks
module mem_dp2 #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REG = 1'b0,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wclk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rclk,
  input  logic             re,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] read_data;

  logic [WIDTH-1:0] store [DEPTH];

  always_ff @(posedge wclk)
    if (we) store[waddr] <= wdata;

  always_ff @(posedge rclk)
    if (re) read_data <= store[raddr];

  // add the output register, which makes the read latency two cycles
  if (OUTPUT_REG) begin : output_register
    always_ff @(posedge rclk) rdata <= read_data;
  end else begin : no_output_register
    assign rdata = read_data;
  end

endmodule
