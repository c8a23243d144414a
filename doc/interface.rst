Station prototype interface
===========================

This document lists what you see at the station's pins, on its register
bus and in its packets. Behaviour behind the registers is defined in the
specification (``doc/spec.rst``). All multi-byte fields on the wire are
big-endian. Register addresses are byte addresses of 32-bit words.

Top-level ports
---------------

The pin, bank and I/O standard of every port are fixed in
``constraints/station.lpf`` and explained in ``doc/pins.rst``, and the
table below is kept equal to them. Only the true pin of a differential
port is a port of ``station_top``. The complement pin is implied by the
LVDS buffer. LVDS inputs use the on-chip 100 Ω termination, and LVDS25
is written ``IO_TYPE=LVDS`` in the LPF. Lane ``i`` of an ADC carries lane
``i mod 4`` of channel ``i / 4`` of that ADC.

.. list-table::
   :header-rows: 1
   :widths: 22 5 9 12 12 40

   * - Port
     - Dir
     - Standard
     - Clock
     - Bank
     - Pins
   * - adc0_lane_p[15:0]
     - in
     - LVDS25
     - eclk_left
     - 6
     - K2, K3, L2, K1, N1, N3, P4, P6, R4, R6, V4, U6, W4, W5, T3, R3
   * - adc0_dco_p
     - in
     - LVDS25
     - (clock, 270 MHz)
     - 6
     - H2 (PCLKT6_0), complement H1
   * - adc0_fco_p
     - in
     - LVDS25
     - eclk_left
     - 6
     - H3, complement J3
   * - adc1_lane_p[15:0]
     - in
     - LVDS25
     - eclk_right
     - 3
     - K25, K24, L25, K26, N26, N24, P23, P21, R23, R21, V23, U21, W23, W22, T24, R24
   * - adc1_dco_p
     - in
     - LVDS25
     - (clock, 270 MHz)
     - 3
     - H25 (PCLKT3_0), complement H26
   * - adc1_fco_p
     - in
     - LVDS25
     - eclk_right
     - 3
     - H24, complement J24
   * - pps_left
     - in
     - LVCMOS25
     - eclk_left
     - 6
     - P2
   * - pps_right
     - in
     - LVCMOS25
     - eclk_right
     - 3
     - P25
   * - osc_125
     - in
     - LVCMOS25
     - (clock, 125 MHz)
     - 7
     - C2 (ULC PLL input)
   * - osc_100
     - in
     - LVCMOS33
     - (clock, 100 MHz)
     - 1
     - A24 (URC PLL input)
   * - rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - LVCMOS25, fast slew
     - host, TXC on host_clk_txc
     - 7
     - D4, D3, B1, B3, D2, E1
   * - rgmii_rxc
     - in
     - LVCMOS25
     - (clock, 125 MHz)
     - 7
     - N6 (PCLKT7_0)
   * - rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - LVCMOS25
     - rgmii_rx
     - 7
     - K5, K4, L4, M6, M4
   * - phy_mdc, phy_mdio, phy_reset_n
     - out, io, out
     - LVCMOS25
     - host
     - 7
     - E3, D1 (pull-up), F2
   * - sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - LVCMOS33, fast slew
     - sdram
     - 1
     - E13, E14, D13, D14, C13, C14
   * - sdram_ba[1:0], sdram_a[12:0]
     - out
     - LVCMOS33, fast slew
     - sdram
     - 1
     - B13, B14, A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17, C18
   * - sdram_dqm[3:0]
     - out
     - LVCMOS33, fast slew
     - sdram
     - 1
     - D18, E19, D19, C19
   * - sdram_dq[31:0]
     - io
     - LVCMOS33, fast slew
     - sdram
     - 0
     - A2, A3, B4, A4, D5, C5, E6, D6, C6, B6, A5, A6, A8, A9, B8, C8, E8, D8, D9, C9,
       E10, D10, C10, B10, A10, A11, C11, B11, E11, D11, A12, A13
   * - adc_sclk, adc_sdata, adc_cs_n[1:0], adc_reset
     - out
     - LVCMOS25
     - host
     - 2
     - C23, C24, D23, D24, B26
   * - coincidence_in
     - in
     - LVCMOS25
     - (unused until the coincidence input)
     - 2
     - B24
   * - led[3:0]
     - out
     - LVCMOS25
     - host
     - 2
     - D25, E26, E24, D26

The ADC control pins are held idle (``adc_sclk``, ``adc_sdata`` and
``adc_reset`` low, both ``adc_cs_n`` high), so the ADCs run on their pin
straps. ``coincidence_in`` is not used by this release. The LEDs show
station state, each bit a host-clock level:

=== ===========================================================
LED Lit while
=== ===========================================================
0   the host second count runs, from the first PPS on ``pps_left``
    after the host reset
1   station control has released the core (STATUS bit 3)
2   a register session is open
3   a recovery runs (STATUS bit 6)
=== ===========================================================

``sdram_clk`` is the SDRAM domain's clock 187.5 degrees (5.21 ns) late,
and the other SDRAM pins change on ``sdram_clk_core``. ``sdram_cs_n`` is
held low, ``sdram_cke`` is low only while the SDRAM domain is in reset,
and the station drives ``sdram_dq`` except around reads. The timing is
given in the specification.

Core module
-----------

``station_core`` is the silicon RTL. It contains no FPGA primitive. Its
memories use the wrappers in ``rtl/wrap``.

================= ===== ======= ====== =====================================================
Port              Dir   Width   Clock  Meaning
================= ===== ======= ====== =====================================================
clk               in    1              core clock
rst_n             in    1       clk    core reset, synchronized (window input, register block)
analysis_rst_n    in    1       clk    copy of the core reset for the analysis banks
flagger_rst_n     in    1       clk    copy of the core reset for the flagger
synthesis_rst_n   in    1       clk    copy of the core reset for the synthesis banks
beamformer_rst_n  in    1       clk    copy of the core reset for the beamformer
events_rst_n      in    1       clk    copy of the core reset for trigger and event memory
host_clk          in    1              host clock, event memory read side and ownership
host_rst_n        in    1       host   host reset, synchronized
continuous        in    1       static 1 when every window is delivered (silicon)
hold              in    1       clk    station control hold, stops triggering and recording
in_valid          in    1       clk    sample of every channel valid. May be low in any cycle,
                                       inside a window too, and no result depends on the gaps
in_first          in    1       clk    first sample of a window
in_tag            in    48      clk    window tag, valid with in_first
in_sample         in    8x12    clk    one sample per channel
reg_req           in    1       clk    register request, one cycle
reg_we            in    1       clk    write when 1
reg_addr          in    11      clk    word index within the core block
reg_wdata         in    32      clk    write data
reg_ack           out   1       clk    one cycle, within 16 cycles of reg_req
reg_rdata         out   32      clk    status read data, valid with reg_ack; 0 for settings
buf_free          in    4       host   host's free level per buffer (synchronized inside)
buf_full          out   4       clk    core's full level per buffer, reset by host_rst_n only
buf_tag           out   4x48    clk    sample index of trace sample 0, stable while full
buf_beams         out   4x8     clk    beam mask, stable while full
buf_rfi           out   4x8     clk    RFI frame mask, stable while full
buf_pretrigger    out   4x11    clk    ``N_pre`` that placed the trace, stable while full
evt_rd_buf        in    2       host   event memory read: buffer
evt_rd_chan       in    3       host   channel
evt_rd_addr       in    11      host   sample offset from trace sample 0
evt_rd_data       out   12      host   sample, four host cycles after the address
probe             out   32      clk    trace-capture probe word (see "Probe words")
probe_trigger     out   1       clk    accepted-trigger pulse, marks the ``probe`` word taken on the
                                       same clock edge
================= ===== ======= ====== =====================================================

The bridge that drives the register port treats a request that gets no
``reg_ack`` within 16 core clocks as ``core not ready``. The host answers
every read of a setting from its master copy and never forwards it, so
the core port returns 0 for a settings index.

Register map
------------

Four blocks of host registers answer at once on the host clock. The core
block is reached through the bridge and answers within 1,024 host clocks
or with ``core not ready``. Writes keep only the defined bits of a
register, and reads return 0 in the other bits. Write-only registers read
as 0. Access is RO (read only), RW (read and write), W (write only, reads
0) or RC (read, and the bits returned are cleared). A write to an RO
register, an undefined or unaligned address, or a burst that crosses from
one block into another is refused with ``bad address``.

Counters are 32 bits and wrap unless their row says otherwise. Values from the lane domains reach the
host registers through a repeated snapshot, so a lane value is at most a
few microseconds old when read, and the words of one register are
consistent with each other. Settings for the lane domains (trims, PPS
delay, skew and tolerance) reach the lanes the same way after a write.

Station (host clock)

=========== ================= ====== ============= =====================================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= =====================================================
0x0000      ID                RO     0x4F4D4E49    ``OMNI``
0x0004      VERSION           RO     0x00010000
0x0008      STATUS            RO     0             0 left locked, 1 right locked, 2 core PLL locked,
                                                   3 core released (station control running, also
                                                   while an arming waits for its PPS), 4 armed,
                                                   5 time base running, 6 recovery active
0x000C      CONTROL           W                    self-clearing pulses: 0 arm, 1 core reset (keeps
                                                   the arming, so sample zero is placed again at the
                                                   next PPS), 2 retrain left, 3 retrain right, 4 clear
                                                   the host counters. Arm, core reset and retrain act
                                                   only while STATUS bit 3 is set (core reset and
                                                   retrain also while held after a loss without
                                                   automatic recovery)
0x0010      IP_ADDRESS        RW     0xC0A8010A    station IPv4 address (192.168.1.10)
0x0014      MAC_HIGH          RW     0x00000200    bits 15..0, MAC bytes 0 and 1
0x0018      MAC_LOW           RW     0x00000001    MAC bytes 2 to 5
0x001C      EVENT_PORT        RW     7001          bits 15..0, destination port of event datagrams,
                                                   used from the next event
0x0020      SCRATCH           RW     0
0x0024      RECOVERY_COUNT    RO     0             recoveries started by station control. A loss
                                                   during a recovery's restart begins the same
                                                   recovery again and is not counted again
0x0028      AUTO_RECOVERY     RW     1             bit 0, recover without the host after a loss.
                                                   Writing 1 while the core is held after a loss
                                                   starts a recovery of both sides at once
=========== ================= ====== ============= =====================================================

Time base (host clock, values of the left side unless named)

=========== ================= ====== ============= =====================================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= =====================================================
0x0100      PPS_TOLERANCE     RW     16            bits 15..0, ``T`` in samples (host clocks for the
                                                   second count)
0x0104      PPS_SKEW          RW     0             bits 7..0, signed, in bits: ADC1's frame skew
                                                   against ADC0's at the pins plus FCO_DELAY_RIGHT
                                                   less FCO_DELAY_LEFT (specification, "Arming and
                                                   sample zero"). Used at every arming
0x0108      SECOND_COUNT      RO     0             host-domain second count
0x010C      PPS_LATCH_HIGH    RO     0             bits 15..0, bits 47..32 of ``L``. A read snapshots
                                                   bits 31..0 into PPS_LATCH_LOW
0x0110      PPS_LATCH_LOW     RO     0             bits 31..0 of ``L`` from the last read of
                                                   PPS_LATCH_HIGH
0x0114      PPS_FLAGS         RC     0             sticky: 0 phase alarm, 1 edge moved, 2 filled in,
                                                   3 ignored, 4 reacquired
0x0118      PPS_MISSING       RO     0             filled-in seconds
0x011C      PPS_IGNORED       RO     0             ignored pulses
0x0120      PPS_REACQUIRED    RO     0             reacquisitions
0x0124      PPS_EDGES         RO     0             bits 1..0 left edge bit, bits 9..8 right edge bit, of
                                                   the last edge seen on each side
0x0128      PPS_DELAY         RW     0             bits 6..0 left PPS DELAYF, bits 14..8 right PPS DELAYF
0x012C      PPS_INTERVAL      RO     180000000     predicted interval ``I``, samples
=========== ================= ====== ============= =====================================================

Lanes (host clock)

=========== ================= ====== ============= =====================================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= =====================================================
0x0200+4i   LANE_TRIM[i]      RW     0             bits 7..0, signed delay trim of lane ``i`` = 0..31
                                                   (0 to 15 ADC0, 16 to 31 ADC1), added to the
                                                   trained FCO delay. Acts from the side's next
                                                   training, so retrain the side after writing it
0x0280      FCO_DELAY_LEFT    RO     0             bits 6..0, trained FCO delay
0x0284      FCO_DELAY_RIGHT   RO     0             bits 6..0
0x0288      FCO_ERRORS_LEFT   RO     0
0x028C      FCO_ERRORS_RIGHT  RO     0
0x0290      OVERRUNS_LEFT     RO     0             windows skipped because no half was free
0x0294      OVERRUNS_RIGHT    RO     0
0x0298      LOCK_LOSS_LEFT    RO     0             falling edges of the side's lock
0x029C      LOCK_LOSS_RIGHT   RO     0
0x02A0      TAG_MISMATCH      RO     0             window tag mismatches between the sides (core count)
=========== ================= ====== ============= =====================================================

Events (host clock)

=========== ================= ====== ============= =====================================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= =====================================================
0x0300      BUFFER_STATE      RO     0x00F         3..0 free, 7..4 full (synchronized), 11..8 sending
0x0304      EVENTS_SENT       RO     0
0x0308      EVENTS_LOST       RO     0             frozen events discarded after a loss of lock
=========== ================= ====== ============= =====================================================

Trace capture (host clock, with status from the SDRAM clock)

=========== ================= ====== ============= =====================================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= =====================================================
0x0400      CAPTURE_CONTROL   RW     0             0 run, 1 stop on trigger. Writing bit 0 from 0 to 1
                                                   starts a new capture at SDRAM word 0 and clears
                                                   CAPTURE_STATUS bits 1 to 4, CAPTURE_OVERFLOWS and
                                                   CAPTURE_TRIGGER. Writing bit 0 as 0 stops the
                                                   capture: the core stops writing the FIFO at most
                                                   four core clocks after the register changes, and
                                                   the words already in it are still written. Bit 0
                                                   clears itself when a stop on trigger completes or
                                                   the SDRAM domain is reset
0x0404      CAPTURE_POST      RW     0             23..0, words recorded after the trigger word
                                                   before a stop on trigger
0x0408      CAPTURE_STATUS    RO     0             0 busy (capture running or still draining the FIFO),
                                                   1 overflow (sticky, a word was lost), 2 wrapped (the
                                                   circular buffer has wrapped at least once), 3 stopped
                                                   by a trigger, 4 stopped by an SDRAM-domain reset
                                                   (set when the reset begins, cleared by a start),
                                                   5 SDRAM ready (initialized, not in reset)
0x040C      CAPTURE_POINTER   RO     0             23..0, next SDRAM word address to be written. When
                                                   busy is 0 the newest word is at POINTER - 1 (mod
                                                   2^24), and the oldest at POINTER if wrapped, else 0
0x0410      CAPTURE_OVERFLOWS RO     0             probe words lost because the FIFO was full,
                                                   saturating at 2^32 - 1
0x0414      CAPTURE_TRIGGER   RO     0             31 valid, 23..0 SDRAM word address of the probe word
                                                   of the core clock on which the first accepted
                                                   trigger of the capture was seen
0x1000_0000 SDRAM window      RO                   word ``n`` of the SDRAM at 0x1000_0000 + 4n,
                                                   ``n`` = 0 to 2^24 - 1, up to 256 words a request
=========== ================= ====== ============= =====================================================

The trigger is the core's accepted-trigger pulse, a trigger that froze an
event buffer. With bit 1 set, the capture stops after the word of the
trigger clock and ``CAPTURE_POST`` further words, and ``CAPTURE_POINTER``
then equals ``(trigger address + CAPTURE_POST + 1) mod 2^24``. Bit 1 and
``CAPTURE_POST`` are used as they stand when the trigger word is written,
and only the first trigger of a capture is recorded. When the trigger
word itself is lost to an overflow, the next word kept carries the trigger.

A read of the SDRAM window while ``CAPTURE_STATUS`` bit 0 is set, or while
the SDRAM domain is in reset or not yet initialized (bit 5 clear), is
refused with status 3 (``core not ready``) and reads nothing. A write of
``CAPTURE_CONTROL`` that starts a capture is accepted at any time.

An SDRAM-domain reset (the SDRAM PLL losing lock, for example when
``osc_100`` stops) stops the capture, sets bit 4, clears bit 0 of
``CAPTURE_CONTROL`` and the SDRAM's contents become undefined. The
controller initializes the SDRAM again (about 201 us) when the domain
leaves reset. No other domain is affected, and the register bus keeps
answering.

Probe words
~~~~~~~~~~~

``PROBE_SELECT`` bits 3..0 choose the set and bits 6..4 the channel ``c``
of sets 13 and 14. Every core clock gives one word, registered a clock
after its sources. The first word of a new set is the one registered two
core clocks after the edge that takes the ``PROBE_SELECT`` write, and no
word mixes the two sets. Antenna ``a = c / 2`` holds channels ``2a`` (H) and
``2a + 1`` (V). Unlisted bits read 0.

====== ====================== ============================================================
Set    Contents               Bits
====== ====================== ============================================================
0-7    raw and cleaned        31 input sample valid, 30 cleaned sample valid, 29 input run
       samples, channel = set start, 28 cleaned run start, 23..12 input sample, 11..0
                              cleaned sample (both signed)
8-11   beam sums, beams       31..16 beam 2s + 1, 15..0 beam 2s, ``s`` = set - 8
       2s and 2s + 1
12     trigger state          31 beam valid, 30 beam run start, 29 accepted trigger (one
                              word after the word that CAPTURE_TRIGGER names),
                              28 trigger committed, 27 recording, 26..25 recording buffer,
                              24 hold, 23..20 buffer full, 19..12 beam settled
13     analysis bins,         31 bin valid, 30 bad-sample flag of the bin, 29..24 bin
       channel ``c``          number, 23..12 real part, 11..0 imaginary part (signed,
                              requantized), as the flagger takes them
14     flagger output,        31 bin valid, 30 zero (the flagger's output is zero: the bin
       channel ``c``          was zeroed as an outlier, a bad bin or a masked bin, or was
                              zero at its input), 29..24 bin number, 23..12 real part,
                              11..0 imaginary part
15     zero                   0
====== ====================== ============================================================

PHY management (host clock)

=========== ================= ====== ============= =====================================================
Address     Name              Access Reset         Fields and effects
=========== ================= ====== ============= =====================================================
0x0500      MDIO_COMMAND      W                    15..0 write data, 20..16 register, 25..21 PHY
                                                   address, 26 write (1) or read (0). A write starts
                                                   one management frame
0x0504      MDIO_STATUS       RO     0x050000      15..0 data of the last read frame, 16 busy, 17 no
                                                   response to the last read, 18 PHY reset or its wait
                                                   running, 19 start-up writes running, 20 start-up
                                                   writes done, 21 start-up check failed
0x0508      PHY_CONTROL       W                    self-clearing pulse: 0 reset the PHY, then wait and
                                                   run the start-up writes again
=========== ================= ====== ============= =====================================================

Bits 20 and 21 of MDIO_STATUS are cleared when a PHY reset begins. Bit 17
is set when the second turnaround bit of a read is high, which is the
pull-up of ``phy_mdio`` where no PHY answers, and the data then read
0xFFFF.

Core block (0x0001_0000 + 4 x index, core clock through the bridge)

Indices 0x000 to 0x0FF are settings with a master copy in the host
domain. Reads of a setting return the master copy at any time. A write to
a setting needs the core out of reset and its clock running, and updates
the master copy and the core's register. The core's register changes on
the core clock edge that takes ``reg_req``, and every unit uses the new
value from then on, also in the middle of a window (see "Requests that
meet"). Indices from 0x100 are status, read live from the core, and
need the core too. Indices that are not listed are undefined.

=============== ================== ====== ========== ==========================================
Index           Name               Access Reset      Fields and effects
=============== ================== ====== ========== ==========================================
0x000+8c+g      GROUP[c][g]        RW     0x001      3..0 requantization shift q (0 acts as 1,
                                                     above 8 as 8), 6..4 synthesis shift r;
                                                     channel c, group g
0x040+2c        BAND_MASK_LOW[c]   RW     0xFFC00000 bins 31..0 of channel c
0x041+2c        BAND_MASK_HIGH[c]  RW     0x01FFFFFF bins 63..32
0x050           MEDIAN_STEP        RW     6          3..0 step shift s
0x051           MEDIAN_FLOOR       RW     16         23..0 floor F
0x052           MEDIAN_RATIO       RW     160        7..0 ratio R, sixteenths
0x053           BROADBAND_COUNT    RW     16         6..0 broadband count B
0x054           INTEGRATION        RW     10         3..0 log2 of settled hops N
0x055           PULSE_DETECTOR     RW     6          3..0 time constant n, 8 veto enable
0x056           PULSE_RATIO        RW     0x080B     7..0 num (11), 15..8 den (8)
0x060+a         ALIGN_DELAY[a]     RW     0          8..0 samples, antenna a = 0..3
0x068+4b+a      BEAM_DELAY[b][a]   RW     0          5..0 samples, beam b, antenna a
0x088+b         THRESHOLD[b]       RW     0xFFFF     15..0
0x090           PRETRIGGER         RW     1024       10..0, clamped to 64 .. 1,984 when a trigger is accepted
0x091           TRIGGER_CONTROL    RW     0x0000     0 enable, 15..8 beam enable mask
0x092           PROBE_SELECT       RW     0          3..0 probe set, 6..4 channel of sets 13
                                                     and 14 (see "Probe words")
0x093           COMMAND            W                 0 clear counters (pulse, no master copy,
                                                     never replayed)
0x100           TRIGGERS           RO     0          accepted triggers
0x101           REFUSED            RO     0          refused trigger runs
0x102           VETOED             RO     0          events dropped by the veto
0x103           TRUNCATED          RO     0          events whose run ended early
0x104           WINDOWS            RO     0          windows processed
0x105           RUNS               RO     0          runs started
0x106           ALIGN_LOST         RO     0          cleaned samples dropped by the trigger's
                                                     alignment queue (0 in normal operation)
0x108+c         RFI_FRAMES[c]      RO     0          flagged frames, channel c
0x200+64c+k     FLAG_COUNT[c][k]   RO     0          16-bit count of zeroed settled hops,
                                                     saturating at 65,535
0x400+64c+k     INTEGRATED[c][k]   RO     0          integrated power of the last period
=============== ================== ====== ========== ==========================================

The status reset values hold after a core reset. The clear command
clears every status register except WINDOWS, RUNS and ALIGN_LOST. CONTROL bit 4
clears RECOVERY_COUNT, EVENTS_SENT and EVENTS_LOST.

Register protocol
-----------------

Requests go to UDP port 7000. The reply goes to the request's source
address and port, from port 7000.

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
16     4n    write data (write only, ``count + 1`` words)
====== ===== ================================================

A read returns ``count + 1`` words from consecutive addresses. A read
repeated returns ``count + 1`` words from the same address (used for
FIFO-style readout). An open carries no data and a count of 0. A burst
never crosses from one block into another, and a burst that would is
refused with ``bad address``.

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
             session (0 before any open) for status ``session``
20     4n    read data (ok reads only)
====== ===== ================================================

A refused request is not executed and its response is not cached. A
duplicate (``seq = L`` in the current session) is answered with the cached
response, whose opcode, address and data are those of the request that
set ``L``.

A write to the core block is refused with ``core not ready`` only when
its first word finds the core in reset or without a clock, and then no
word is executed. Once the first word is accepted the response is ``ok``,
and every word is executed exactly once, even if the core goes down
part-way. The master copy of each word is updated, and the words the core
could not take reach it through the replay after its reset. A ``COMMAND``
word that meets a core reset may be dropped, and the counters are zero
after the reset either way. A read burst of core status that loses the
core part-way is still answered ``core not ready``.

Event datagrams
---------------

Events leave from UDP port 7001 to the MAC and IP address of the request
that opened the current session and to the port in EVENT_PORT. The
destination is taken when the first datagram of an event is built, and
every fragment of that event goes there. A new session or an EVENT_PORT
write takes effect from the next event. The 24,600-byte event (header and
data, see the specification) is cut into 17 fragments. Fragment ``f``
carries event bytes ``1464 f`` to ``min(1464 f + 1463, 24599)``.

The PPS second and latch of the header are those of the last PPS at or
before trace sample 0, whatever the time between the trigger and the
readout. An event that waits while no session is open, or behind other
events, keeps the PPS fields of its own trace. The header's ``N_pre`` is
the clamped PRETRIGGER value that placed the trace, latched by the core
with the event, so a PRETRIGGER write acts from the next accepted trigger
and never changes an event already accepted.

An event whose trace sample 0 lies at or after the next expected PPS
latch (the last latch plus the predicted interval) waits before its first
datagram until the time base has decided that second. A filled-in second
is decided only when its acceptance window closes, ``T (n + 1)`` samples
after the expected latch, which can be after the freeze, and the host
second count fills in on its own clock at another moment. The event
therefore carries the right second whichever of the three comes first.
The wait is at most that window plus the crossing of the PPS record, and
the events behind it wait with it.

The event streamer reads the event memories through a register on the
address and another on the returned sample. The core registers the
address once more beside each channel's memory, with one kept copy per
channel, and registers the chosen sample before it leaves, so a read
takes six host clocks from the streamer's address to its data. The
memories can be placed far from the host logic and from each other, and
each register leaves the routing a full host clock. The bytes sent are
unchanged.

====== ===== ================================================
Offset Bytes Field
====== ===== ================================================
0      2     magic 0x4F45
2      1     fragment index (0 to 16)
3      1     fragment count (17)
4      4     event number
8      n     event bytes (1,464, and 1,176 in the last)
====== ===== ================================================

Register replies have priority over event datagrams at every frame
boundary.

PHY management and RGMII delays
-------------------------------

The station manages the PHY over ``phy_mdc`` and ``phy_mdio`` with
clause 22 frames of IEEE 802.3. MDC runs only during a frame, at the host
clock divided by 52 (2.40 MHz, 208 ns high and 208 ns low). A frame is 32
preamble ones, the start bits, the opcode, the PHY address, the register,
the turnaround and 16 data bits, followed by one bit period with MDC low
and MDIO released, so it takes 65 MDC periods (27.0 µs). The extra period
lets the PHY release MDIO, which it may drive for up to 300 ns after the
last rising edge of a read.

The station changes MDIO as MDC falls, which gives the PHY 208 ns of
setup and hold. In a read it releases MDIO for the whole turnaround. It
samples the PHY's bits through a two-flop synchronizer on the host clock,
4 host clocks before MDC rises, which takes the pin about 48 ns before
that edge, or 368 ns after the previous rising edge. A PHY output delay
of up to about 360 ns is therefore read correctly, against the 300 ns
that the standard allows.

``phy_reset_n`` is held low while the host domain is in reset and for
10 ms after it. The station then waits 50 ms and runs the start-up writes
below before it accepts a command. A write of PHY_CONTROL bit 0 repeats
the reset, the wait and the start-up writes. Both times are build
parameters of ``station_top`` and are assumed until the PHY is chosen.
On the board no frame passes while the PHY is in reset, so the response
to the PHY_CONTROL write itself can be lost. Read MDIO_STATUS bit 20
about 70 ms later instead.

RGMII delays
~~~~~~~~~~~~

RGMII needs a delay of about 2 ns between each clock and its data. The
PHY delays RXC and the station delays TXC:

========= ======================= ===========================================================
Clock     Delayed by              How
========= ======================= ===========================================================
RXC       PHY, 1.5 to 2.0 ns      RX delay of the PHY, set by its strap and by the start-up
                                  writes
TXC       station, 2.0 ns         ``host_clk_txc``, a PLL output 90° after ``host_clk``, so the
                                  start-up writes switch the PHY's TX delay off
========= ======================= ===========================================================

The station delays TXC itself because its PLL gives an exact quarter
period, and a PHY that also delays TXC would take the data at their edges.

The receiver is built for one of two RXC modes by the ``station_top``
parameter ``RGMII_RX_ALIGNED``:

================ ======= ============================================================================
Setting          Default Receiver
================ ======= ============================================================================
0                yes     RXC delayed by the PHY. RXD and RX_CTL go straight to the IDDRX1F input
                         registers, and each rising edge of RXC takes the low nibble.
1                        RXC aligned with the data (edges within 0.5 ns). Each RXD and RX_CTL input
                         passes a DELAYF of 80 taps (about 2.0 ns), so each RXC edge takes the nibble
                         of the half period before it, and the nibble of a falling edge is paired with
                         that of the next rising edge. The start-up writes switch the PHY's RX delay off.
================ ======= ============================================================================

RXC itself is never delayed, so that it keeps the dedicated route from
its PCLK pin to the primary clock network. The start-up writes set the
PHY to the mode that the receiver was built for, whatever its straps, so
a board with the other strap works as long as the writes reach the PHY.
Where they cannot (another PHY), build the receiver for the PHY's strap.

Start-up writes
~~~~~~~~~~~~~~~

The delay registers are vendor-specific. The defaults below are those of
the RTL8211F and are assumed until the board's PHY is chosen. The PHY
address, the registers and the bits are parameters of ``mdio_control``
(``PHY_ADDRESS``, ``STEP_REGISTER``, ``STEP_MASK``, ``STEP_VALUE``).

==== ======== =========== ================================================================
Step Register Bits        Value
==== ======== =========== ================================================================
1    31       15..0       0x0D08, selects the page of the RGMII delay registers
2    17       8           0, TX delay off
3    21       3           1, RX delay on (0 when ``RGMII_RX_ALIGNED`` is 1)
4    31       15..0       0x0000, back to page 0
==== ======== =========== ================================================================

The PHY address is 1 (assumed). A step that owns only some bits reads the
register first and writes the read value with those bits replaced. Every
step reads its register back. A readback whose owned bits differ, or a
read without the turnaround zero, sets MDIO_STATUS bit 21, and the
remaining steps still run. The sequence takes 10 frames (270 µs).

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address
or resource, and the RTL file where it is decided. Where the order is
free, every order gives a correct result and a test must accept each of
them.

Register bus and core
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Decided in
   * - Two register requests, of one host or of two
     - Requests are executed one at a time, in the order in which their
       frames arrive, and a burst runs to its end before the next request
       starts. A frame that arrives meanwhile waits in the receive FIFO
       (2,048 bytes). A frame that does not fit is dropped without a reply,
       and the host retries it. ARP and echo requests take their turn in
       the same order.
     - ``rtl/host/packet_engine.sv``, ``rtl/host/mac_rx.sv``
   * - Host write to a setting during the replay after a core reset
     - The replay starts once the core ready level rises after station
       control has seen it low, and runs once. The register bus serves the
       host request and the replay one word at a time, the host request
       first when both wait, and the replay reads a master copy only when it
       owns the bridge. The host write updates the master copy and is
       forwarded, so the core ends with the host's value whether the replay
       has passed that index or not. A write that arrives before the replay
       starts, while the core is still in reset or has no clock, is refused
       with ``core not ready``, changes nothing, and the host retries it.
     - ``rtl/host/reg_bus.sv``, ``rtl/host/station_control.sv``
   * - Register access during a recovery or a core reset
     - The station, time base, lane, event and capture registers answer at
       once throughout, and a read of a core setting returns its master
       copy. A write to a core setting, a ``COMMAND`` write and a core
       status read are refused with ``core not ready`` from the moment the
       core is held in reset (or its clock stops) until the replay begins,
       and change nothing. A write burst whose first word was accepted
       before the core went down completes with ``ok``. Its later words
       update their master copies and reach the core through the replay, so
       the host does not retry it. A write burst refused at its first word
       executes nothing, and its retry executes every word once.
     - ``rtl/host/reg_bus.sv``, ``rtl/host/packet_engine.sv``
   * - Core reset while a word is in the bridge
     - The bridge answers when the core's ready level falls or after 1,024
       host clocks. A status read is answered ``core not ready``. A write to
       a setting is answered ``ok``, since its master copy was written
       before it entered the bridge and the replay takes it to the core. A
       ``COMMAND`` word may or may not act, and the status counters read 0
       after the reset either way, because the core reset clears them.
     - ``rtl/host/core_bridge.sv``, ``rtl/host/reg_bus.sv``
   * - Setting write while a window is processed
     - The core does not hold settings to a window boundary. The core
       register changes on the core clock edge that takes ``reg_req``, and
       each unit uses the new value from its next use on, so the
       window in progress can be processed partly with each value. A
       ``PRETRIGGER`` change acts from the next trigger decision and never
       changes an event already accepted. Write the settings of a
       measurement before you arm the station.
     - ``rtl/core/core_regs.sv``, ``rtl/core/trigger_events.sv``
   * - ``COMMAND`` (clear counters) while a core counter steps
     - The clear wins. A step of TRIGGERS, REFUSED, VETOED, TRUNCATED or
       RFI_FRAMES that meets the clear is lost, and the counter reads 0.
       FLAG_COUNT words read 0 until the next settled pass over the bins
       has rewritten them, and INTEGRATED reads 0 until the next
       integration period completes. WINDOWS, RUNS and ALIGN_LOST are not
       cleared.
     - ``rtl/core/trigger_events.sv``, ``rtl/core/rfi_pulse_detector.sv``,
       ``rtl/core/rfi_counters.sv``
   * - CONTROL bit 4 (clear) while a host counter steps
     - The step wins. EVENTS_SENT, EVENTS_LOST or RECOVERY_COUNT stepping
       in the clock of the clear reads its old value plus one, and the
       clear has no effect on it.
     - ``rtl/host/event_streamer.sv``, ``rtl/host/station_control.sv``
   * - Several CONTROL commands in one write, or a command and a loss
     - A loss detected in the same clock wins and the command is ignored.
       Otherwise core reset goes before retrain, and retrain before arm,
       and only the first acts. Retrain left and retrain right written
       together train both sides. Bit 4 acts with any of them. Commands
       other than bit 4 are ignored unless STATUS bit 3 is set, or the core
       is held after a loss without automatic recovery (core reset and
       retrain only), so you must write them again after STATUS bit 3 is
       set.
     - ``rtl/host/station_control.sv``
   * - Host read of the PPS latch while a PPS arrives
     - Reading PPS_LATCH_HIGH snapshots the low word in the same cycle, so
       the pair read HIGH then LOW always belongs to one latch. Reading LOW
       first gives the low word of the previous HIGH read.
     - ``rtl/host/reg_bus.sv``
   * - Flag set while PPS_FLAGS is read
     - A flag set in the cycle of the read is not returned or cleared by
       that read and shows in the next one.
     - ``rtl/host/reg_bus.sv``

Sessions and datagrams
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Decided in
   * - Two host sessions
     - Only one session is current. An open with a newer session number
       takes over from the other host at once: its requests are executed,
       the other host's requests are refused with ``session`` and the new
       session number, and event datagrams go to the new host from the next
       event. An event being sent at that moment goes wholly to the old
       host, so the new host never sees part of an event. An open with an
       older session number is refused. Two hosts must not share a station,
       because each open of one locks out the other.
     - ``rtl/host/packet_engine.sv``, ``rtl/host/event_streamer.sv``
   * - A duplicate request crossing its response
     - A retry of the outstanding request that arrives after the station
       has executed it (``seq = L``) is answered from the cache and is not
       executed again, so the host receives two identical responses and
       takes the first. A retry that arrives after the host has already
       sent a newer request is older than ``L`` and refused as ``stale``.
       The host ignores it, because its sequence number does not match the
       outstanding request.
     - ``rtl/host/packet_engine.sv``
   * - Two requests of one session
     - The host keeps one request outstanding, so requests of one session
       never meet. A newer request that overtakes an older one in the
       network is executed first, and the older one is then refused as
       ``stale``.
     - ``rtl/host/packet_engine.sv``
   * - Reply and event datagram on the transmitter
     - A reply goes first when both are waiting for the frame builder, also
       when both ask in the same clock. A frame already granted is never
       cut.
     - ``rtl/host/frame_builder.sv``
   * - EVENT_PORT write during an event
     - The write is answered at once and the register reads the new port,
       but the event being sent keeps the port that it took with its first
       datagram. The next event goes to the new port.
     - ``rtl/host/event_streamer.sv``

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Decided in
   * - Event readout while a trigger arrives
     - The core records only into a buffer whose synchronized ``free`` is
       high and whose ``full`` is low, and the streamer reads only a buffer
       that it has claimed by lowering ``free``, so a recording and a
       readout never address the same buffer and the order is free.
     - ``rtl/core/trigger_events.sv``, ``rtl/host/event_streamer.sv``
   * - A buffer release while the core freezes another buffer
     - The levels of different buffers are independent, so the order is
       free. The core takes over recording with the lowest-numbered buffer
       whose synchronized ``free`` is high and whose ``full`` is low. The
       released buffer is among them only if its ``free`` level has passed
       the synchronizer. Either way the trigger was accepted only because a
       free buffer existed, so recording never stops. The streamer sends
       the full buffer with the oldest trace first, and every event once.
       The event buffer model covers this case.
     - ``rtl/core/event_ownership.sv``, ``rtl/core/trigger_events.sv``,
       ``rtl/host/event_streamer.sv``
   * - Core reset during an event readout
     - Buffer ownership and the event descriptors follow the host reset
       only, so a frozen buffer stays full and the event being sent is sent
       whole. A trace still recording, or complete and waiting for the
       flags of its last frame, is lost, and its buffer stays free.
     - ``rtl/core/event_ownership.sv``, ``rtl/core/trigger_events.sv``
   * - Loss of lock while events wait
     - A buffer that is full when station control reports the loss is
       still sent. A buffer that freezes during the recovery holds samples
       from after the loss, and is discarded and counted in EVENTS_LOST.
     - ``rtl/host/event_streamer.sv``
   * - PPS during the readout of an event
     - The header takes the PPS record of its own trace sample 0, so a PPS
       that arrives while the event waits or is sent changes nothing in it.
       A re-arm or a retrained side while an event waits leaves its PPS
       fields as they were.
     - ``rtl/host/event_streamer.sv``

Trace capture and SDRAM
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Decided in
   * - SDRAM readout while capture runs
     - A read of the SDRAM window while ``CAPTURE_STATUS`` bit 0 is set, or
       bit 5 is clear, is refused with ``core not ready`` and reads
       nothing. Clear ``CAPTURE_CONTROL`` bit 0, wait for bit 0 of the
       status to fall, then read. Requests are executed one at a time, so a
       start never meets a readout burst: it is executed before or after
       the whole burst.
     - ``rtl/host/packet_engine.sv``, ``rtl/shell/trace_capture.sv``
   * - SDRAM refresh while a capture word or a read waits
     - A refresh that falls due goes first. The open row is closed, the
       refresh issued and the row opened again, and the words wait in the
       capture FIFO meanwhile. A word is lost only when the FIFO is full,
       and is then counted in CAPTURE_OVERFLOWS. A read waits the same way.
     - ``rtl/shell/sdram_controller.sv``
   * - SDRAM-domain reset during a readout burst
     - The words answered before the reset stay answered, and the word in
       flight and the rest of the burst are refused with ``core not
       ready``, which is not cached. The refusal comes from the register
       bus's time-out, about 8 us after the word was requested. Read again
       once ``CAPTURE_STATUS`` bit 5 is set, but note that the SDRAM's
       contents are then undefined.
     - ``rtl/shell/trace_capture.sv``, ``rtl/host/reg_bus.sv``
   * - SDRAM-domain reset while a capture runs
     - The capture stops, ``CAPTURE_STATUS`` bit 4 is set and
       ``CAPTURE_CONTROL`` bit 0 clears. A start written while the domain
       is still in reset clears bit 4 like any start and ends at once.
       Only a reset that begins after the start sets bit 4 again.
     - ``rtl/shell/trace_capture.sv``, ``rtl/host/reg_bus.sv``
   * - Core reset while a capture runs
     - The core's enable drops with the reset and rises again when the
       core leaves it, while the SDRAM side keeps running. The capture goes
       on, and the probe words of the reset time are missing from the SDRAM
       without a mark. Stop the capture first if you need it unbroken.
     - ``rtl/shell/trace_capture.sv``
   * - Start written while a capture runs
     - A write of ``CAPTURE_CONTROL`` with bit 0 set while bit 0 is set
       starts no new capture. Its bit 1, and a ``CAPTURE_POST`` write, reach
       the SDRAM side with the next repeated transfer and are used if the
       trigger word has not been written yet.
     - ``rtl/host/reg_bus.sv``, ``rtl/shell/trace_capture.sv``
   * - A start while the previous capture drains
     - A start written right after a stop, or after a stop on trigger, is
       accepted at once and ``CAPTURE_STATUS`` bit 0 stays set. The SDRAM
       side first writes the words left in the FIFO to the old capture's
       addresses and only then starts the new capture at word 0, so no old
       word is written into the new one. Until it has started, the
       pointer, status bits 1 to 4, the overflow count and the trigger read
       as cleared.
     - ``rtl/shell/trace_capture.sv``
   * - Stop written while a stop on trigger completes
     - Both end the capture, and which one ends it is free. If the trigger
       stop completes first, bit 3 is set and ``CAPTURE_POINTER`` is the
       trigger address plus ``CAPTURE_POST`` plus 1. Otherwise bit 3 stays
       clear and the pointer lies before that. Either way bit 0 of both
       registers ends at 0.
     - ``rtl/shell/trace_capture.sv``
   * - Start written in the clock in which bit 0 clears itself
     - The write is executed against the bit as it read before the clear,
       so a write of 1 over a bit still set is not a start and the bit then
       clears. A start written once the bit reads 0 always starts a capture.
     - ``rtl/host/reg_bus.sv``
   * - Accepted trigger whose probe word is lost to a full FIFO
     - The trigger mark moves to the next word kept, which then gives
       ``CAPTURE_TRIGGER`` and starts a stop on trigger.
     - ``rtl/shell/trace_capture.sv``

Lanes and time base
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Decided in
   * - Lane write and core read of a window half
     - The lane side writes a half only while its ``full`` is low and the
       core's synchronized ``busy`` is low. The core raises ``busy`` on a
       full half and reads it only after it has seen ``full`` fall, so a
       half is never written and read at once. A lane side that finds no
       free half skips the window and counts an overrun.
     - ``rtl/shell/bridge_write.sv``, ``rtl/shell/bridge_read.sv``
   * - Flush while a window is read
     - The window being read finishes, because the core cannot be handed
       part of a window. Halves taken but not yet started are given back
       unread.
     - ``rtl/shell/bridge_read.sv``
   * - The two sides offer windows of different tags
     - The half with the older tag is given back unread and counted in
       TAG_MISMATCH. Station control takes the mismatch as a loss and,
       with automatic recovery, retrains the right side.
     - ``rtl/shell/bridge_read.sv``, ``rtl/host/station_control.sv``
   * - PPS on the last pair of its acceptance window and the fill-in of
       that second
     - The pulse wins and is accepted. The fill-in is decided only when no
       pulse is pending.
     - ``rtl/shell/time_base.sv``
   * - PPS edge in the lane clock in which a side sees the arming
     - The side starts looking for the edge from the next lane clock, so
       that edge is not taken and sample zero is placed at the following
       PPS. An edge in any later clock is taken.
     - ``rtl/shell/time_base.sv``
   * - PPS_SKEW write and an arming
     - The right side reads the skew, clamped to ±24 bits, when it places
       its sample zero after the arming. Write PPS_SKEW before you arm.
     - ``rtl/shell/time_base.sv``
   * - Lane setting written in the clock in which its lane leaves reset
     - The lane's copy can be torn for one transfer, and the next repeated
       transfer corrects it a few microseconds later.
     - ``rtl/host/host_side.sv``, ``rtl/shell/lane_logic.sv``

PHY management
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Decided in
   * - Management command while the PHY port is busy
     - A write to MDIO_COMMAND while MDIO_STATUS bit 16 is set (a frame,
       the PHY reset, its wait or the start-up writes) is refused with
       ``core not ready``, changes nothing and is not cached. Poll bit 16
       and write again. In a burst the words ahead of the refused one stay
       executed, and a retry of the burst executes them again.
     - ``rtl/host/reg_bus.sv``, ``rtl/host/mdio_control.sv``
   * - PHY reset request during a frame
     - The PHY_CONTROL write is accepted at once. The frame on the wire is
       completed first (at most 27 µs), and a read still delivers its data
       to MDIO_STATUS. During the start-up writes the request waits for the
       whole step on the wire, its read, write and readback (at most three
       frames, 81 µs), because each frame of a step starts in the clock in
       which the previous one ends. Then ``phy_reset_n`` falls and the
       reset, the wait and the start-up writes follow. A request during the
       reset or the wait starts the reset again.
     - ``rtl/host/mdio_control.sv``
   * - MDIO_STATUS read during a frame
     - The read returns bit 16 set and the data of the previous read frame.
       A read frame's data are written in the cycle in which bit 16 clears,
       so a read that sees bit 16 clear also sees the data of the last
       frame.
     - ``rtl/host/mdio_control.sv``
