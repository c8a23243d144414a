// Block RAM with its output register, ECP5
module ebr_block #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 2048,
  // allow 36-bit slices, whose low half leaves on the write port and needs its clock
  parameter bit WIDE = 1'b0,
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

  // Split the word into slices as wide as the depth allows, one block RAM each.
  localparam int SLICE  = DEPTH <= 512 && WIDTH > 18 && WIDE ? 36 : DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9 :
                          DEPTH <= 4096 ? 4 : DEPTH <= 8192 ? 2 : 1;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [SLICES*SLICE-1:0] write_all, read_all;

  assign write_all = (SLICES*SLICE)'(wdata);
  assign rdata     = read_all[WIDTH-1:0];

  for (genvar i = 0; i < SLICES; i++) begin : slice
    // The address sits above the bits that select a word within 18 bits, and the lowest
    // two (18 bits) or four (36 bits) bits of the write address are byte enables. A
    // 36-bit word takes the data pins of both ports, written through port A and read
    // through port B, with the same pin use as the block RAM mapping of yosys. Its low
    // half leaves on port A, which then needs the output register too.
    localparam int          LOW     = SLICE == 36 ? 5 : SLICE == 18 ? 4 : SLICE == 9 ? 3 : $clog2(SLICE);
    localparam logic [13:0] ENABLES = SLICE == 36 ? 14'hF : SLICE == 18 ? 14'h3 : 14'h0;
    localparam string       REGMODE_WRITE_PORT = SLICE == 36 ? "OUTREG" : "NOREG";

    logic [13:0] write_pins, read_pins;
    logic [35:0] write_data;
    logic [17:0] data_a, data_b;
    logic        write_enable;

    assign write_pins   = 14'(waddr) << LOW | ENABLES;
    assign read_pins    = 14'(raddr) << LOW;
    assign write_data   = 36'(write_all[i*SLICE +: SLICE]);
    assign write_enable = SLICE == 36 ? 1'b1 : we;

    if (SLICE == 36) begin : wide
      assign read_all[i*SLICE +: SLICE] = {data_b, data_a};
    end else begin : narrow
      assign read_all[i*SLICE +: SLICE] = data_b[SLICE-1:0];
    end

    DP16KD #(
      .DATA_WIDTH_A(SLICE), .DATA_WIDTH_B(SLICE),
      .REGMODE_A(REGMODE_WRITE_PORT), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .GSR("DISABLED")
    ) ram (
      .CLKA(wclk), .CEA(we), .WEA(write_enable), .OCEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(write_pins[0]), .ADA1(write_pins[1]), .ADA2(write_pins[2]), .ADA3(write_pins[3]), .ADA4(write_pins[4]), .ADA5(write_pins[5]),
      .ADA6(write_pins[6]), .ADA7(write_pins[7]), .ADA8(write_pins[8]), .ADA9(write_pins[9]), .ADA10(write_pins[10]), .ADA11(write_pins[11]),
      .ADA12(write_pins[12]), .ADA13(write_pins[13]),
      .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
      .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
      .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
      .DOA0(data_a[0]), .DOA1(data_a[1]), .DOA2(data_a[2]), .DOA3(data_a[3]), .DOA4(data_a[4]), .DOA5(data_a[5]),
      .DOA6(data_a[6]), .DOA7(data_a[7]), .DOA8(data_a[8]), .DOA9(data_a[9]), .DOA10(data_a[10]), .DOA11(data_a[11]),
      .DOA12(data_a[12]), .DOA13(data_a[13]), .DOA14(data_a[14]), .DOA15(data_a[15]), .DOA16(data_a[16]), .DOA17(data_a[17]),
      .CLKB(rclk), .CEB(re), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(read_pins[0]), .ADB1(read_pins[1]), .ADB2(read_pins[2]), .ADB3(read_pins[3]), .ADB4(read_pins[4]), .ADB5(read_pins[5]),
      .ADB6(read_pins[6]), .ADB7(read_pins[7]), .ADB8(read_pins[8]), .ADB9(read_pins[9]), .ADB10(read_pins[10]), .ADB11(read_pins[11]),
      .ADB12(read_pins[12]), .ADB13(read_pins[13]),
      .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]), .DIB4(write_data[22]), .DIB5(write_data[23]),
      .DIB6(write_data[24]), .DIB7(write_data[25]), .DIB8(write_data[26]), .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
      .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]), .DIB16(write_data[34]), .DIB17(write_data[35]),
      .DOB0(data_b[0]), .DOB1(data_b[1]), .DOB2(data_b[2]), .DOB3(data_b[3]), .DOB4(data_b[4]), .DOB5(data_b[5]),
      .DOB6(data_b[6]), .DOB7(data_b[7]), .DOB8(data_b[8]), .DOB9(data_b[9]), .DOB10(data_b[10]), .DOB11(data_b[11]),
      .DOB12(data_b[12]), .DOB13(data_b[13]), .DOB14(data_b[14]), .DOB15(data_b[15]), .DOB16(data_b[16]), .DOB17(data_b[17])
    );
  end

endmodule
