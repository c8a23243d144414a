// ECP5 primitive declarations for synthesis
(* blackbox *)
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A, LOADN, MOVE, DIRECTION,
  output logic Z, CFLAG
);
endmodule

(* blackbox *)
module IDDRX2F (
  input  logic D, SCLK, ECLK, RST, ALIGNWD,
  output logic Q0, Q1, Q2, Q3
);
endmodule

(* blackbox *)
module IDDRX1F (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);
endmodule

(* blackbox *)
module ODDRX1F (
  input  logic D0, D1, SCLK, RST,
  output logic Q
);
endmodule

(* blackbox *)
module ECLKSYNCB (
  input  logic ECLKI, STOP,
  output logic ECLKO
);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter string DIV = "2.0"
) (
  input  logic CLKI, RST, ALIGNWD,
  output logic CDIVX
);
endmodule

(* blackbox *)
module DCCA (
  input  logic CLKI, CE,
  output logic CLKO
);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter string FEEDBK_PATH   = "CLKOP"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule
