// Asynchronous FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 2048,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             we,
  input  logic [WIDTH-1:0] wdata,
  output logic [AW:0]      wlevel,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             re,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty
);

  logic [AW:0] wbin, wgray, rbin, rgray;
  logic [AW:0] rgray_w, wgray_r, rbin_w;

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit is the parity of the Gray bits above it, a tree rather than a ripple
  function automatic logic [AW:0] from_gray(input logic [AW:0] g);
    logic [AW:0] b;
    for (int i = 0; i <= AW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // write side
  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (we) begin
      wbin  <= wbin + 1'b1;
      wgray <= to_gray(wbin + 1'b1);
    end

  sync_bits #(.WIDTH(AW + 1)) sync_rgray (.clk(wclk), .rst_n(wrst_n), .in(rgray), .out(rgray_w));

  // decode and subtract in separate cycles, the level is then two cycles old and errs on the full side
  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      rbin_w <= '0;
      wlevel <= '0;
    end else begin
      rbin_w <= from_gray(rgray_w);
      wlevel <= wbin - rbin_w;
    end

  // read side: the memory output feeds a head register with no logic between them
  logic [AW:0]      wbin_r;
  logic             fetch, move, fetched, head_valid;
  logic [WIDTH-1:0] memory_data;

  sync_bits #(.WIDTH(AW + 1)) sync_wgray (.clk(rclk), .rst_n(rrst_n), .in(wgray), .out(wgray_r));

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) wbin_r <= '0;
    else         wbin_r <= from_gray(wgray_r);

  assign rempty = !head_valid;
  assign move   = fetched && (!head_valid || re);
  assign fetch  = (rbin != wbin_r) && (!fetched || move);

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rbin       <= '0;
      rgray      <= '0;
      fetched    <= 1'b0;
      head_valid <= 1'b0;
      rdata      <= '0;
    end else begin
      if (fetch) begin
        rbin  <= rbin + 1'b1;
        rgray <= to_gray(rbin + 1'b1);
      end
      if (fetch)     fetched <= 1'b1;
      else if (move) fetched <= 1'b0;
      if (move) begin
        head_valid <= 1'b1;
        rdata      <= memory_data;
      end else if (re) begin
        head_valid <= 1'b0;
      end
    end

  mem_dp2 #(.WIDTH(WIDTH), .DEPTH(DEPTH)) memory (
    .wclk(wclk), .we(we), .waddr(wbin[AW-1:0]), .wdata(wdata),
    .rclk(rclk), .re(fetch), .raddr(rbin[AW-1:0]), .rdata(memory_data)
  );

endmodule
