// Behavioural model of DP16KD
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string GSR                 = "ENABLED",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // The model keeps 1,024 rows of 18 bits in a bit order of its own, so it holds for
  // ports of equal width, chip select decode 0b000 and a reset that is synchronous or
  // never asserted. A 36-bit
  // word is written through port A and read through port B, and takes two rows.
  localparam bit WIDE = DATA_WIDTH_A == 36;

  logic [17:0] rows [1024];
  logic [17:0] latch_a, latch_b, out_a, out_b;

  initial
    if (DATA_WIDTH_A != DATA_WIDTH_B || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        (RESETMODE != "SYNC" && RESETMODE != "ASYNC") || (WIDE && REGMODE_A != REGMODE_B) || CLKAMUX != "CLKA" ||
        CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: mode not modelled");

  // The asynchronous reset mode comes from the yosys block RAM mapping, whose memories
  // never assert the reset, so the model stops rather than guess its timing.
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC") $fatal(1, "DP16KD model: asynchronous reset not modelled");

  // load the initial contents, 16 rows of 18 bits in 20 per INITVAL word
  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
    INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
    INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
    INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
    INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
    INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
    INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
    INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
    INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  initial
    for (int row = 0; row < 1024; row++) rows[row] = INITVAL[row * 20 +: 18];

  // place of a word inside its row
  function automatic int offset(input int width, input logic [13:0] address);
    case (width)
      18, 36:  return 0;
      9:       return 9 * int'(address[3]);
      4:       return 4 * int'(address[3:2]);
      2:       return 2 * int'(address[3:1]);
      default: return int'(address[3:0]);
    endcase
  endfunction

  // the two lowest address bits of an 18-bit port are its byte enables
  function automatic logic [17:0] mask(input int width, input logic [13:0] address);
    if (width == 18) return {{9{address[1]}}, {9{address[0]}}};
    return ((18'd1 << width) - 18'd1) << offset(width, address);
  endfunction

  function automatic logic [17:0] merged(input logic [17:0] row, input int width, input logic [13:0] address,
                                         input logic [17:0] data);
    return (row & ~mask(width, address)) | ((data << offset(width, address)) & mask(width, address));
  endfunction

  logic [13:0] address_a, address_b;
  logic [17:0] data_a, data_b;
  logic [9:0]  low_row, high_row;

  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign low_row   = {address_a[13:5], 1'b0};
  assign high_row  = {address_a[13:5], 1'b1};

  // write, and read as the write mode says
  always @(posedge CLKA)
    if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
      if (WIDE) begin
        if (WEA) begin
          rows[low_row]  <= merged(rows[low_row], 18, {12'd0, address_a[1:0]}, data_a);
          rows[high_row] <= merged(rows[high_row], 18, {12'd0, address_a[3:2]}, data_b);
        end
      end else begin
        if (WEA) rows[address_a[13:4]] <= merged(rows[address_a[13:4]], DATA_WIDTH_A, address_a, data_a);
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= rows[address_a[13:4]] >> offset(DATA_WIDTH_A, address_a);
        else if (WRITEMODE_A == "WRITETHROUGH")       latch_a <= data_a;
      end
    end

  always @(posedge CLKB)
    if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
      if (WIDE) begin
        latch_a <= rows[{address_b[13:5], 1'b0}];
        latch_b <= rows[{address_b[13:5], 1'b1}];
      end else begin
        if (WEB) rows[address_b[13:4]] <= merged(rows[address_b[13:4]], DATA_WIDTH_B, address_b, data_b);
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= rows[address_b[13:4]] >> offset(DATA_WIDTH_B, address_b);
        else if (WRITEMODE_B == "WRITETHROUGH")       latch_b <= data_b;
      end
    end

  // output registers and reset, both on port B in the 36-bit mode
  if (WIDE) begin : wide_output
    always @(posedge CLKB)
      if (RSTB) begin
        out_a <= '0;
        out_b <= '0;
      end else if (OCEB) begin
        out_a <= latch_a;
        out_b <= latch_b;
      end
  end else begin : output_per_port
    always @(posedge CLKA)
      if (RSTA)      out_a <= '0;
      else if (OCEA) out_a <= latch_a;

    always @(posedge CLKB)
      if (RSTB)      out_b <= '0;
      else if (OCEB) out_b <= latch_b;
  end

  logic [17:0] shown_a, shown_b;

  assign shown_a = (REGMODE_A == "OUTREG" ? out_a : latch_a) & (WIDE ? 18'h3FFFF : (18'd1 << DATA_WIDTH_A) - 18'd1);
  assign shown_b = (REGMODE_B == "OUTREG" ? out_b : latch_b) & (WIDE ? 18'h3FFFF : (18'd1 << DATA_WIDTH_B) - 18'd1);
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = shown_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = shown_b;

endmodule
