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
  // Slices stay within 18 bits, because in the 36-bit mode the low half of a read
  // leaves on the write port and is timed by its clock.
  localparam bit PRIMITIVE = OUTPUT_REG && STYLE == "block_ram" && DEPTH <= 16384;
  localparam int SLICE = DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9 : DEPTH <= 4096 ? 4 : DEPTH <= 8192 ? 2 : 1;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  if (PRIMITIVE) begin : primitives
    logic [SLICES*SLICE-1:0] write_data, read_data_all;

    assign write_data = (SLICES*SLICE)'(wdata);
    assign rdata      = read_data_all[WIDTH-1:0];

    for (genvar i = 0; i < SLICES; i++) begin : slice
      ebr_block #(.WIDTH(SLICE), .AW(AW)) block (
        .wclk, .we, .waddr, .wdata(write_data[i*SLICE +: SLICE]),
        .rclk, .re, .raddr, .rdata(read_data_all[i*SLICE +: SLICE])
      );
    end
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
