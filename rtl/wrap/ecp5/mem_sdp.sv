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

  // Drop the read-during-write bypass where the user promised that a read
  // never meets a write to the same address, because it costs logic on
  // every block RAM.
  if (COLLISION_FREE) begin : free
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
  if (OUTPUT_REG) begin : output_register
    always_ff @(posedge clk) rdata <= read_data;
  end else begin : no_output_register
    assign rdata = read_data;
  end

endmodule
