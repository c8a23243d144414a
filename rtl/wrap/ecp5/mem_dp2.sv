// Simple dual-port memory, separate write and read clocks, ECP5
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

  localparam string STYLE = DEPTH <= 64 ? "distributed" : "block_ram";

  // Build a block RAM that has the output register from primitives, because yosys
  // leaves that register in the fabric behind the 5 ns clock-to-out of the array.
  // Slices stay within 18 bits, because the low half of a 36-bit read would be timed
  // by the write clock.
  localparam bit PRIMITIVE = OUTPUT_REG && STYLE == "block_ram" && DEPTH <= 16384;

  if (PRIMITIVE) begin : primitives
    ebr_block #(.WIDTH(WIDTH), .DEPTH(DEPTH)) block (
      .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .rdata
    );
  end else begin : inferred
    (* syn_ramstyle = STYLE *)
    logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge wclk)
      if (we) store[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (re) read_data <= store[raddr];
  end

  // add the output register, which makes the read latency two cycles
  if (OUTPUT_REG && !PRIMITIVE) begin : output_register
    always_ff @(posedge rclk) rdata <= read_data;
  end else if (!PRIMITIVE) begin : no_output_register
    assign rdata = read_data;
  end

endmodule
