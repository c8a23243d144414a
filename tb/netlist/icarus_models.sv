// ECP5 clock and delay models for Icarus
`timescale 1ps/1fs

// The models in rtl/ecp5_models use a reference port and automatic variables in a
// fork, which Icarus does not support. These two give the same clocks and delays with
// one process per output, and are used only by the four-state run.
module EHXPLLL #(
  parameter integer    CLKI_DIV         = 1,
  parameter integer    CLKFB_DIV        = 1,
  parameter integer    CLKOP_DIV        = 8,
  parameter integer    CLKOS_DIV        = 8,
  parameter integer    CLKOS2_DIV       = 8,
  parameter integer    CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter integer    CLKOP_CPHASE     = 0,
  parameter integer    CLKOS_CPHASE     = 0,
  parameter integer    CLKOS2_CPHASE    = 0,
  parameter integer    CLKOS3_CPHASE    = 0,
  parameter integer    CLKOP_FPHASE     = 0,
  parameter integer    CLKOS_FPHASE     = 0,
  parameter integer    CLKOS2_FPHASE    = 0,
  parameter integer    CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter integer    CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter integer    CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter integer    PLL_LOCK_MODE    = 0,
  parameter integer    PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // cycles of CLKI before LOCK rises in the model
  localparam integer LOCK_CYCLES = 64;

  realtime input_period = 0.0;
  realtime last_edge = 0.0;
  realtime vco_period = 0.0;
  integer  stable = 0;

  // Drop LOCK one step after time zero, so that every asynchronous reset behind it sees
  // the falling edge. At time zero the edge can come before the processes wait for it.
  initial #1 LOCK = 1'b0;

  // measure the reference and declare lock after a run of equal periods
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      stable = 0;
      LOCK <= 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge - input_period) < 1.0
            && ($realtime - last_edge - input_period) > -1.0)
          stable = stable < LOCK_CYCLES ? stable + 1 : stable;
        else
          stable = 0;
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      LOCK <= stable >= LOCK_CYCLES;
    end

  initial begin : run_clkop
    CLKOP = 1'b0;
    if (CLKOP_ENABLE == "ENABLED") begin
      wait (LOCK);
      #((CLKOP_CPHASE - CLKOP_CPHASE + CLKOP_FPHASE / 8.0) * vco_period + 0.0);
      forever begin
        if (LOCK) CLKOP = ~CLKOP;
        else      CLKOP = 1'b0;
        #(CLKOP_DIV * vco_period / 2.0 + 0.0);
        if (!LOCK) begin
          CLKOP = 1'b0;
          wait (LOCK);
        end
      end
    end
  end

  initial begin : run_clkos
    CLKOS = 1'b0;
    if (CLKOS_ENABLE == "ENABLED") begin
      wait (LOCK);
      #((CLKOS_CPHASE - CLKOP_CPHASE + CLKOS_FPHASE / 8.0) * vco_period + 0.0);
      forever begin
        if (LOCK) CLKOS = ~CLKOS;
        else      CLKOS = 1'b0;
        #(CLKOS_DIV * vco_period / 2.0 + 0.0);
        if (!LOCK) begin
          CLKOS = 1'b0;
          wait (LOCK);
        end
      end
    end
  end

  initial begin : run_clkos2
    CLKOS2 = 1'b0;
    if (CLKOS2_ENABLE == "ENABLED") begin
      wait (LOCK);
      #((CLKOS2_CPHASE - CLKOP_CPHASE + CLKOS2_FPHASE / 8.0) * vco_period + 0.0);
      forever begin
        if (LOCK) CLKOS2 = ~CLKOS2;
        else      CLKOS2 = 1'b0;
        #(CLKOS2_DIV * vco_period / 2.0 + 0.0);
        if (!LOCK) begin
          CLKOS2 = 1'b0;
          wait (LOCK);
        end
      end
    end
  end

  initial begin : run_clkos3
    CLKOS3 = 1'b0;
    if (CLKOS3_ENABLE == "ENABLED") begin
      wait (LOCK);
      #((CLKOS3_CPHASE - CLKOP_CPHASE + CLKOS3_FPHASE / 8.0) * vco_period + 0.0);
      forever begin
        if (LOCK) CLKOS3 = ~CLKOS3;
        else      CLKOS3 = 1'b0;
        #(CLKOS3_DIV * vco_period / 2.0 + 0.0);
        if (!LOCK) begin
          CLKOS3 = 1'b0;
          wait (LOCK);
        end
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // nominal tap of the fine delay
  localparam integer STEP_PS = 25;

  integer taps = DEL_VALUE;

  // step on the rising edge of MOVE, DIRECTION 0 adds delay
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)
      taps = DEL_VALUE;
    else if (!DIRECTION && taps < 127)
      taps = taps + 1;
    else if (DIRECTION && taps > 0)
      taps = taps - 1;
  end

  assign CFLAG = (!DIRECTION && taps == 127) || (DIRECTION && taps == 0);

  // a delayed non-blocking assignment keeps every edge, as a transport delay does
  initial Z = 1'b0;

  always @(A) Z <= #(taps * STEP_PS) A;

endmodule
