// Simple dual-port memory, one clock, ECP5
module mem_sdp #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit COLLISION_FREE = 1'b0,
  parameter bit MACRO = 1'b0,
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

  // Keep shallow memories in LUT RAM, because a DP16KD would waste 16 kbit
  // on them, unless the user asks for a memory macro to save logic.
  localparam string STYLE = DEPTH <= 64 && !MACRO ? "distributed" : "block_ram";

  // Build a block RAM that has the output register from primitives, because yosys
  // leaves that register in the fabric behind the 5 ns clock-to-out of the array.
  // A read that meets a write of its address is undefined there, so this needs
  // COLLISION_FREE.
  localparam bit PRIMITIVE = OUTPUT_REG && COLLISION_FREE && STYLE == "block_ram" && DEPTH <= 16384;

  if (PRIMITIVE) begin : primitives
    ebr_block #(.WIDTH(WIDTH), .DEPTH(DEPTH), .WIDE(1'b1)) block (
      .wclk(clk), .we, .waddr, .wdata, .rclk(clk), .re, .raddr, .rdata
    );
  end else if (COLLISION_FREE) begin : free
    // Drop the read-during-write bypass where the user promised that a read
    // never meets a write to the same address, because it costs logic on
    // every block RAM.
    (* syn_ramstyle = STYLE, no_rw_check *)
    logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge clk) begin
      if (we) store[waddr] <= wdata;
      if (re) read_data <= store[raddr];
    end
  end else begin : checked
    (* syn_ramstyle = STYLE *)
    logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge clk) begin
      if (we) store[waddr] <= wdata;
      if (re) read_data <= store[raddr];
    end
  end

  // add the output register, which makes the read latency two cycles
  if (OUTPUT_REG && !PRIMITIVE) begin : output_register
    always_ff @(posedge clk) rdata <= read_data;
  end else if (!PRIMITIVE) begin : no_output_register
    assign rdata = read_data;
  end

endmodule
