Station prototype specification
===============================

The station digitizes four dual-polarized antennas (eight channels) at
180 MS/s, cleans each channel of narrowband RFI in a channelized domain,
rebuilds the waveform, forms Hilbert envelopes and sums them into eight
beams. A threshold on any beam freezes a pre-trigger trace of all eight
channels, which leaves the station over gigabit Ethernet. This document
defines the behaviour that the RTL, the reference model and every test
must agree on. The ports, registers and packet layouts are tabulated in
the interface document (``doc/interface.rst``).

The core is the silicon RTL. In silicon it runs at 180 MHz on every
sample. In the prototype it runs at 60 MHz and takes one window of 4,096
samples per channel out of every three, so each core stream carries a
valid qualifier and the core never depends on the gap between windows.

Notation
--------

All arithmetic is on two's complement integers. Two operations are used
everywhere and are defined once here.

``rnd(v, s)``
  Round half up by ``s`` bits: ``floor((v + 2^(s-1)) / 2^s)``, which is
  an arithmetic right shift after adding half an LSB. ``rnd(v, 0) = v``.

``sat(v, m)``
  Clip to the symmetric range ``[-m, m]``.

Constants are rounded to integers with ``floor(x + 0.5)``. No constant in
this document falls on a half.

Sample indices are the 48-bit sample count of the time base, modulo
2^48. Window ``w`` holds samples ``4096 w`` to ``4096 w + 4095``, and its
tag is the index of its first sample.

ADC samples and lanes
---------------------

Each ADC channel delivers 12-bit two's complement samples (assumed
format). A channel uses four LVDS lanes at 540 Mb/s. Lane 0 carries bits
11 to 9 of each sample, lane 1 bits 8 to 6, lane 2 bits 5 to 3 and lane 3
bits 2 to 0, MSB first (assumed). The frame clock (FCO) is a 90 MHz
square wave that is high during the three bit times of one sample and low
during the next (assumed). The bit clock (DCO) is 270 MHz, DDR.

Each pin passes through a DELAYF into an IDDRX2F on its side's 270 MHz
edge clock. The IDDRX2F delivers four bits per lane per 135 MHz lane
clock, oldest bit in bit 0 of the gearbox word. The gearbox of a channel
turns 16 bits per lane clock into four samples every three lane clocks.

Training runs per side. It scans the FCO delay over the 128 DELAYF steps,
finds the widest window in which the FCO word is stable for 256 lane
clocks, and sets the FCO delay to its centre. It then slips the
gearbox by one bit at a time until the FCO bits read ``111000`` with the
first ``1`` on a sample boundary. Data lanes take the FCO delay plus a
signed per-lane trim register. After training, every lane clock compares
the FCO bits with the expected pattern. Any mismatch counts an FCO error
and drops the side's lock.

Time base
---------

The left side owns the time base. The board fans PPS out to one pin on
each side, and each side samples its PPS pin in an IDDRX2F, so the rising
edge is resolved to one bit (1.85 ns, three bits per sample).

Arming and sample zero
  After the host arms the station, the left side sets its 48-bit sample
  count to zero at the sample that holds the next PPS rising edge. It
  reports the bit position of the edge within that sample (0, 1 or 2).
  The right side places its sample zero at the sample that holds its own
  capture of the same edge, moved by the signed inter-side skew register
  (in bits, reset 0). Both sides therefore give the same index to samples
  taken at the same instant.

Phase alarm
  An edge in the first or last bit of a sample on the left side sets the
  sticky PPS phase alarm. A DELAYF on each PPS pin can move the edge.
  At every PPS both sides' edge positions, in bits from sample zero
  modulo 3, are compared, and a change from the value at arming sets a
  sticky flag.

PPS acceptance
  Every PPS latches the sample count. A pulse is accepted when its latch
  lies within the tolerance ``T`` (register, reset 16 samples) of the
  expected count ``E = L + I``, where ``L`` is the previous accepted or
  filled-in latch and ``I`` is the predicted interval. ``I`` starts at
  180,000,000 and becomes the measured interval between the last two
  accepted pulses that were one second apart. After ``n`` consecutive
  seconds without an accepted pulse the tolerance is ``T (n + 1)``.
  A second without an accepted pulse within ``E + T (n + 1)`` is filled
  in with ``L = E`` and counted. A pulse outside the tolerance is ignored
  and counted. After three ignored pulses whose spacings agree with one
  another to within ``T``, the station reacquires: the third is accepted,
  ``L`` is set to its latch, and the reacquisition is counted. Every
  flag is sticky until the host reads it.

Second count
  The second count is kept in the host domain from a synchronized copy
  of the left PPS pin, with missing pulses filled in by the 125 MHz host
  clock, so it keeps counting while an ADC clock is down. It is copied
  into the time base at every arming. Every time difference is taken
  modulo 2^48, and the second count resolves the wrap after 18.1 days.

Windows and the speed bridge
----------------------------

A modulo-3 window counter on each side restarts at 0 at sample zero and
advances at every window boundary. Windows with counter value 0 are
taken. The counter, not the sample count, selects windows, so the 48-bit
wrap (2^36 windows, and 2^36 is 1 modulo 3) cannot select two adjacent
windows.

Each channel's window buffer has two halves of 4,096 samples. Ownership
of each half passes as levels. The lane side raises ``full`` for a half
when it has written a whole window into it, with the window tag held
stable beside it. The core raises ``busy`` for a half while it reads it
and lowers it when done. The lane side writes a half only while the
synchronized ``busy`` is low and its own ``full`` is low. A lane reset
returns the lane side's levels to idle and a core reset returns the core
side's levels to idle. A half that was partly written or partly read
when either side reset is invalid and is discarded, so a reset can neither
invent nor lose a window. A lane side that finds its next half not free
skips the window and counts an overrun.

The handshake follows these rules, which the bridge ownership model
checks (``doc/protocol_models.rst``):

- The core takes a half when its synchronized ``full`` is high and its
  own ``busy`` is low, choosing the half with the older tag, and
  captures the tag at that edge.
- The lane side lowers ``full`` when it sees the synchronized ``busy``.
- The core starts reading only after it sees ``full`` low, and lowers
  ``busy`` when the read is complete.
- The tag registers are written only when ``full`` rises and are not
  cleared by a lane reset.
- After a reset, a side acts on no synchronized level for 16 lane clocks
  (lane reset) or 8 core clocks (core reset), so both synchronizer chains
  have settled.

A lane reset loses a half that was being written or was full and not yet
taken. A core reset loses the half that the core had taken. A full half
that the core had not taken is still delivered after a core reset.

The core starts a window when all eight channels hold a full half with
the same tag. A tag mismatch between the sides counts as a loss of lock.
At every arming, both sides empty both halves by handshake before the
core is released.

Core stream
-----------

The core receives one sample per channel per valid cycle, with the
window's first sample marked and the window tag beside it. A window
whose tag is exactly 4,096 above the previous window's tag continues the
previous run. Any other tag, and the first window after a core reset,
starts a new run. All settling rules below count from the start of the
current run, not from the window start. In the prototype every window
starts a new run.

The core port ``continuous`` is tied low in the prototype, where windows
are never contiguous, and high in silicon. While it is low, every trace
must end inside the current window. While it is high, a trace can
continue into the next window, and an event whose run ends before its
trace is complete is discarded and counted.

Core streams
  Inside the core every stream has a valid qualifier and no back
  pressure, and every unit accepts one item per cycle. A ``run_start``
  marker travels with the first item of each run. In the bin streams it
  marks bin 0 of hop 0. In the sample streams (cleaned samples, envelopes
  and beam sums) it marks the item of synthesis output ``P = 0``, so item
  ``n`` after the marker is run sample ``s = n - 192``. All channels and
  antennas run in lockstep.

Polyphase analysis
------------------

The analysis bank is a 2x oversampled polyphase filter bank with a
128-point FFT, a hop of 64 samples and a 256-tap prototype ``h[n]``
held as 18-bit signed integers. Hops are aligned to the run start. Hop
``m`` of a run uses the 256 samples ``X[j] = x[64 m - 192 + j]``,
``j = 0 .. 255``, counted from the run start.

Filter
  ``u[n] = sat(rnd(h[n] X[n] + h[n + 128] X[n + 128], 17), 2047)`` for
  ``n = 0 .. 127``. The two polarizations of antenna ``a`` (channels
  ``2a`` and ``2a+1``, named H and V) form ``a[n] = u_H[n] + j u_V[n]``.

FFT
  The 128-point DFT ``Z[k] = sum a[n] W^(n k)``, ``W = exp(-2 pi j / 128)``,
  is computed in two passes with ``n = 8 n1 + n2`` and
  ``k = k1 + 16 k2``.

  1. First pass, 16 points for each ``n2``:
     ``Y[n2][k1] = rnd(sum_n1 a[8 n1 + n2] K16[(n1 k1) mod 16], 14)``.
  2. Twiddle: ``Y'[n2][k1] = rnd(Y[n2][k1] T[n2 k1], 16)``.
  3. Second pass, 8 points:
     ``Z[k1 + 16 k2] = rnd(sum_n2 Y'[n2][k1] K16[(2 n2 k2) mod 16], 14)``.

  ``K16[q] = round(2^14 cos(2 pi q / 16)) - j round(2^14 sin(2 pi q / 16))``
  and ``T[q] = round(2^16 cos(2 pi q / 128)) - j round(2^16 sin(2 pi q / 128))``.
  Products and sums inside a pass are exact. ``T[0] = 2^16`` and
  ``T[32] = -j 2^16`` are trivial and bypass the multipliers, so the 104
  other twiddles of a frame use 17-bit operands. The first pass output
  fits 17 bits (``|Y| <= 16 sqrt(2) 2048 = 46,341``), so the data sums of
  the three-multiplier product fit 18 bits. The output ``Z`` fits 20 bits.

Polarization separation and phase correction
  For bin ``k = 0 .. 63`` with ``k' = (128 - k) mod 128``:

  - ``2H = (Zr[k] + Zr[k'], Zi[k] - Zi[k'])``
  - ``2V = (Zi[k] + Zi[k'], Zr[k'] - Zr[k])``

  Because the hop is half the FFT length, ``2H`` and ``2V`` are negated
  when both ``k`` and ``m`` are odd. The Nyquist bin is dropped.

Requantization
  Bin ``k`` belongs to group ``g = floor(k / 8)``. Each channel and group
  has a shift ``q`` from 1 to 8. A field value of 0 acts as 1 and values
  above 8 act as 8. Each component ``v`` of ``2H`` (or ``2V``)
  becomes ``r = rnd(v, q + 1)``, which is the bin divided by ``2^q`` and
  rounded. The bin's bad flag is set when either ``r`` lies outside the
  13-bit range ``[-4096, 4095]``. The stored value is ``sat(r, 2047)``.

The bin stream carries, per channel and per cycle, one bin
(12-bit real, 12-bit imaginary, bad flag) with its bin number and hop.
Bins of one hop leave in order ``k = 0 .. 63``. Hop ``m`` of a run is
settled when ``m >= 3``.

Median-power RFI flagger
------------------------

Each channel computes ``p = re^2 + im^2`` (23 bits) for every bin.

Median tracker
  Each channel and bin has a 24-bit tracker ``M``. On the first settled
  hop after a core reset, ``M = max(p, F)``, where ``F`` is the floor
  register. On every later settled hop the step is
  ``d = max(M >> s, 1)`` with ``s`` the step-shift register, and
  ``M`` becomes ``M + d`` when ``p > M``, ``M - d`` when ``p < M``, and
  stays when equal. The result is clipped to ``[F, 2^24 - 1]``.
  The comparison below uses ``M`` from before the update, and on the
  seeding hop the seeded value ``max(p, F)``. The trackers, the
  integration and the slow power are kept across runs and seeded once
  after a core reset.

Narrowband test
  A bin is an outlier when ``16 p > R M``, with ``R`` the ratio register
  in sixteenths (reset 160, a ratio of 10).

Broadband exception
  A shower pulse raises every bin at once. When the number of enabled
  outlier bins in a hop of a channel exceeds the broadband count
  register ``B`` (reset 16), the hop is broadband and the narrowband test
  zeroes nothing in that hop of that channel. The decision needs the
  whole hop, so the bins pass through a one-hop delay.

Zeroing
  A bin is zeroed when it is an outlier in a hop that is not broadband,
  when its bad flag is set, or when its bit in the channel's band mask is
  clear (reset: bins 22 to 56 enabled). Zeroing is only applied on
  settled hops. Unsettled hops pass unchanged.

Flag counters and integrated spectrum
  Each channel and bin has a 16-bit saturating counter of zeroed settled
  hops and a 32-bit integrated power, the sum of ``p >> 8`` over
  ``2^N`` settled hops (``N`` register, reset 10). The integrated power
  reads the last completed period. The period counts settled hops from a
  core reset or the clear command and ends when the count reaches
  ``2^N`` with the current ``N``. Reading a counter does not clear it.
  The clear command clears the flag counters, the integrated power, the
  period count and the flagged-frame counts.

Pulsed-RFI detector
-------------------

A frame is 16 hops (1,024 samples), aligned to the run start. Frame sums
and the previous frame power restart with every run. For each
channel the frame power ``P`` is the sum of ``p`` over the enabled bins of
its 16 hops (33 bits). A frame is settled when all its hops are settled.
The fast power is ``P_j + P_(j-1)``, defined when both frames are settled.
The slow power ``S`` is seeded with the first settled frame power after a
core reset and then becomes ``S + ((P - S) >> n)`` at every settled frame,
with ``n`` from the time-constant register (reset 6, so ``2^6`` frames).
Frame ``j`` is flagged when ``den (P_j + P_(j-1)) > 2 num S``, using ``S``
from before the update, with ``num/den`` from the ratio register (reset
32/27). Flagged frames are counted per channel.

The veto is decided when an event buffer freezes. The trace's frame flags
are known by then, because the trace ends before the freeze. When the veto
is enabled and any channel flagged a frame that the trace overlaps, the
event is dropped and counted. The event header always carries the
per-channel flag bits.

Synthesis bank
--------------

Input
  The cleaned bins, zeroed bins as 0. Each channel and group has a right
  shift ``r`` from 0 to 7 (reset 0, the whitened spectrum). A bin value
  ``b`` becomes ``b 2^(7 - r)``, up to 19 bits. The odd-hop sign change
  is undone by negating both channels' bins when ``k`` and ``m`` are odd.

  Setting ``r = q - q_min`` per group, with ``q_min`` the smallest shift of
  the channel, restores the spectrum at the scale of the loudest group.
  The IFFT scaling is set for whitened bins of about 300 RMS, which leave
  the IFFT output 6.8 standard deviations below its clipping level. With
  ``q = 1`` and ``r = 0`` the IFFT output is 256 times the analysis filter
  output, so the unity round trip below holds while the filter output
  stays within 511.

Packing
  ``Zs[k] = (Hr - Vi, Hi + Vr)`` for ``k = 0 .. 63`` and
  ``Zs[128 - k] = (Hr + Vi, Vr - Hi)`` for ``k = 1 .. 63``. ``Zs[64] = 0``.

IFFT
  The same two passes as the analysis FFT with conjugated constants
  ``K16*`` and ``T*``, inputs ``Zs[8 n1 + n2]``, and these roundings:
  first pass ``sat(rnd(., 19), 65535)``, twiddle ``sat(rnd(., 16), 65535)``,
  second pass ``sat(rnd(., 14), 131071)``. The output ``z[n]`` is 18 bits,
  with H in the real part and V in the imaginary part.

Filter
  Output sample ``P = 64 M + i`` (``i = 0 .. 63``), counted from the run
  start, is complete after hop ``M``:
  ``y[P] = sat(rnd(sum_(r=0..3) g[i + 64 r] z_(M-r)[(i + 64 r) mod 128], 25), 2047)``
  with the 256-tap synthesis prototype ``g`` held as 18-bit integers.

Alignment
  The cleaned sample of ADC sample ``s`` is ``c[s] = y[s + 192]``. With
  ``q = 1`` and ``r = 0`` in every group and no bin zeroed, ``c[s]``
  reproduces ``x[s]``. Cleaned sample ``s`` of a run is settled for
  ``s >= 192`` counted from the run start.

Envelope beamformer
-------------------

Hilbert filter
  ``Q[s] = sat(rnd(sum_(i odd, 1..15) C[i] (c[s - i] - c[s + i]), 12), 4095)``
  and ``I[s] = c[s]``, with the 8 constant coefficients ``C[i]`` (12-bit
  scale) in the generated coefficient package. They are shift-add terms.

Envelope
  With ``A = max(|I|, |Q|)`` and ``B = min(|I|, |Q|)``,
  ``e = A + (B >> 2) + (B >> 3)``. Its error against ``sqrt(I^2 + Q^2)`` lies
  between -2.8% and +6.8%. The antenna envelope is
  ``E_a[s] = e_H[s] + e_V[s]`` (14 bits unsigned). It is settled for
  ``s >= 207`` counted from the run start. The envelopes of the last 15
  cleaned samples of a window need the next window's samples, so they
  are settled only when the next window continues the run.

Delays and beams
  Antenna ``a`` has an alignment delay ``A_a`` of 0 to 511 samples and
  beam ``b`` has a delay ``D_(b,a)`` of 0 to 63 samples for each antenna.
  ``S_b[s] = sum_a E_a[s - A_a - D_(b,a)]`` (16 bits unsigned). Beam ``b``
  is settled for ``s >= 207 + max_a (A_a + D_(b,a))`` from the run start
  while every envelope that it adds is settled.

Trigger and event memory
------------------------

Trigger
  Sample ``s`` triggers when at least one enabled, settled beam has
  ``S_b[s] >= T_b``. The trace is the 2,048 cleaned samples of every
  channel from ``s0 = s - N_pre`` to ``s0 + 2047``, with ``N_pre`` the
  pre-trigger register (64 to 1,984, reset 1,024). A trigger is accepted
  only when all of these hold:

  - a free event buffer exists to take over recording;
  - ``s0`` is settled, ``s0 >= 192`` from the run start;
  - while ``continuous`` is low, ``s0 + 2047`` lies inside the current
    window (the last cleaned sample of a window is window offset 3,903);
  - every sample from ``s0`` on was written by the buffer now recording,
    ``s0 >= start`` of that buffer's recording;
  - the trigger is enabled and the core is not in hold.

  A trigger that meets the beam condition but fails another condition is
  refused and counted once per refused sample run (a run of consecutive
  triggering samples counts once). The beam mask in the header has one
  bit per beam at or above threshold at ``s``.

Event buffers
  Four buffers each hold 8 channels x 2,048 cleaned samples x 12 bits.
  The recording buffer writes ``c[s]`` at address ``s mod 2048``. After an
  accepted trigger it writes up to ``s0 + 2047`` and freezes. A free buffer
  takes over recording at the next sample, and the event's time tag,
  beam mask and flags are latched beside it.

Buffer ownership
  The core records only into a buffer whose synchronized ``free`` is high
  and whose own ``full`` is low, and it raises ``full`` when the buffer
  freezes. The host takes the frozen buffer with the oldest tag by
  lowering ``free`` and sends it. The core lowers ``full`` when it sees
  ``free`` low. The host raises ``free`` again only after the event has
  been sent and it sees ``full`` low, because freeing it earlier would
  send the event twice. The event buffer model checks these rules
  (``doc/protocol_models.rst``). Ownership of each buffer is
  held in the host domain. The core sees each buffer's ``free`` level
  through a synchronizer. The host frees a buffer after its last datagram
  has been sent. A core reset stops recording and returns the core's side
  to idle. A buffer that was frozen before the reset keeps its event, and
  a buffer that was recording is discarded.

Event header (24 bytes, big-endian)

  ==========  ======  ==========================================
  Offset      Bytes   Field
  ==========  ======  ==========================================
  0           4       event number (host counter, from 0)
  4           6       sample index of trace sample 0
  10          2       bits 10..0 trigger offset ``N_pre``, bit 15 PPS
                      phase alarm, bit 14 a PPS was filled in since
                      the last accepted one, bits 13..11 zero
  12          1       beam mask
  13          1       RFI frame mask, bit ``c`` set when channel ``c``
                      flagged a frame that the trace overlaps
  14          4       PPS second count of the last PPS at or before
                      trace sample 0
  18          6       sample count latched at that PPS
  ==========  ======  ==========================================

Event data
  After the header come the eight channels in order, each 2,048 samples
  packed two per three bytes (first sample in the upper 12 bits),
  3,072 bytes per channel. An event is 24,600 bytes.

Ethernet and register protocol
------------------------------

The station answers ARP for its IP address and ICMP echo, and it speaks a
register protocol over UDP port 7000. Events leave as UDP datagrams to the
host that opened the current session, on the event port register
(reset 7001). The datagram formats are in the interface document.

Sessions and sequence numbers
  Every request carries a 32-bit session number and a 32-bit sequence
  number, and both are compared in serial-number arithmetic: ``a`` is
  newer than ``b`` when ``0 < (a - b) mod 2^32 < 2^31``. The station holds
  the current session, the last accepted sequence number ``L`` and the
  response to the request that set ``L``.

  - An open whose session is newer than the current one, or any open
    while no session has been opened since the host reset, is accepted.
    It makes its session current, sets ``L`` to its sequence number,
    names the event destination and caches its response.
  - An open of the current session with ``seq = L`` is a duplicate and is
    answered from the cache. Any other open is refused with status
    ``session``, which carries the current session number in place of
    ``L``. The host then opens again with a newer session.
  - For any other request of the current session, ``seq = L`` is a
    duplicate answered from the cache without executing again, a newer
    ``seq`` is executed once and becomes ``L`` with its response cached,
    and an older ``seq`` is stale and refused with ``L``.
  - A request of another session is refused with status ``session``.

  A host keeps one request outstanding, retries it unchanged until it is
  answered, never reuses a session number, and takes a response as its
  own only when opcode, session and sequence number all match. These
  rules were checked in the register protocol model
  (``doc/protocol_models.rst``).

Register bus and core bridge
  Host registers answer at once. Every core setting has a master copy in
  the host domain. A write to a core setting updates the master copy and
  is forwarded through the bridge. The bridge times out after 1,024 host
  clocks and answers ``core not ready`` while the core is in reset or has
  no clock. After a core reset, station control replays all 256 master
  copies into the core before it releases the core. A host write that
  arrives during the replay updates the master copy first and is then
  forwarded, so the core ends with the host's value.

Clocks and resets
-----------------

=============== ========= =========================================== ====================================
Clock           Frequency Source                                      Logic
=============== ========= =========================================== ====================================
eclk_left/right 270 MHz   DCO through ECLKSYNCB                       IDDRX2F
lane_left/right 135 MHz   CLKDIVF /2 of the edge clock                training, gearbox, PPS, sample
                                                                      count, window writes
core            60 MHz    PLL from lane_left, x4/9                    core, window reads, event writes
host            125 MHz   PLL from the 125 MHz oscillator             MAC TX, UDP, registers, control,
                                                                      event reads
rgmii_rx        125 MHz   PHY RXC                                     MAC RX to an asynchronous FIFO
sdram           100 MHz   PLL from the 100 MHz oscillator             SDRAM controller
=============== ========= =========================================== ====================================

Every domain has its own synchronized reset, asserted asynchronously and
released synchronously.

Host reset
  Follows power-up and resets every domain.

Lane reset (per side)
  Stops window writes, returns the side's window-buffer levels to idle and
  drops lock. The core treats the side's windows as missing.

Core reset
  Flushes the pipeline and the run, keeps the event memory's contents and
  the host-domain buffer ownership, and holds the core register port,
  which answers ``core not ready`` through the bridge.

SDRAM reset
  Stops capture.

No port accepts a transfer while the logic behind it is in reset.

Station control and recovery
----------------------------

Station control runs on the host clock. It watches DCO activity on both
sides, FCO errors, the core PLL lock and window tag agreement. A loss is
caught within one window (22.76 us). Station control then holds the core,
retrains the affected side, waits for the core PLL to lock, replays the
core settings, empties both sides' window halves, re-arms on the next
PPS, places the right side from the left side's decision and resumes
capture. Ethernet keeps answering throughout. An event with any sample
after the loss is discarded, and a frozen event that is already complete
is still sent.
