Pins, clocks and resets
=======================

Pin and bank plan
-----------------

Each ADC sits on its own side so that its 18 pairs, its PPS copy and its
edge clock share one bank. ADC0 takes bank 6 on the left and ADC1 takes bank
3 on the right. Both banks hold 24 bonded pairs, and every pair on the left
and right sides accepts an LVDS input and an IDDRX2F. Each data pair uses its
true pin (PIO A or C) with the complement beside it, and the DCO enters on a
PCLK pin, which has a dedicated route to the bank's ECLKSYNCB. The two PLL
input pins of the LLC and LRC PLLs (W2, W3 and W25, W24) are left free.

RGMII, the PHY management pins and the 125 MHz oscillator use bank 7, as the
architecture plans. The bank has 32 pins, so the 16 signals fit without
crossing into bank 6, and RXC enters on a PCLK pin. The oscillator uses the
dedicated input of the ULC PLL. ADC control, the coincidence input and the
LEDs use bank 2. The SDRAM data bus fills bank 0, and the clock, control and
address pins go to bank 1 with the 100 MHz oscillator on the dedicated input
of the URC PLL.

Banks 2, 3, 6 and 7 must be powered at 2.5 V, because the on-chip 100 Ω
termination of LVDS inputs needs it. Banks 0 and 1 are powered at 3.3 V.

Only the true pin of each differential port is a port of ``station_top``
(``adc0_lane_p`` and so on). The complement pin is implied by the LVDS
buffer and is given in the table. LVDS25 in the interface document is written
``IO_TYPE=LVDS`` in the LPF.

============================================= ========================================================================================================================================== ==== ===================
Port                                          Sites                                                                                                                                      Bank Standard           
============================================= ========================================================================================================================================== ==== ===================
adc0_dco_p                                    H2 (PCLKT6_0), complement H1                                                                                                               6    LVDS, 100 Ω        
adc0_fco_p                                    H3, complement J3                                                                                                                          6    LVDS, 100 Ω        
adc0_lane_p[15:0]                             K2, K3, L2, K1, N1, N3, P4, P6, R4, R6, V4, U6, W4, W5, T3, R3                                                                             6    LVDS, 100 Ω        
pps_left                                      P2                                                                                                                                         6    LVCMOS25           
adc1_dco_p                                    H25 (PCLKT3_0), complement H26                                                                                                             3    LVDS, 100 Ω        
adc1_fco_p                                    H24, complement J24                                                                                                                        3    LVDS, 100 Ω        
adc1_lane_p[15:0]                             K25, K24, L25, K26, N26, N24, P23, P21, R23, R21, V23, U21, W23, W22, T24, R24                                                             3    LVDS, 100 Ω        
pps_right                                     P25                                                                                                                                        3    LVCMOS25           
osc_125                                       C2 (ULC_GPLL0T_IN)                                                                                                                         7    LVCMOS25           
rgmii_rxc                                     N6 (PCLKT7_0)                                                                                                                              7    LVCMOS25           
rgmii_rx_ctl, rgmii_rxd[3:0]                  K5, K4, L4, M6, M4                                                                                                                         7    LVCMOS25           
rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]       D4, D3, B1, B3, D2, E1                                                                                                                     7    LVCMOS25, fast slew
phy_mdc, phy_mdio, phy_reset_n                E3, D1, F2                                                                                                                                 7    LVCMOS25           
adc_sclk, adc_sdata, adc_cs_n[1:0], adc_reset C23, C24, D23, D24, B26                                                                                                                    2    LVCMOS25           
coincidence_in                                B24                                                                                                                                        2    LVCMOS25           
led[3:0]                                      D25, E26, E24, D26                                                                                                                         2    LVCMOS25           
sdram_dq[31:0]                                A2, A3, B4, A4, D5, C5, E6, D6, C6, B6, A5, A6, A8, A9, B8, C8, E8, D8, D9, C9, E10, D10, C10, B10, A10, A11, C11, B11, E11, D11, A12, A13 0    LVCMOS33           
osc_100                                       A24 (URC_GPLL1T_IN)                                                                                                                        1    LVCMOS33           
sdram_clk, cke, cs_n, ras_n, cas_n, we_n      E13, E14, D13, D14, C13, C14                                                                                                               1    LVCMOS33           
sdram_ba[1:0], sdram_a[12:0]                  B13, B14, A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17, C18                                                                  1    LVCMOS33           
sdram_dqm[3:0]                                D18, E19, D19, C19                                                                                                                         1    LVCMOS33           
============================================= ========================================================================================================================================== ==== ===================

Lane ``i`` of an ADC carries lane ``i mod 4`` of channel ``i / 4``.

You can check the plan against the device database with
``pnr/check_pins.py constraints/station.lpf rtl/top/station_top.sv``. It is
run by ``make pack``.

Clock plan
----------

=============== ========= ================================================= =========================
Clock           Frequency Source                                            LPF constraint
=============== ========= ================================================= =========================
eclk_left/right 270 MHz   DCO pin, ECLKSYNCB of bank 6 or 3                 FREQUENCY PORT adc*_dco_p
lane_left/right 135 MHz   CLKDIVF /2 of the edge clock                      FREQUENCY NET lane_*
core_clk        60 MHz    EHXPLLL from lane_left, CLKI_DIV 9, CLKFB_DIV 4,  FREQUENCY NET core_clk
                          CLKOP_DIV 10 (PFD 15 MHz, VCO 600 MHz)
host_clk        125 MHz   EHXPLLL from osc_125, CLKOP_DIV 5 (VCO 625 MHz)   FREQUENCY NET host_clk
host_clk_txc    125 MHz   same PLL, CLKOS 90° later (2.0 ns) for RGMII TXC   FREQUENCY NET host_clk_txc
rgmii_rxc       125 MHz   PHY                                               FREQUENCY PORT rgmii_rxc
sdram_clk_core  100 MHz   EHXPLLL from osc_100, CLKOP_DIV 6 (VCO 600 MHz)   FREQUENCY NET sdram_clk_core
sdram_clk_pin   100 MHz   same PLL, CLKOS 187.5° later, to the pin by       FREQUENCY NET sdram_clk_pin
                          ODDRX1F
=============== ========= ================================================= =========================

The core contains no clock gate and no clock divider. Every core unit runs on
``core_clk`` and qualifies its streams with valid levels, so the prototype
needs no clock-enable wrapper and no core port carries an enable. If a gate or
divider wrapper is added to the core later, its ECP5 version must become a
clock enable on ``core_clk``, and each port on the divided clock must carry
that enable.

Reset plan
----------

The host domain is held in reset until the host PLL locks and for 16 host
clocks after, which also serves as the power-on reset. Every other domain
has its own synchronizer, asserted asynchronously and released after three
clocks of its own.

============= ========================================================================
Reset         Asserted by
============= ========================================================================
host_rst_n    host PLL not locked
lane, per side host reset, or three host clocks after a rising edge of the side's
              training request from station control
core_rst_n    host reset, core PLL not locked, or the core reset request
sdram_rst_n   host reset or SDRAM PLL not locked (taken synchronously by the SDRAM pin
              registers)
pin_rst_n     ``sdram_rst_n``, released on ``sdram_clk_pin``, for the clock pin's ODDRX1F
fifo_rst_n    ``sdram_rst_n``, released on ``core_clk``, for the capture FIFO's write side
view_rst_n    ``sdram_rst_n``, released on ``host_clk``, for the host's view of the SDRAM
              domain
============= ========================================================================

Clock crossings of the shell
----------------------------

============================== ================================== ==========================================
From, to                       Carries                            Method
============================== ================================== ==========================================
lane, core                     window samples                     dual-clock DP16KD, read only while owned
lane, core                     full level and window tag          two-flop synchronizer, tag written as full rises
core, lane                     busy level                         two-flop synchronizer
host, lane                     trims, PPS delay, skew, tolerance  repeated request and acknowledge, held bus
host, lane and core            arm and flush levels               two-flop synchronizers
lane_left, lane_right          left PPS decision and bit          two-flop synchronizer, bit registered first
lane and core, host            counters, latch, edge positions    repeated request and acknowledge, held bus
lane and core, host            lock, running, flushed, beats      two-flop synchronizers in station control
============================== ================================== ==========================================

The core captures a half's tag at the clock edge at which it raises ``busy``,
and starts reading only after its synchronized ``full`` has fallen. After a
reset the lane side ignores ``busy`` for 16 lane clocks and the core side
ignores ``full`` for 8 core clocks, so both chains show the other side's
levels before either side acts. The bridge testbench checks on every clock
that no half is written while the core owns it and that the core never reads
a half that is being written.

The left decision bit changes with the left decision and then holds. The
right side registers it on its own clock and uses the registered copy only
after the synchronized decision is high, at least two right clocks after the
bit changed, so the routed delay of the bit into that register must stay
below one lane clock (7.4 ns). A simulation check in the time base stops a
run in which the bit differs from its registered copy when it is used.

Station control must raise ``arm_req`` soon after a PPS, so that the left
decision of one arming can never be mistaken for the next one.
