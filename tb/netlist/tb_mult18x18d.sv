// MULT18X18D model against plain multiplication
`timescale 1ns/1ps
module tb_mult18x18d;

  logic [17:0] a, b;
  logic [35:0] p;
  logic        signed_a, signed_b;
  int          errors = 0;

  MULT18X18D u_mult (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
  );

  function automatic longint operand(input logic [17:0] value, input logic is_signed);
    return is_signed ? longint'($signed(value)) : longint'(value);
  endfunction

  task automatic check();
    automatic longint     expected = operand(a, signed_a) * operand(b, signed_b);
    #1;
    if (p !== 36'(expected)) begin
      if (errors < 5)
        $display("tb_mult18x18d: %0s x %0s, 0x%05h * 0x%05h gives 0x%09h, expected 0x%09h",
                 signed_a ? "signed" : "unsigned", signed_b ? "signed" : "unsigned", a, b, p, 36'(expected));
      errors++;
    end
  endtask

  localparam logic [17:0] CORNERS [6] = '{18'h00000, 18'h00001, 18'h1FFFF, 18'h20000, 18'h3FFFF, 18'h15555};

  initial begin
    automatic int checked = 0;
    for (int mode = 0; mode < 4; mode++) begin
      {signed_a, signed_b} = 2'(mode);

      // corner operands
      foreach (CORNERS[i])
        foreach (CORNERS[j]) begin
          a = CORNERS[i];
          b = CORNERS[j];
          check();
          checked++;
        end

      // random operands
      for (int n = 0; n < 20000; n++) begin
        a = 18'($urandom);
        b = 18'($urandom);
        check();
        checked++;
      end
      $display("tb_mult18x18d: SIGNEDA %0d SIGNEDB %0d done", signed_a, signed_b);
    end

    if (errors != 0) $fatal(1, "tb_mult18x18d: FAIL, %0d of %0d products differ", errors, checked);
    $display("tb_mult18x18d: PASS, %0d products equal to plain multiplication", checked);
    $finish;
  end

endmodule
