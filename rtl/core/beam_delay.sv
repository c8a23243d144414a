// Programmable sample delay in a memory
module beam_delay #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic [AW-1:0]    write_pointer,
  input  logic [AW-1:0]    delay,

  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] memory_data;
  logic [WIDTH-1:0] bypass_data;
  logic             bypass;

  mem_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) memory (
    .clk   (clk),
    .we    (in_valid),
    .waddr (write_pointer),
    .wdata (in_data),
    .re    (in_valid),
    .raddr (write_pointer - delay),
    .rdata (memory_data)
  );

  // Take a zero delay from the input register, because the memory returns
  // the old word when it reads the address being written.
  always_ff @(posedge clk)
    if (in_valid) begin
      bypass_data <= in_data;
      bypass      <= (delay == '0);
    end

  assign out_data = bypass ? bypass_data : memory_data;

endmodule
