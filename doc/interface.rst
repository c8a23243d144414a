Station prototype interface
===========================

This document lists what you see at the station's pins, on its register
bus and in its packets. Behaviour behind the registers is defined in the
specification (``doc/spec.rst``). All multi-byte fields on the wire are
big-endian. Register addresses are byte addresses of 32-bit words.

Top-level ports
---------------

The pin, bank and I/O standard of every port are fixed in
``constraints/station.lpf``, and the table below is kept equal to it.

============================== ===== ========= ====================
Signal                         Dir   Standard  Clock
============================== ===== ========= ====================
adc0_lane_p/n[15:0]            in    LVDS25    eclk_left
adc0_dco_p/n                   in    LVDS25    (clock, 270 MHz)
adc0_fco_p/n                   in    LVDS25    eclk_left
adc1_lane_p/n[15:0]            in    LVDS25    eclk_right
adc1_dco_p/n                   in    LVDS25    (clock, 270 MHz)
adc1_fco_p/n                   in    LVDS25    eclk_right
pps_left, pps_right            in    LVCMOS25  eclk_left, eclk_right
osc_125                        in    LVCMOS25  (clock)
osc_100                        in    LVCMOS33  (clock)
rgmii_txc, rgmii_tx_ctl,       out   LVCMOS25  host
rgmii_txd[3:0]
rgmii_rxc                      in    LVCMOS25  (clock)
rgmii_rx_ctl, rgmii_rxd[3:0]   in    LVCMOS25  rgmii_rx
phy_mdc, phy_mdio, phy_reset_n io    LVCMOS25  host
sdram_clk, sdram_cke,          out   LVCMOS33  sdram
sdram_cs_n, sdram_ras_n,
sdram_cas_n, sdram_we_n,
sdram_ba[1:0], sdram_a[12:0],
sdram_dqm[3:0]
sdram_dq[31:0]                 io    LVCMOS33  sdram
adc_sclk, adc_sdata,           out   LVCMOS25  host
adc_cs_n[1:0], adc_reset
coincidence_in                 in    LVCMOS25  (unused until the
                                               coincidence input)
led[3:0]                       out   LVCMOS25  host
============================== ===== ========= ====================

Core module
-----------

``station_core`` is the silicon RTL. It contains no FPGA primitive. Its
memories use the wrappers in ``rtl/wrap``.

================= ===== ======= ====== =====================================================
Port              Dir   Width   Clock  Meaning
================= ===== ======= ====== =====================================================
clk               in    1              core clock
rst_n             in    1       clk    core reset, synchronized
host_clk          in    1              host clock, event memory read side and ownership
host_rst_n        in    1       host   host reset, synchronized
continuous        in    1       static 1 when every window is delivered (silicon)
hold              in    1       clk    station control hold, stops triggering and recording
in_valid          in    1       clk    sample of every channel valid
in_first          in    1       clk    first sample of a window
in_tag            in    48      clk    window tag, valid with in_first
in_sample         in    8x12    clk    one sample per channel
reg_req           in    1       clk    register request, one cycle
reg_we            in    1       clk    write when 1
reg_addr          in    11      clk    word index within the core block
reg_wdata         in    32      clk    write data
reg_ack           out   1       clk    one cycle, 1 to 4 cycles after reg_req
reg_rdata         out   32      clk    read data, valid with reg_ack
buf_free          in    4       host   host's free level per buffer (synchronized inside)
buf_full          out   4       clk    core's full level per buffer, reset by host_rst_n only
buf_tag           out   4x48    clk    sample index of trace sample 0, stable while full
buf_beams         out   4x8     clk    beam mask, stable while full
buf_rfi           out   4x8     clk    RFI frame mask, stable while full
evt_rd_buf        in    2       host   event memory read: buffer
evt_rd_chan       in    3       host   channel
evt_rd_addr       in    11      host   sample offset from trace sample 0
evt_rd_data       out   12      host   sample, two host cycles after the address
probe             out   32      clk    trace-capture probe word
================= ===== ======= ====== =====================================================

Register map
------------

The host block answers at once. The core block is reached through the
bridge and answers within 1,024 host clocks or with ``core not ready``.

Station (host clock)

=========== ================= ====== ============= ==========================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= ==========================================
0x0000      ID                RO     0x4F4D4E49    ``OMNI``
0x0004      VERSION           RO     0x00010000
0x0008      STATUS            RO                   0 left locked, 1 right locked, 2 core PLL
                                                   locked, 3 core released, 4 armed, 5 time
                                                   base running, 6 recovery active
0x000C      CONTROL           W                    0 arm, 1 core reset, 2 retrain left,
                                                   3 retrain right, 4 clear counters
                                                   (all self-clearing pulses)
0x0010      IP_ADDRESS        RW     0xC0A8010A
0x0014      MAC_HIGH          RW     0x00000200    bits 15..0
0x0018      MAC_LOW           RW     0x00000001
0x001C      EVENT_PORT        RW     7001          bits 15..0
0x0020      SCRATCH           RW     0
0x0024      RECOVERY_COUNT    RO     0
0x0028      AUTO_RECOVERY     RW     1             bit 0
=========== ================= ====== ============= ==========================================

Time base (host clock, lane values through snapshot handshake)

=========== ================= ====== ============= ==========================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= ==========================================
0x0100      PPS_TOLERANCE     RW     16            samples
0x0104      PPS_SKEW          RW     0             signed bits, right side placement
0x0108      SECOND_COUNT      RO     0
0x010C      PPS_LATCH_HIGH    RO     0             bits 47..32 of the last latch
0x0110      PPS_LATCH_LOW     RO     0             bits 31..0; reading HIGH snapshots LOW
0x0114      PPS_FLAGS         RC     0             0 phase alarm, 1 edge moved, 2 filled in,
                                                   3 ignored, 4 reacquired (clear on read)
0x0118      PPS_MISSING       RO     0
0x011C      PPS_IGNORED       RO     0
0x0120      PPS_REACQUIRED    RO     0
0x0124      PPS_EDGES         RO     0             3..0 left bit, 11..8 right bit
0x0128      PPS_DELAY         RW     0             6..0 left DELAYF, 14..8 right DELAYF
0x012C      PPS_INTERVAL      RO     180000000     predicted interval, samples
=========== ================= ====== ============= ==========================================

Lanes (host clock, lane values through snapshot handshake)

=========== ================= ====== ============= ==========================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= ==========================================
0x0200+4i   LANE_TRIM[i]      RW     0             signed 8-bit delay trim, lane i = 0..31
0x0280      FCO_DELAY_LEFT    RO                   trained delay
0x0284      FCO_DELAY_RIGHT   RO
0x0288      FCO_ERRORS_LEFT   RO     0
0x028C      FCO_ERRORS_RIGHT  RO     0
0x0290      OVERRUNS_LEFT     RO     0
0x0294      OVERRUNS_RIGHT    RO     0
0x0298      LOCK_LOSS_LEFT    RO     0
0x029C      LOCK_LOSS_RIGHT   RO     0
0x02A0      TAG_MISMATCH      RO     0
=========== ================= ====== ============= ==========================================

Events (host clock)

=========== ================= ====== ============= ==========================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= ==========================================
0x0300      BUFFER_STATE      RO                   3..0 free, 7..4 full, 11..8 sending
0x0304      EVENTS_SENT       RO     0
0x0308      EVENTS_LOST       RO     0             discarded after a loss of lock
=========== ================= ====== ============= ==========================================

Trace capture (host clock)

=========== ================= ====== ============= ==========================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= ==========================================
0x0400      CAPTURE_CONTROL   RW     0             0 run, 1 stop on trigger
0x0404      CAPTURE_POST      RW     0             words after a trigger before stopping
0x0408      CAPTURE_STATUS    RO                   0 running, 1 FIFO overflow (sticky)
0x040C      CAPTURE_POINTER   RO                   next SDRAM word address
0x1000_0000 SDRAM window      RO                   64 MB, read while capture is stopped
=========== ================= ====== ============= ==========================================

Core block (0x0001_0000 + 4 x index, core clock through the bridge)

Indices 0x000 to 0x0FF are settings with a master copy in the host
domain. Reads of a setting return the master copy. Indices from 0x100
are status, read live from the core.

=============== ================== ====== ======== ==========================================
Index           Name               Access Reset    Fields and effects
=============== ================== ====== ======== ==========================================
0x000+8c+g      GROUP[c][g]        RW     0x001    3..0 requantization shift q (1..8),
                                                   6..4 synthesis shift r (0..7); channel c,
                                                   group g
0x040+2c        BAND_MASK_LOW[c]   RW     0xFFC00000 bins 31..0 of channel c
0x041+2c        BAND_MASK_HIGH[c]  RW     0x01FFFFFF bins 63..32
0x050           MEDIAN_STEP        RW     6        3..0 step shift s
0x051           MEDIAN_FLOOR       RW     16       23..0
0x052           MEDIAN_RATIO       RW     160      7..0, sixteenths
0x053           BROADBAND_COUNT    RW     16       6..0
0x054           INTEGRATION        RW     10       3..0 log2 of settled hops
0x055           PULSE_DETECTOR     RW     6        3..0 time constant n, 8 veto enable
0x056           PULSE_RATIO        RW     0x1B20   7..0 num (32), 15..8 den (27)
0x060+a         ALIGN_DELAY[a]     RW     0        8..0 samples, antenna a
0x068+4b+a      BEAM_DELAY[b][a]   RW     0        5..0 samples
0x088+b         THRESHOLD[b]       RW     0xFFFF   15..0
0x090           PRETRIGGER         RW     1024     10..0 (64 to 1984)
0x091           TRIGGER_CONTROL    RW     0x000    0 enable, 15..8 beam enable mask
0x092           PROBE_SELECT       RW     0        3..0
0x093           COMMAND            W               0 clear counters (pulse, no master copy
                                                   replay)
0x100           TRIGGERS           RO              accepted triggers
0x101           REFUSED            RO              refused triggers
0x102           VETOED             RO              events dropped by the veto
0x103           TRUNCATED          RO              events whose run ended early
0x104           WINDOWS            RO              windows processed
0x105           RUNS               RO              runs started
0x108+c         RFI_FRAMES[c]      RO              flagged frames, channel c
0x200+64c+k     FLAG_COUNT[c][k]   RO              zeroed settled hops
0x400+64c+k     INTEGRATED[c][k]   RO              integrated power
=============== ================== ====== ======== ==========================================

Register protocol
-----------------

Requests go to UDP port 7000. The reply goes to the request's source
address and port.

Request (16 bytes, then write data)

====== ===== ================================================
Offset Bytes Field
====== ===== ================================================
0      2     magic 0x4F50
2      1     opcode: 1 open, 2 read, 3 write, 4 read repeated
3      1     count, number of words minus one (0 to 255)
4      4     session
8      4     sequence
12     4     address
16     4n    write data (write only)
====== ===== ================================================

A read returns ``count + 1`` words from consecutive addresses. A read
repeated returns ``count + 1`` words from the same address (used for
FIFO-style readout). An open carries no data. A burst never crosses
from one block into another and a burst that would is refused with
``bad address``.

Response (20 bytes, then read data)

====== ===== ================================================
Offset Bytes Field
====== ===== ================================================
0      2     magic 0x4F50
2      1     opcode with bit 7 set
3      1     status: 0 ok, 1 stale, 2 session, 3 core not
             ready, 4 bad address, 5 bad request
4      4     session
8      4     sequence of the request
12     4     address
16     4     last accepted sequence number ``L``, or the current
             session for status ``session``
20     4n    read data (ok reads only)
====== ===== ================================================

A refused request is not executed and its response is not cached.

Event datagrams
---------------

Events leave from UDP port 7001 to the current session's address and
the event port register. The 24,600-byte event (header and data, see the
specification) is cut into 17 fragments. Fragment ``f`` carries event
bytes ``1464 f`` to ``min(1464 f + 1463, 24599)``.

====== ===== ================================================
Offset Bytes Field
====== ===== ================================================
0      2     magic 0x4F45
2      1     fragment index (0 to 16)
3      1     fragment count (17)
4      4     event number
8      n     event bytes (1,464, and 1,176 in the last)
====== ===== ================================================

Requests that meet
------------------

To be completed with the outcome of each case:

- a host write to a setting during the replay after a core reset;
- register access during recovery;
- a buffer release while the core freezes another buffer;
- SDRAM readout while capture runs;
- two host sessions;
- a duplicate request crossing its response.
