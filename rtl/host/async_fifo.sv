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

  // Each binary bit is the parity of the Gray bits above it. The decode takes two
  // register stages, because yosys shares one parity chain between the bits. The first
  // takes the parity of each bit and those above it within its group of four, and the
  // second adds the parities of the whole groups above.
  function automatic logic [AW:0] group_parity(input logic [AW:0] g);
    logic [AW:0] q;
    for (int i = 0; i <= AW; i++) begin
      q[i] = 1'b0;
      for (int j = i; j <= AW && j < i / 4 * 4 + 4; j++) q[i] ^= g[j];
    end
    return q;
  endfunction

  function automatic logic [AW:0] from_groups(input logic [AW:0] q);
    logic [AW:0] b;
    for (int i = 0; i <= AW; i++) begin
      b[i] = q[i];
      for (int k = i / 4 * 4 + 4; k <= AW; k += 4) b[i] ^= q[k];
    end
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

  // decode and subtract in separate cycles, the level is then three cycles old and errs on the full side
  logic [AW:0] rgray_parts;

  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      rgray_parts <= '0;
      rbin_w      <= '0;
      wlevel      <= '0;
    end else begin
      rgray_parts <= group_parity(rgray_w);
      rbin_w      <= from_groups(rgray_parts);
      wlevel      <= wbin - rbin_w;
    end

  // Read side. The memory output register feeds a head register and a store of four
  // words behind it. A read is issued only while they have room for it and for the two
  // reads in flight, so that the decision never waits for the consumer.
  logic [AW:0]            wbin_r;
  logic                   fetch, push, take, from_store, bypass;
  logic [1:0]             flight;
  logic [2:0]             stored;
  logic [1:0]             write_slot, read_slot;
  logic [3:0][WIDTH-1:0]  store;
  logic                   head_valid;
  logic [WIDTH-1:0]       memory_data;

  sync_bits #(.WIDTH(AW + 1)) sync_wgray (.clk(rclk), .rst_n(rrst_n), .in(wgray), .out(wgray_r));

  logic [AW:0] wgray_parts;

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      wgray_parts <= '0;
      wbin_r      <= '0;
    end else begin
      wgray_parts <= group_parity(wgray_r);
      wbin_r      <= from_groups(wgray_parts);
    end

  assign rempty     = !head_valid;
  assign fetch      = rbin != wbin_r && 3'(head_valid) + stored + 3'(flight[0]) + 3'(flight[1]) < 3'd4;
  assign push       = flight[1];
  assign take       = !head_valid || re;
  assign from_store = take && stored != 3'd0;
  assign bypass     = take && stored == 3'd0 && push;

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rbin       <= '0;
      rgray      <= '0;
      flight     <= '0;
      stored     <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      store      <= '0;
      head_valid <= 1'b0;
      rdata      <= '0;
    end else begin
      if (fetch) begin
        rbin  <= rbin + 1'b1;
        rgray <= to_gray(rbin + 1'b1);
      end
      flight <= {flight[0], fetch};

      // a landing word always goes to the store, and it is kept there unless it went on to the head
      if (push) store[write_slot] <= memory_data;
      if (push && !bypass) write_slot <= write_slot + 1'b1;
      if (from_store) read_slot <= read_slot + 1'b1;
      stored <= stored + 3'(push && !bypass) - 3'(from_store);

      if (from_store)  rdata <= store[read_slot];
      else if (bypass) rdata <= memory_data;
      head_valid <= from_store || bypass || !take;
    end

  mem_dp2 #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) memory (
    .wclk(wclk), .we(we), .waddr(wbin[AW-1:0]), .wdata(wdata),
    .rclk(rclk), .re(fetch), .raddr(rbin[AW-1:0]), .rdata(memory_data)
  );

endmodule
