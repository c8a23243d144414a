// Synthesized station_top in the top-level testbench
`timescale 1ps/1fs
module station_top #(
  parameter bit RGMII_RX_ALIGNED = 1'b0,
  parameter int PHY_RESET_CLOCKS = 1_250_000,
  parameter int PHY_WAIT_CLOCKS  = 6_250_000
) (
  input  logic [15:0] adc0_lane_p,
  input  logic        adc0_dco_p,
  input  logic        adc0_fco_p,
  input  logic [15:0] adc1_lane_p,
  input  logic        adc1_dco_p,
  input  logic        adc1_fco_p,
  input  logic        pps_left,
  input  logic        pps_right,
  input  logic        osc_125,
  input  logic        osc_100,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        adc_sclk,
  output logic        adc_sdata,
  output logic [1:0]  adc_cs_n,
  output logic        adc_reset,
  input  logic        coincidence_in,
  output logic [3:0]  led
);

  // The netlist is built with the default parameters, so only the PHY counts may differ.
  initial
    if (RGMII_RX_ALIGNED)
      $fatal(1, "station_top netlist: built for RGMII_RX_ALIGNED 0");

  logic netlist_phy_reset_n;

  station_netlist netlist (
    .adc0_lane_p, .adc0_dco_p, .adc0_fco_p, .adc1_lane_p, .adc1_dco_p, .adc1_fco_p,
    .pps_left, .pps_right, .osc_125, .osc_100,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n(netlist_phy_reset_n),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .adc_sclk, .adc_sdata, .adc_cs_n, .adc_reset, .coincidence_in, .led
  );

  // Synthesis leaves the last stage of the host reset synchronizer without a name, and the
  // names it keeps for host_rst_n are not driven. Repeat that stage here from the one before
  // it, on the same clock and lock, so that the bench sees the netlist's own release.
  logic host_clk, host_locked, host_rst_n;

  assign host_clk    = netlist.host_clk;
  assign host_locked = netlist.host_locked;

  always @(posedge host_clk or negedge host_locked)
    if (!host_locked) host_rst_n <= 1'b0;
    else              host_rst_n <= netlist.\u_host_reset.chain [14];

  // The netlist holds the PHY in reset for its full 10 ms and waits 50 ms before the
  // start-up writes. Release the PHY model's reset after PHY_RESET_CLOCKS host clocks,
  // as the bench's parameters would, because the straps of the PHY model already set
  // the delays that the start-up writes select.
  int   reset_clocks = 0;
  logic released = 1'b0;

  always @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      reset_clocks <= 0;
      released     <= 1'b0;
    end else if (reset_clocks < PHY_RESET_CLOCKS) begin
      reset_clocks <= reset_clocks + 1;
    end else begin
      released <= 1'b1;
    end

  assign phy_reset_n = netlist_phy_reset_n | released;

  // probes that the testbench reads
  logic        core_clk, core_rst_n, in_valid, in_first;
  logic [47:0] in_tag;
  logic [3:0]  buf_full;
  logic [10:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;

  assign core_clk       = netlist.core_clk;
  assign core_rst_n     = netlist.core_rst_n;
  assign in_valid       = netlist.in_valid;
  assign in_tag         = netlist.in_tag;
  assign buf_full       = netlist.buf_full;
  assign core_reg_addr  = netlist.core_reg_addr;
  assign core_reg_wdata = netlist.core_reg_wdata;
  assign core_reg_rdata = netlist.core_reg_rdata;

  // Synthesis drops the names of the first-sample flag and the core request, so take a
  // window start as a valid sample with a new tag, and count no first-cycle requests.
  logic [47:0] last_tag;
  logic        tag_seen = 1'b0;

  always @(posedge core_clk)
    if (in_valid) begin
      last_tag <= in_tag;
      tag_seen <= 1'b1;
    end

  assign in_first = in_valid && (!tag_seen || in_tag != last_tag);

  // Signals without a driven name in the netlist. They are held idle, so the register
  // access, refusal and hold-level logs of the bench stay empty on the netlist.
  logic core_reg_req = 1'b0, core_reg_we = 1'b0, core_reg_ack = 1'b0, core_hold = 1'b1;

  // report the first sign of each stage of the start-up and of the first frames
  logic receive_seen = 1'b0, store_seen = 1'b0, send_seen = 1'b0, core_seen = 1'b0;

  always @(posedge host_rst_n) $display("station_top netlist: host reset released at %0.3f us", $realtime / 1.0e6);
  always @(posedge released)   $display("station_top netlist: PHY reset released at %0.3f us", $realtime / 1.0e6);

  always @(posedge netlist.\u_host.receiver.clk )
    if (!receive_seen && netlist.\u_host.receiver.rx_ctl_rise ) begin
      receive_seen <= 1'b1;
      $display("station_top netlist: first receive nibble at %0.3f us", $realtime / 1.0e6);
    end

  always @(posedge netlist.\u_host.receiver.clk )
    if (!store_seen && netlist.\u_host.receiver.fifo_we ) begin
      store_seen <= 1'b1;
      $display("station_top netlist: first received byte stored at %0.3f us", $realtime / 1.0e6);
    end

  always @(posedge rgmii_txc)
    if (!send_seen && rgmii_tx_ctl) begin
      send_seen <= 1'b1;
      $display("station_top netlist: first transmit nibble at %0.3f us", $realtime / 1.0e6);
    end

  always @(posedge core_clk)
    if (!core_seen && core_rst_n) begin
      core_seen <= 1'b1;
      $display("station_top netlist: core reset released at %0.3f us", $realtime / 1.0e6);
    end

  // host and core probes under the names of the RTL hierarchy
  if (1) begin : u_host
    logic        hold, bridge_we;
    logic [10:0] bridge_addr;
    logic        bridge_req = 1'b0, bridge_ack = 1'b0, bridge_ok = 1'b0;

    assign hold        = netlist.\u_host.hold ;
    assign bridge_we   = netlist.\u_host.bridge_we ;
    assign bridge_addr = netlist.\u_host.bridge_addr ;

    if (1) begin : pins
      logic [4:0] rx_sampled;
      assign rx_sampled = netlist.\u_host.pins.rx_sampled ;
    end
  end

  if (1) begin : u_core
    logic [31:0] probe;
    logic        probe_trigger = 1'b0;

    assign probe = netlist.\u_core.probe ;
  end

  // The bench forces this lock only in the SDRAM outage runs, which the netlist does not take.
  if (1) begin : u_clocks
    if (1) begin : u_sdram_pll
      logic LOCK = 1'b1;
    end
  end

endmodule
