Pins, clocks, resets and floorplan
==================================

The station uses six I/O banks of the LFE5U-85F in the CABGA554 package.
Each ADC sits on its own side, so that its 18 LVDS pairs, its PPS copy and
its edge clock share one bank: ADC0 takes bank 6 on the left edge and ADC1
takes bank 3 on the right edge, the only edges whose pairs accept LVDS
inputs and the IDDRX2F gearing. RGMII, PHY management and the 125 MHz
oscillator use bank 7 above ADC0 on the left edge, the ADC control pins,
the coincidence input and the LEDs use bank 2 above ADC1 on the right, and the SDRAM with the 100 MHz
oscillator fills banks 0 and 1 on the top edge.

The pins and I/O standards are fixed in ``constraints/station.lpf``. You
can check the plan against the device database with
``pnr/check_pins.py constraints/station.lpf rtl/top/station_top.sv``,
which ``make pack`` runs. It requires every port bit to have one site and
one standard, every bank to use one supply voltage, every LVDS port to sit
on the true pin of a bonded pair on the left or right edge with its
complement unused, each DCO on a PCLK pin and each oscillator on a
dedicated PLL input. On the LPF of this commit it reports
``check_pins: 122 ports placed, banks [(0, 3.3), (1, 3.3), (2, 2.5), (3, 2.5), (6, 2.5), (7, 2.5)]``.

Pin and bank plan
-----------------

==== ====== ===== ================ ===================================================
Bank Edge   VCCIO Pins used        Interface
==== ====== ===== ================ ===================================================
6    left   2.5 V 37 of 48         ADC0 (channels 0 to 3), ``pps_left``
3    right  2.5 V 37 of 48         ADC1 (channels 4 to 7), ``pps_right``
7    left   2.5 V 16 of 32         RGMII, MDC, MDIO, PHY reset, 125 MHz oscillator
2    right  2.5 V 10 of 32         ADC control, coincidence input, LEDs
0    top    3.3 V 32 of 32         SDRAM data
1    top    3.3 V 26 of 40         SDRAM clock, control, address and DQM, 100 MHz
                                   oscillator
==== ====== ===== ================ ===================================================

Banks 3 and 6 must be powered at 2.5 V, because the on-chip 100 Ω
termination of LVDS inputs needs it, and banks 2 and 7 carry LVCMOS25.
Banks 0 and 1 are powered at 3.3 V. Banks 4 and 8 carry no station
signal. The PLL input pins of the LLC and LRC PLLs (W2, W3 in bank 6 and
W25, W24 in bank 3) are left free.

Only the true pin of each differential port is a port of ``station_top``
(``adc0_lane_p`` and so on). The complement pin is implied by the LVDS
buffer and is given second in the tables. Where a row names a bus, its
pins are listed from the lowest bit. LVDS25 is written
``IO_TYPE=LVDS DIFFRESISTOR=100`` in the LPF. Lane ``i`` of an ADC carries
lane ``i mod 4`` of channel ``i / 4`` of that ADC, lane 0 with sample bits
11 to 9. Every lane, FCO and PPS pin of the two ADC banks
enters through a DELAYF and an IDDRX2F on its side's edge clock, and the
DCO pin drives the bank's ECLKSYNCB.

Bank 6, ADC0

====================== ================= ============== ========= =====================
Signal                 Pins              Standard       Direction Note
====================== ================= ============== ========= =====================
``adc0_dco_p``         H2, H1            LVDS, 100 Ω    in        PCLKT6_0, bit clock
``adc0_fco_p``         H3, J3            LVDS, 100 Ω    in        frame clock
``adc0_lane_p[0]``     K2, J1            LVDS, 100 Ω    in        channel 0, lane 0
``adc0_lane_p[1]``     K3, L3            LVDS, 100 Ω    in        channel 0, lane 1
``adc0_lane_p[2]``     L2, M1            LVDS, 100 Ω    in        channel 0, lane 2
``adc0_lane_p[3]``     K1, L1            LVDS, 100 Ω    in        channel 0, lane 3
``adc0_lane_p[4]``     N1, N2            LVDS, 100 Ω    in        channel 1, lane 0
``adc0_lane_p[5]``     N3, M3            LVDS, 100 Ω    in        channel 1, lane 1
``adc0_lane_p[6]``     P4, P5            LVDS, 100 Ω    in        channel 1, lane 2
``adc0_lane_p[7]``     P6, N4            LVDS, 100 Ω    in        channel 1, lane 3
``adc0_lane_p[8]``     R4, T5            LVDS, 100 Ω    in        channel 2, lane 0
``adc0_lane_p[9]``     R6, T4            LVDS, 100 Ω    in        channel 2, lane 1
``adc0_lane_p[10]``    V4, U5            LVDS, 100 Ω    in        channel 2, lane 2
``adc0_lane_p[11]``    U6, U4            LVDS, 100 Ω    in        channel 2, lane 3
``adc0_lane_p[12]``    W4, V6            LVDS, 100 Ω    in        channel 3, lane 0
``adc0_lane_p[13]``    W5, W6            LVDS, 100 Ω    in        channel 3, lane 1
``adc0_lane_p[14]``    T3, U3            LVDS, 100 Ω    in        channel 3, lane 2
``adc0_lane_p[15]``    R3, P3            LVDS, 100 Ω    in        channel 3, lane 3
``pps_left``           P2                LVCMOS25       in        PPS, left copy
====================== ================= ============== ========= =====================

Bank 3, ADC1

====================== ================= ============== ========= =====================
Signal                 Pins              Standard       Direction Note
====================== ================= ============== ========= =====================
``adc1_dco_p``         H25, H26          LVDS, 100 Ω    in        PCLKT3_0, bit clock
``adc1_fco_p``         H24, J24          LVDS, 100 Ω    in        frame clock
``adc1_lane_p[0]``     K25, J26          LVDS, 100 Ω    in        channel 4, lane 0
``adc1_lane_p[1]``     K24, L24          LVDS, 100 Ω    in        channel 4, lane 1
``adc1_lane_p[2]``     L25, M26          LVDS, 100 Ω    in        channel 4, lane 2
``adc1_lane_p[3]``     K26, L26          LVDS, 100 Ω    in        channel 4, lane 3
``adc1_lane_p[4]``     N26, N25          LVDS, 100 Ω    in        channel 5, lane 0
``adc1_lane_p[5]``     N24, M24          LVDS, 100 Ω    in        channel 5, lane 1
``adc1_lane_p[6]``     P23, P22          LVDS, 100 Ω    in        channel 5, lane 2
``adc1_lane_p[7]``     P21, N23          LVDS, 100 Ω    in        channel 5, lane 3
``adc1_lane_p[8]``     R23, T22          LVDS, 100 Ω    in        channel 6, lane 0
``adc1_lane_p[9]``     R21, T23          LVDS, 100 Ω    in        channel 6, lane 1
``adc1_lane_p[10]``    V23, U22          LVDS, 100 Ω    in        channel 6, lane 2
``adc1_lane_p[11]``    U21, U23          LVDS, 100 Ω    in        channel 6, lane 3
``adc1_lane_p[12]``    W23, V21          LVDS, 100 Ω    in        channel 7, lane 0
``adc1_lane_p[13]``    W22, W21          LVDS, 100 Ω    in        channel 7, lane 1
``adc1_lane_p[14]``    T24, U24          LVDS, 100 Ω    in        channel 7, lane 2
``adc1_lane_p[15]``    R24, P24          LVDS, 100 Ω    in        channel 7, lane 3
``pps_right``          P25               LVCMOS25       in        PPS, right copy
====================== ================= ============== ========= =====================

Bank 7, RGMII and PHY management

====================== ================= ==================== ========= ==========================
Signal                 Pins              Standard             Direction Note
====================== ================= ==================== ========= ==========================
``osc_125``            C2                LVCMOS25             in        ULC_GPLL0T_IN, host PLL
``rgmii_rxc``          N6                LVCMOS25             in        PCLKT7_0, receive clock
``rgmii_rx_ctl``       K5                LVCMOS25             in        IDDRX1F on RXC
``rgmii_rxd[3:0]``     K4, L4, M6, M4    LVCMOS25             in        IDDRX1F on RXC
``rgmii_txc``          D4                LVCMOS25, fast slew  out       ODDRX1F on ``host_clk_txc``
``rgmii_tx_ctl``       D3                LVCMOS25, fast slew  out       ODDRX1F on ``host_clk``
``rgmii_txd[3:0]``     B1, B3, D2, E1    LVCMOS25, fast slew  out       ODDRX1F on ``host_clk``
``phy_mdc``            E3                LVCMOS25             out
``phy_mdio``           D1                LVCMOS25, pull-up    inout
``phy_reset_n``        F2                LVCMOS25             out
====================== ================= ==================== ========= ==========================

Bank 2, ADC control, coincidence input and LEDs

====================== ================= ============== ========= ===================================
Signal                 Pins              Standard       Direction Note
====================== ================= ============== ========= ===================================
``adc_sclk``           C23               LVCMOS25       out       held low
``adc_sdata``          C24               LVCMOS25       out       held low
``adc_cs_n[1:0]``      D23, D24          LVCMOS25       out       held high
``adc_reset``          B26               LVCMOS25       out       held low
``coincidence_in``     B24               LVCMOS25       in        not used by this release
``led[3:0]``           D25, E26, E24,    LVCMOS25       out       see the interface document
                       D26
====================== ================= ============== ========= ===================================

Bank 0, SDRAM data

====================== ======================================== ===================== =========
Signal                 Pins, lowest bit first                   Standard              Direction
====================== ======================================== ===================== =========
``sdram_dq[7:0]``      A2, A3, B4, A4, D5, C5, E6, D6           LVCMOS33, fast slew   inout
``sdram_dq[15:8]``     C6, B6, A5, A6, A8, A9, B8, C8           LVCMOS33, fast slew   inout
``sdram_dq[23:16]``    E8, D8, D9, C9, E10, D10, C10, B10       LVCMOS33, fast slew   inout
``sdram_dq[31:24]``    A10, A11, C11, B11, E11, D11, A12, A13   LVCMOS33, fast slew   inout
====================== ======================================== ===================== =========

Bank 1, SDRAM clock, control and address

====================== ======================================== ===================== =========
Signal                 Pins, lowest bit first                   Standard              Direction
====================== ======================================== ===================== =========
``osc_100``            A24 (URC_GPLL1T_IN, SDRAM PLL)           LVCMOS33              in
``sdram_clk``          E13                                      LVCMOS33, fast slew   out
``sdram_cke``          E14                                      LVCMOS33, fast slew   out
``sdram_cs_n``         D13                                      LVCMOS33, fast slew   out
``sdram_ras_n``        D14                                      LVCMOS33, fast slew   out
``sdram_cas_n``        C13                                      LVCMOS33, fast slew   out
``sdram_we_n``         C14                                      LVCMOS33, fast slew   out
``sdram_ba[1:0]``      B13, B14                                 LVCMOS33, fast slew   out
``sdram_a[12:0]``      A14, A15, D16, E16, B16, C16, A16, A17,  LVCMOS33, fast slew   out
                       B17, C17, D17, E17, C18
``sdram_dqm[3:0]``     D18, E19, D19, C19                       LVCMOS33, fast slew   out
====================== ======================================== ===================== =========

Clock plan
----------

Each side's bit clock is the only clock of its IDDRX2F cells. The core
clock comes from the left bit clock, because the silicon runs the core
from the sample clock, and the host and SDRAM clocks come from the board's
oscillators. ``syn/global_buffers.py`` puts every clock with five or more
clock loads, and every PLL output, on a primary (global) network through a
DCCA, so that nextpnr adds no buffer of its own.

=============== ========= ================================================= ================ ==============================
Clock           Frequency Source                                            Network          LPF constraint
=============== ========= ================================================= ================ ==============================
eclk_left/right 270 MHz   DCO pin through the bank's ECLKSYNCB, stopped by  edge clock of    FREQUENCY PORT adc*_dco_p
                          the gearing sequencer                             bank 6 or 3
lane_left/right 135 MHz   CLKDIVF (DIV 2.0) of the side's edge clock, reset primary          FREQUENCY NET lane_*
                          by the gearing sequencer
core_clk        60 MHz    EHXPLLL from lane_left, CLKI_DIV 9, CLKFB_DIV 4,  primary          FREQUENCY NET core_clk
                          CLKOP_DIV 10, feedback from CLKOP (PFD 15 MHz,
                          VCO 600 MHz)
host_clk        125 MHz   EHXPLLL from osc_125, CLKOP_DIV 5 (VCO 625 MHz)   primary          FREQUENCY NET host_clk
host_clk_txc    125 MHz   same PLL, CLKOS 2.0 ns (90°) after host_clk, for  primary          FREQUENCY NET host_clk_txc
                          RGMII TXC
rgmii_rxc       125 MHz   PHY, on the PCLK pin N6                           primary          FREQUENCY PORT rgmii_rxc
sdram_clk_core  100 MHz   EHXPLLL from osc_100, CLKOP_DIV 6 (VCO 600 MHz)   primary          FREQUENCY NET sdram_clk_core
sdram_clk_pin   100 MHz   same PLL, CLKOS 5.21 ns (187.5°) after            primary          FREQUENCY NET sdram_clk_pin
                          sdram_clk_core, to sdram_clk through an ODDRX1F
=============== ========= ================================================= ================ ==============================

The oscillator pins also carry ``FREQUENCY PORT`` constraints of 125 and
100 MHz. ``make test-constraints`` reads the table above and the port
table of the interface document and checks the LPF against both, so each
row keeps its clock, frequency and LPF constraint on its first line. The phases come from the VCO taps: CLKOS of the host PLL is one
VCO period and two eighths later than CLKOP (1.6 + 0.4 ns), and CLKOS of
the SDRAM PLL three periods and one eighth (5.0 + 0.21 ns). The LPF does
not locate the PLLs, so nextpnr chooses their sites.

The DCO pins also clock a 3-bit detector on each side, ahead of the edge
clock gate, so the host can see a bit clock while its edge clock is
stopped. Each detector has three flip-flops, because a net with five clock
loads would be put on a global network and lose the DCO pin's dedicated
route to ECLKSYNCB. The detectors are timed at 270 MHz with their crossings
into ``host_clk``.

The core contains no clock gate and no clock divider. Every core unit runs
on ``core_clk`` and qualifies its streams with valid levels, so no core
port carries an enable. A gate or divider wrapper added to the core later
must become a clock enable on ``core_clk`` in its ECP5 form, and each port
on the divided clock must carry that enable.

Every clock crossing, with its method and the bound on its routed delay,
is listed in the specification under "Clock crossings", and
``pnr/crossings.txt`` holds the bounds that ``pnr/summary.py`` checks.

Reset plan
----------

Each clock domain has one reset request, a level that is low while the
domain must be in reset, and one tree (``rtl/shell/shell_reset_tree.sv``)
that carries it to the domain's units. The request clears the tree's
synchronizer and every register of every copy directly, so each copy
asserts at once, also while the domain's clock is stopped. The release
passes the synchronizer once and then a chain of two registers per unit,
so every unit of a domain leaves reset on the same clock edge. The chains
are identical and carry ``keep``, so synthesis does not merge them, and
``make test-reset-copies`` counts them in the netlist.

============== ================== =============================== ============ ================================================
Domain         Clock              Request low while               Synchronizer Copies, by leaf index
============== ================== =============================== ============ ================================================
host           ``host_clk``       host PLL not locked             16 stages    0 top-level host logic, the other domains'
                                                                               requests, gearing sequencers, DCO detectors;
                                                                               1 register bus, station control, core bridge,
                                                                               second count, PHY management; 2 transmit MAC,
                                                                               frame builder, RGMII pins; 3 packet engine;
                                                                               4 event streamer; 5 trace capture host side;
                                                                               6 event buffer ownership and descriptors
lane_left,     ``lane_left``,     host reset, or the side's       3 stages     0 the side (pins, training, gearbox, time base,
lane_right     ``lane_right``     gearing sequencer holding the                window writes, settings, commands); 1 status
                                  lane                                         snapshot
core           ``core_clk``       host reset, core PLL not        3 stages     0 core register block and window input;
                                  locked, station control's core               1 analysis; 2 flagger; 3 synthesis;
                                  reset, or the left gearing                   4 beamformer; 5 trigger and events;
                                  sequencer's core hold                        6 window reader; 7 trace capture core side;
                                                                               and the ready register
sdram          ``sdram_clk_core`` host reset or SDRAM PLL not     3 stages     0 SDRAM controller and capture SDRAM side;
                                  locked                                       1 SDRAM clock pin
============== ================== =============================== ============ ================================================

The trees are ``u_host_reset``, ``u_lane_left_reset``,
``u_lane_right_reset``, ``u_core_reset`` and ``u_sdram_reset`` in
``station_top``, and the registers of leaf N are named
``TREE.g_leaf[N]``.

A copy is released S + 2 clocks after its request rises, where S is the
number of synchronizer stages: 18 host clocks after the host PLL locks, and
5 clocks of its own in the lane, core and SDRAM domains. The host reset
therefore also serves as the power-on reset.

The core tree also drives a ready register, one stage deeper than every
copy, which rises a core clock after the last copy is released and falls
with the request. The host bridge takes it as the reset of its core side
and, through a two-flop synchronizer and a host register, as the core's
ready level. Station control replays the core settings only after that
level rises, so no register write can reach a core unit still in reset,
and the bridge answers ``core not ready`` within 3 host clocks of the
core request falling, also when the core clock has stopped.

A few resets are taken from a copy of a tree, most of them through a
synchronizer on the clock of the registers that they reset:

=========================== =========================== ===================================================
Reset                       Taken from, released on     Registers
=========================== =========================== ===================================================
``fifo_rst_n``              SDRAM copy 0, 3 stages on   capture FIFO write side and its lost-word count
                            ``core_clk``
``view_rst_n``              SDRAM copy 0, 3 stages on   host's view of the SDRAM domain (status, readout)
                            ``host_clk``
``pin_rst_n``               SDRAM copy 1, 3 stages on   first-half input of the ``sdram_clk`` ODDRX1F,
                            ``sdram_clk_pin``           which holds the clock low in reset
``rx_rst_n``                host copy 2, 3 stages on    RGMII receive registers, receive MAC, receive FIFO
                            ``rgmii_rxc``               write side
``txc_rst_n``               host copy 2, 3 stages on    first-half input of the ``rgmii_txc`` ODDRX1F,
                            ``host_clk_txc``            which holds TXC low in reset
``host_sync_rst_n``         host copy 6, 2 stages on    event buffer full levels and descriptors, on the
                            ``core_clk``                core clock
DCO detector reset          host copy 0, released       3-bit DCO counters, on the DCO pins
                            without a synchronizer
``phy_reset_n`` (pin)       host copy 1                 low while the host domain is in reset and 10 ms
                                                        after, and again after a ``PHY_CONTROL`` write
=========================== =========================== ===================================================

The DCO detectors need no synchronized release, because any count will
do. The SDRAM pin registers of command, address and data have no reset.
The controller's registers ahead of them take the SDRAM reset
synchronously, so CKE, the command and DQM change only on clock edges.

The IDDRX1F and ODDRX1F of the RGMII pins and the SDRAM clock pin take no
reset. The RGMII data outputs are 0 from the first edge in reset, because
the transmit MAC registers that feed them take host copy 2 on
``host_clk``, and TXC and the SDRAM clock are held low through their
first-half input (see "I/O register resets" in the specification).
nextpnr does not time the reset of an I/O register, so ``pnr/summary.py``
reads the routed release delay of any that has one and fails a seed where
it passes half a period. The generic DDR registers, used out of context
and in the host unit tests, take no reset either.

What a reset of each domain alone does is given in the specification
under "Verification of the resets".

X2 gearing start-up
~~~~~~~~~~~~~~~~~~~

Each IDDRX2F of a side divides the edge clock by two on its own, so every
IDDRX2F and the side's CLKDIVF must start on the same edge-clock edge. The
sequencer of each side (``rtl/shell/gearing_start.sv``) runs the X2
gearing synchronization on the host clock, because ECLKSYNCB acts on STOP
only at bit-clock edges and the lane clock is absent while the divider is
held. The steps, 8 host clocks (64 ns) each, are:

1. stop the edge clock at ECLKSYNCB (STOP high);
2. reset the CLKDIVF and every IDDRX2F of the side;
3. release that reset while the edge clock is still stopped;
4. restart the edge clock (STOP low);
5. release the side's lane reset request.

The sequence runs once the side's DCO detector has seen 64 beat changes,
each within 8 host clocks of the last, after the host reset and after
every loss of the bit clock. It runs again on every rising edge of the
side's training request, that is before every training attempt. A beat
that holds for 8 host clocks counts as a lost bit clock, and the
sequencer then asserts STOP, the gearing reset and the lane reset request
at once and waits for the bit clock again.

The left lane clock is the core PLL's reference, so every left sequence
also holds the core reset request from its first step until the core
PLL's lock has been seen, through a synchronizer, after the restart. A
lock not seen within 2^21 host clocks (16.8 ms) starts the whole left
sequence again, lane reset included. The step length and the time-out
are the project's own figures (see "Lane clocking and start-up" in the
specification).

Floorplan
---------

The release run of ``make pnr`` places the whole design by wire length
without regions, from the pins of the LPF. Its placement is the picture at
the end of this section. Only the pins and the clock and reset networks of
the sections above are fixed.

A floorplan of regions, ``pnr/floorplan.py``, places each unit beside the
pins or the block rows that it uses. It draws one region per unit and kind
of site, binds every block RAM and multiplier to a site inside its region,
and holds the logic of each lane side in its region. The logic of the other
units follows its blocks and pins by wire length. nextpnr-ecp5 runs the file
after packing (``--pre-place``) when you name it in ``PNR_FLOORPLAN``. With
it the lanes were estimated 35 to 55 MHz faster, but router1 routed a tenth
to a third as fast as without it, and no seed finished routing
(``runs/pnr-full.md``, attempts 14 to 16), so the release run does not use
it. The rest of this section describes that floorplan.

Cells are taken into a region by the prefix of their instance name, so the
regions follow the hierarchy and not the leaf names. Flip-flops that belong
to no unit (reset synchronizers and leaves, the lane halves of the status
snapshots) follow their clock, so those on the lane clock of a side are
held with that side's lane logic. The host-written settings registers are
clocked by the host and stay out of the lane regions. The last register of
each reset copy sits in its tree's hierarchy, so only the lane regions,
which take flip-flops by clock, hold it with its unit.

Site rows
~~~~~~~~~

The script reads the sites from the chip database, so the rows below are
those that nextpnr reports for the LFE5U-85F. Columns run from 0 (left pins)
to 126 (right pins) and rows from 0 (top pins) to 95. Logic slices fill
columns 2 to 124 in every row from 2 to 93 except the block rows.

========== ======================= ============ ===========================================
Site       Rows                    Sites a row  Columns
========== ======================= ============ ===========================================
MULT18X18D 10, 34, 58              52           4 to 119, in pairs (28 up to column 63)
DP16KD     22, 46, 70, 82          52           4 to 120 (12 up to 28, 16 from 31 to 64,
                                                12 from 69 to 93, 12 from 96)
========== ======================= ============ ===========================================

The pins of the LPF lie as follows:

============== ============= ========================================
Bank           Edge          Station pins
============== ============= ========================================
6 (ADC0)       left          rows 47 to 86
3 (ADC1)       right         rows 47 to 86
7 (RGMII)      left          rows 11 to 44
2              right         rows 11 to 17
0 (SDRAM data) top           columns 4 to 65
1 (SDRAM)      top           columns 69 to 105, ``osc_100`` at 121
============== ============= ========================================

Regions
~~~~~~~

The design uses 144 of the 156 multipliers (92 %) and 206 of the 208 block
RAMs (99 %), so regions that never overlapped could not each stay below the
limit. The multiplier bands share row 34 instead. The analysis group needs
64 multipliers, so at 85 % it needs 76 sites: row 58 and the 24 sites of row
34 from column 69. The synthesis group needs 56, so 66 sites at least: row
10 and the 16 sites of row 34 up to column 36. The flagger's 24 multipliers
take the middle of row 34 (36 sites from column 22 to 101). Row 34 then
holds 40 multipliers of the three groups in 52 sites.

The block RAMs are split the same way. Rows 22 and 46 hold the synthesis
group (44, the whole of row 22 at 84.6 %), the flagger (28), the host (6)
and the capture FIFO (4), which leaves 22 sites. Rows 70 and 82 hold the
lane window buffers (48), the analysis group (24) and the beamformer (4),
which leaves 28. The 48 event memories therefore take the left part of rows
22 and 46 beside the host and the middle of row 82.

Inside the bands, the four antennas take four strips of columns, centred on
columns 17, 48, 79 and 110. The analysis bank of an antenna (its filter,
its lane of the FFT with the twiddle and stage E multipliers, its input,
history and reorder memories), its two flagger lanes (multipliers, delay and
result memories, and the three tracking memory macros that hold their words)
and its synthesis bank (filter, inverse FFT twiddle lane, stage B lines, bin
buffers and history memories) are drawn to the antenna's strip, so the data
of one antenna runs down the device within its strip. The tap ROMs and
twiddle tables, which every bank of a group reads, are drawn to the middle
(column 63). The instance patterns that name the banks are listed in
``BANKS`` of the script, and the floorplan is refused when one of them finds
no block, because an instance has then been renamed.

Every block of a type is bound at once by a least-cost assignment to the
free sites of its own region. The cost of a site is the Manhattan distance
to the block's home (its strip, or the middle, at the first row of its
region) raised to the power 1.5, so a bank that must give up sites loses
several near ones rather than one far one. The lane window buffers are drawn
to rows 70 and 82 beside their lane logic. The host, event, capture and
beamformer memories count a quarter and take the sites that are left. Within
a bank the blocks are bound in the order of their instance names along the
rows. Each run lists the columns and rows that every bank took below the
fill table of ``floorplan.md``. The measured effect is recorded in
``runs/floorplan-banks.md``.

The fill below is that of the netlist synthesized by ``make synth`` from the
RTL of commit 795755a (61,818 logic cells), as ``pnr/floorplan.py`` printed
it. The logic rows other than the lane sides give the bands that the file
draws for the other units, whose logic is not held by default. Logic rows
count LUTs. The flip-flop fill of each region is within 8 percentage points
of its LUT fill except where a flip-flop row is given. Attempt 14 of
``runs/pnr-full.md`` (netlist of commit 7186db4, 64,651 logic cells)
accepted the same regions with the same block fill, the fullest being the
synthesis block RAMs at 84.6 % and the analysis multipliers at 84.2 %. Its
logic fill was not recorded here.

===================== ====================================== ============ ====== ====== ======
Region                Rectangles (columns, rows)             Cell type    Cells  Sites  Fill
===================== ====================================== ============ ====== ====== ======
lane_left             2-30, 44-93                            DP16KD       24     36     66.7 %
lane_right            96-124, 44-93                          DP16KD       24     36     66.7 %
host_memories         2-46, rows 22 and 46                   DP16KD       6      40     15.0 %
event_memories        2-64, rows 22 and 46; 31-95, row 82    DP16KD       48     84     57.1 %
capture               20-110, 2-22                           DP16KD       4      39     10.3 %
synthesis_memories    2-124, row 22                          DP16KD       44     52     84.6 %
flagger_memories      2-124, row 46; 31-95, row 22           DP16KD       28     80     35.0 %
analysis_memories     2-124, row 70; 69-95, row 46           DP16KD       24     64     37.5 %
beamformer            22-104, 59-93                          DP16KD       4      72     5.6 %
synthesis_multipliers 2-124, row 10; 2-36, row 34            MULT18X18D   56     68     82.4 %
flagger_multipliers   22-101, row 34                         MULT18X18D   24     36     66.7 %
analysis_multipliers  2-124, row 58; 69-124, row 34          MULT18X18D   64     76     84.2 %
lane_left             2-30, 44-93                            LUT          2,367  10,672  22.2 %
lane_right            96-124, 44-93                          LUT          1,502  10,672  14.1 %
host                  2-40, 2-45                             LUT          5,539  12,792  43.3 %
                                                             flip-flop    7,214  12,792  56.4 %
events                2-64, 2-45                             LUT          2,113  20,664  10.2 %
capture               20-110, 2-22                           LUT          793    13,832  5.7 %
synthesis             2-124, 2-33                            LUT          17,341 29,520  58.7 %
flagger               22-110, 23-57                          LUT          8,239  23,496  35.1 %
analysis              2-124, 35-81                           LUT          14,539 43,296  33.6 %
beamformer            22-104, 59-93                          LUT          7,079  21,912  32.3 %
                                                             flip-flop    11,011 21,912  50.3 %
===================== ====================================== ============ ====== ====== ======

The flow refuses the floorplan, and nextpnr stops before placement, when a
region holds more than 85 % of its sites of one cell type, when a set of
overlapping regions holds more cells of one type than the sites they share
(so that every region can be under its limit and the whole still not fit),
or when a region catches no cell, which means that an instance was renamed.
Each run writes the fill of every region to ``floorplan.md`` in its run
folder, and ``pnr/summary.py`` copies it into ``summary.md``. ``make
test-pnr-summary`` checks the refusal on a region of one tile that is given
seven flip-flops.

Placement trials
~~~~~~~~~~~~~~~~

The netlist above was placed without routing on seed 13 unless a row
names another, one thread each, by ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --placer static --no-tmdriv --threads 1 --seed 13 --no-route
--pre-place FILE`` with the LPF of the same commit. The four rows with
blocks in regions ran ``pnr/floorplan.py`` of commit e268f0b or a copy that
held less logic, and the rows with bound blocks ran that of commit 6a02f09.
A run that was stopped gives no wire length or estimate, and its
annealing column names the step at which it was stopped.

========================================= =============== ===================== =========== ======== ========= ==========
Floorplan                                 Run             Annealing             Wire length core_clk lane_left lane_right
========================================= =============== ===================== =========== ======== ========= ==========
none                                      1,073 s         454 s                 841,584     44.4     68.6      65.4
blocks and every unit's logic in regions  stopped, 21 min strict legaliser
blocks and the shell's logic in regions   stopped, 26 min strict legaliser
blocks in regions                         stopped, 27 min first iteration
blocks in regions, lane logic held        stopped, 15 min first iteration
blocks bound, no logic held               974 s           485 s                 760,250     44.6     73.2      48.8
blocks bound, lane logic held (default)   997 s           497 s                 760,817     45.2     128.7     110.5
the same, seed 2                          944 s           475 s                 753,792     44.2     117.0     121.4
the same, timing-driven (no --no-tmdriv)  1,460 s         715 s                 794,978     36.3     112.3     117.0
========================================= =============== ===================== =========== ======== ========= ==========

The clock columns are nextpnr's estimates after placement in MHz, against
60 and 135 MHz. With the default floorplan the other estimates were 59.1
MHz for the host clock (61.2 without a floorplan), 63.7 MHz for the SDRAM
clock (91.3) and 163.7 MHz for the RGMII receive clock (142.0). Every cell
of both lane sides stayed inside its region, and 93 % of the synthesis
group's logic cells, 89 % of the analysis group's and 88 % of the
beamformer's fell inside the bands that the file draws for them. The SDRAM
estimate is lower because its logic is no longer held near the top edge.
Timing-driven placement (``PNR_TMDRIV=1``) took half as long again and
ended with 4.5 % more wire and a lower core estimate on the same seed.
None of these trial placements was routed, so neither the floorplan nor
the placement mode is judged by routed timing here.

Placement picture
~~~~~~~~~~~~~~~~~

The placement picture of ``pnr/summary.py`` (``placement.png`` in the run
folder) and of ``pnr/place.sh`` outlines every region in the colour of its
unit: left lane logic blue, right lane logic dark blue, window reader green,
host purple, analysis yellow, synthesis cyan, flagger red, beamformer light
green, trigger and events brown, capture orange and the rest of the core
grey. ``pnr/summary.py`` draws the release seed, or the first seed of the
run that routed when the release seed did not.

.. Release placement picture: replace the figure below with the routed
   placement of the release seed (runs/placement-COMMIT-seedN.png, copied
   from build/shell/pnr/placement.png) and name its run in the caption.

.. figure:: ../runs/placement-5a49e12-seed11.png

   Routed placement of seed 11, the release seed of ``pnr/seeds.txt``, in
   attempt 18 (``make pnr`` on the netlist of commit 5a49e12, 15,194 s,
   ``runs/pnr-full.md``). That run had no floorplan, so no region is
   outlined.
