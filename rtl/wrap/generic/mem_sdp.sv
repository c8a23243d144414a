// Simple dual-port memory, one clock
module mem_sdp #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit COLLISION_FREE = 1'b0,
  // only a technology wrapper reads this choice of macro or flops
  /* verilator lint_off UNUSEDPARAM */
  parameter bit MACRO = 1'b0,
  /* verilator lint_on UNUSEDPARAM */
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             re,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] read_data;

  logic [WIDTH-1:0] store [DEPTH];

  // flag a read of the address being written when the user promised none
`ifdef VERILATOR
  if (COLLISION_FREE) begin : collision_check
    always_ff @(posedge clk)
      if (we && re && waddr == raddr)
        $error("mem_sdp: read of address %0d while it is written", waddr);
  end
`endif

  always_ff @(posedge clk) begin
    if (we) store[waddr] <= wdata;
    if (re) read_data <= store[raddr];
  end

  // add the output register, which makes the read latency two cycles
  if (OUTPUT_REG) begin : output_register
    always_ff @(posedge clk) rdata <= read_data;
  end else begin : no_output_register
    assign rdata = read_data;
  end

endmodule
