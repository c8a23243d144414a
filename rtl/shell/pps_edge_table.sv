// PPS edge table between the sides
module pps_edge_table (
  input  logic            write_clk,
  input  logic            we,
  input  logic [5:0]      waddr,
  input  logic [3:0]      wdata,
  input  logic            read_clk,
  input  logic            re,
  input  logic [1:0][4:0] raddr,
  output logic [1:0][3:0] rdata
);

  // even and odd entries, so a read takes two neighbours at once
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    mem_dp2 #(.WIDTH(4), .DEPTH(32)) u_entries (
      .wclk (write_clk),
      .we   (we && waddr[0] == 1'(bank)),
      .waddr(waddr[5:1]),
      .wdata(wdata),
      .rclk (read_clk),
      .re   (re),
      .raddr(raddr[bank]),
      .rdata(rdata[bank])
    );
  end

`ifdef VERILATOR
  // Stop a simulation in which an entry is read within four read clocks of its write or more
  // than 56 after it, because the crossing relies on the entry holding from its write until
  // it is written again 64 clocks later.
  longint read_clocks;
  longint written [64];

  initial begin
    read_clocks = 0;
    for (int slot = 0; slot < 64; slot++) written[slot] = 0;
  end

  always @(posedge read_clk) read_clocks <= read_clocks + 1;

  always @(posedge write_clk)
    if (we) written[waddr] <= read_clocks;

  always @(posedge read_clk)
    if (re)
      for (int bank = 0; bank < 2; bank++)
        if (read_clocks - written[{raddr[bank], 1'(bank)}] < 4
            || read_clocks - written[{raddr[bank], 1'(bank)}] > 56)
          $error("pps_edge_table: entry %0d read %0d clocks after its write", {raddr[bank], 1'(bank)},
                 read_clocks - written[{raddr[bank], 1'(bank)}]);
`endif

endmodule
