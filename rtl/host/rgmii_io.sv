// RGMII DDR input and output registers
module rgmii_io #(
  parameter bit GENERIC = 1'b0
) (
  input  logic       tx_clk,
  input  logic       txc_clk,
  input  logic       tx_rst_n,
  input  logic [3:0] txd_rise,
  input  logic [3:0] txd_fall,
  input  logic       tx_ctl_rise,
  input  logic       tx_ctl_fall,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,

  input  logic       rgmii_rxc,
  input  logic       rx_rst_n,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rx_ctl_rise,
  output logic       rx_ctl_fall
);

  logic [4:0] tx_rise, tx_fall, rx_rise, rx_fall, tx_pins, rx_pins;

  assign tx_rise = {tx_ctl_rise, txd_rise};
  assign tx_fall = {tx_ctl_fall, txd_fall};
  assign {rgmii_tx_ctl, rgmii_txd} = tx_pins;
  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};
  assign {rx_ctl_rise, rxd_rise} = rx_rise;
  assign {rx_ctl_fall, rxd_fall} = rx_fall;

  if (GENERIC) begin : g_generic
    logic [4:0] out_first, out_second, out_held, in_rise, in_fall;
    logic       txc_first, txc_held;

    // drive the first half on the rising edge, the second on the falling edge
    always_ff @(posedge tx_clk or negedge tx_rst_n)
      if (!tx_rst_n) begin
        out_first  <= '0;
        out_second <= '0;
      end else begin
        out_first  <= tx_rise;
        out_second <= tx_fall;
      end

    always_ff @(negedge tx_clk or negedge tx_rst_n)
      if (!tx_rst_n) out_held <= '0;
      else           out_held <= out_second;

    assign tx_pins = tx_clk ? out_first : out_held;

    always_ff @(posedge txc_clk or negedge tx_rst_n)
      if (!tx_rst_n) txc_first <= 1'b0;
      else           txc_first <= 1'b1;

    always_ff @(negedge txc_clk or negedge tx_rst_n)
      if (!tx_rst_n) txc_held <= 1'b0;
      else           txc_held <= 1'b0;

    assign rgmii_txc = txc_clk ? txc_first : txc_held;

    // Capture both edges and present them together on the rising edge. The falling-edge
    // register has no reset, because the release would have only half a period to reach
    // it, and the rising-edge register behind it is reset.
    always_ff @(posedge rgmii_rxc or negedge rx_rst_n)
      if (!rx_rst_n) in_rise <= '0;
      else           in_rise <= rx_pins;

    always_ff @(negedge rgmii_rxc) in_fall <= rx_pins;

    always_ff @(posedge rgmii_rxc or negedge rx_rst_n)
      if (!rx_rst_n) begin
        rx_rise <= '0;
        rx_fall <= '0;
      end else begin
        rx_rise <= in_rise;
        rx_fall <= in_fall;
      end
  end else begin : g_ecp5
    for (genvar i = 0; i < 5; i++) begin : g_pin
      ODDRX1F tx_ddr (.D0(tx_rise[i]), .D1(tx_fall[i]), .SCLK(tx_clk), .RST(!tx_rst_n), .Q(tx_pins[i]));
      IDDRX1F rx_ddr (.D(rx_pins[i]), .SCLK(rgmii_rxc), .RST(!rx_rst_n), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
    end

    // TXC is a DDR output of constant 1 and 0 on the shifted clock
    ODDRX1F txc_ddr (.D0(1'b1), .D1(1'b0), .SCLK(txc_clk), .RST(!tx_rst_n), .Q(rgmii_txc));
  end

endmodule
