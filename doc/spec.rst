Station prototype specification
===============================

The station digitizes four dual-polarized antennas (eight channels) at
180 MS/s, cleans each channel of narrowband RFI in a channelized domain,
rebuilds the waveform, forms Hilbert envelopes and sums them into eight
beams. A threshold on any beam freezes a pre-trigger trace of all eight
channels, which leaves the station over gigabit Ethernet. This document
defines the behaviour that the RTL, the reference model and every test
must agree on. The ports, registers and packet layouts are tabulated in
the interface document (``doc/interface.rst``), and the pins in
``doc/pins.rst``.

The core is the silicon RTL. In silicon it runs at 180 MHz on every
sample. In the prototype it runs at 60 MHz and takes one window of 4,096
samples per channel out of every three, so each core stream carries a
valid qualifier and the core never depends on the gap between windows.
Everything that exists only because this is an FPGA (lane receivers,
speed bridge, clock and reset generation, Ethernet, trace capture,
station control) sits in the shell around the core.

Every figure marked as derived is listed with its arithmetic under
"Derived figures" at the end. ``doc/derivations.py`` computes each of them,
and ``make test-docs`` fails when a value in those tables differs from
what the script computes. Figures that come from a reference document
cite it by title and section.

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

Each ADC channel delivers 12-bit two's complement samples. A channel uses
four LVDS lanes at 540 Mb/s. Lane 0 carries bits 11 to 9 of each sample,
lane 1 bits 8 to 6, lane 2 bits 5 to 3 and lane 3 bits 2 to 0, MSB first.
The frame clock (FCO) is a 90 MHz square wave that is high during the
three bit times of one sample and low during the next. The bit clock
(DCO) is 270 MHz, DDR. The sample format, the lane order and the FCO
pattern are assumed, because no ADC part has been chosen. They must be
confirmed against the ADC data sheet before boards are built.

Each pin passes through a DELAYF into an IDDRX2F on its side's 270 MHz
edge clock. The IDDRX2F delivers four bits per lane per 135 MHz lane
clock, oldest bit in bit 0 of the gearbox word. The gearbox of a channel
turns 16 bits per lane clock into four samples every three lane clocks.

Training
  Training runs per side. It scans the FCO delay over the 128 DELAYF
  steps, finds the widest window in which the FCO word is stable for 256
  lane clocks, and sets the FCO delay to its centre. It then slips the
  gearbox by one bit at a time until the FCO bits read ``111000`` with the
  first ``1`` on a sample boundary. Data lanes take the FCO delay plus a
  signed per-lane trim register, which is read while the side trains, so
  a new trim acts from the side's next training. The side then reports
  lock.

Lock checking
  After training, every lane clock compares the FCO bits with the
  expected pattern. Any mismatch counts an FCO error and drops the side's
  lock, which station control treats as a loss.

Lane clocking and start-up
--------------------------

Each side's DCO pin drives the ECLKSYNCB of its bank, whose output is the
270 MHz edge clock of every IDDRX2F of the side, and a CLKDIVF divides the
edge clock by two into the 135 MHz lane clock. An IDDRX2F hands its four
bits to the lane clock on every second rising edge-clock edge, picked by a
divide-by-two of its own. The word is in step with the lane clock only when
that divider and the CLKDIVF started on the same edge. An IDDRX2F that
started on the other edge delivers its lane one edge-clock period (two bits)
away from the others. Training aligns only the FCO lane, so it cannot see a
data lane that is out of step.

Every IDDRX2F and the CLKDIVF of a side are therefore started together by
the X2 gearing synchronization of the ECP5 high-speed I/O technical note
(ECP5 and ECP5-5G High-Speed I/O Interface). The edge clock is stopped at
ECLKSYNCB, the CLKDIVF and the IDDRX2Fs are reset and released while it is
stopped, and the edge clock is restarted, so every divider takes the same
first edge. A reset released while the edge clock runs reaches each cell
at a different point of the 3.7 ns period and leaves the phases undefined,
and so does a runt pulse of a bit clock that stops or returns.

ECLKSYNCB acts on STOP only at edges of the bit clock, and the lane clock is
absent while the divider is held, so a sequencer per side
(``gearing_start``) runs the sequence on the host clock. It runs it:

- once the DCO detector of the side has seen the bit clock running, after
  the host reset and after every loss of the DCO;
- on every rising edge of the side's training request from station
  control, that is, before every training attempt;
- on the left side, again whenever the core PLL misses its lock time-out.

The side's lane reset is held from the first step until the edge clock has
run again for one step, so every training attempt starts with the gearing
in step. The IDDRX2F resets come from the sequencer and not from the lane
reset, because the lane reset is released on the lane clock while the edge
clock runs.

========== ====== ====================== =========== ===========================================
State      STOP   CLKDIVF and IDDRX2F    Lane reset  Leaves after
                  reset
========== ====== ====================== =========== ===========================================
CLOCK_WAIT 1      1                      held        64 beat changes of the DCO detector
STOPPING   1      unchanged              held        8 host clocks
RESETTING  1      1                      held        8 host clocks
RELEASING  1      0                      held        8 host clocks
STARTING   0      0                      held        8 host clocks
LOCK_WAIT  0      0                      released    core PLL lock, or the time-out (left only)
RUN        0      0                      released    training request or DCO loss
========== ====== ====================== =========== ===========================================

A rising training request in STARTING, LOCK_WAIT or RUN goes back to
STOPPING. A DCO loss in any state goes back to CLOCK_WAIT and asserts STOP,
the resets and, on the left, the core hold at once.

The step of 8 host clocks (64 ns) covers the two falling edges that
ECLKSYNCB takes to act on STOP (7.4 ns) and the routes of STOP and the
resets from the host clock region. The step length and the order above
are the project's. The technical note's own wait times were not available
when they were chosen, so they are marked as assumed and must be checked
against that note before boards are built.

DCO detector
  A 3-bit counter clocked from the DCO pin, ahead of ECLKSYNCB, keeps
  counting while the edge clock is stopped. Its top bit is the beat, which
  changes every 4 DCO cycles (14.8 ns, so the host clock samples each
  level at least once) and reaches the host clock through a two-flop
  synchronizer. The DCO counts as lost when the beat holds for 8 host
  clocks (64 ns), and as running after 64 changes (about 0.95 us) each
  within that limit. The counter has three flip-flops because a net with
  five clock loads is put on a global network, which would take the DCO
  pin off its dedicated route to ECLKSYNCB. Its reset is the host reset,
  released without a synchronizer, because any count will do. An outage
  shorter than about 50 ns (64 ns less one beat interval) can pass unseen. If its return leaves an IDDRX2F out of step, only
  the frame check sees it, and only when the cell is the FCO lane's.

Core PLL
  The left lane clock is the core PLL's reference, so every left sequence
  stops the reference and the PLL loses lock. The left sequencer asserts
  the core reset from its first step until it has seen the core PLL locked
  after the restart, through a two-flop synchronizer. The lock wait has a
  time-out of 2^21 host clocks (16.8 ms), which must exceed the PLL lock
  time of the ECP5 family data sheet. A PLL that is not locked by then
  gets the whole left sequence again, lane reset included, which also
  retrains the left side. The sequencer takes a lock seen after the
  restart as the new lock. The PLL model drops its lock within two
  reference periods of a stop, so a lock left from before the stop is
  never seen there. A PLL whose lock output lags a stop by more than the
  four steps (256 ns) could release the core early.

Time base
---------

The left side owns the time base. The board fans PPS out to one pin on
each side, and each side samples its PPS pin in an IDDRX2F, so the rising
edge is resolved to one bit (1.85 ns, three bits per sample).

Arming and sample zero
  After the host arms the station, the left side sets its 48-bit sample
  count to zero at the sample that holds the next PPS rising edge. It
  reports the bit position of the edge within that sample (0, 1 or 2).
  Every arming first empties both sides' window halves, and the flush
  lets the core finish the window that it is reading. While windows flow,
  the sides therefore look for the PPS up to one core read of a window
  (68.27 us, see "Window timing and buffers") after the arming command. A
  PPS that comes before then is an ordinary pulse, and sample zero is
  placed at the next one.

  The right side places its sample zero from its own capture of the same
  edge at right bit ``r``, the left side's edge position ``p`` and the
  signed inter-side skew register ``s`` (in bits, reset 0, clamped to
  ±24). Its sample zero is the right sample whose first bit lies nearest
  to right bit ``r - p + s``, the left side's sample boundary carried over
  to the right grid. In right bits that sample starts at
  ``3 floor((r - p + s + 1) / 3)``.

  Both sides therefore give the same index to samples taken at the same
  instant as long as the skew left over after the register is no more
  than one bit (1.85 ns). This holds at every edge position, whether or not the
  phase alarm is raised. For example, with ADC1's frames one bit behind
  ADC0's and ``s = 0``, an edge in the first bit of left sample ``n`` is
  captured in the last bit of right sample ``n - 1``, and the right side
  still places sample zero on its sample ``n``. A larger error puts
  channels 4 to 7 a sample off, and no flag shows it, because the
  relation of the two edge bits stays constant.

  Both edge positions are taken from the PPS and data bits as the IDDRX2F
  captures them. The data pass their side's trained delay and the PPS pin
  only its PPS_DELAY, so against the data at the pins the edge is placed
  earlier by the data delay less the PPS delay. The register must
  therefore carry the difference of the two sides' delays as well as the
  skew of the ADCs. With both PPS delays at 0, ``s`` is ADC1's frame skew
  against ADC0's at the pins (positive when ADC1's frames come later)
  plus ``FCO_DELAY_RIGHT - FCO_DELAY_LEFT`` DELAYF steps, in bits and
  rounded to the nearest bit. A nonzero PPS delay is subtracted from its
  side's FCO delay. Measure the frame skew between the two FCO pairs on
  the board, read both FCO delays once the sides have trained, and convert
  the steps at the DELAYF step of "ADC lanes" (about 74 steps a bit at the
  assumed 25 ps). With the two ADCs' DCO-to-data phases 0.6 bit apart, a
  register set from the skew at the pins alone can put channels 4 to 7
  one sample off. A training can give other delays, and a recovery arms
  again with the register as it stands, so compute it again whenever
  either FCO delay changes.

Phase alarm
  An edge in the first or last bit of a sample on the left side sets the
  sticky PPS phase alarm, because on another arming or another station
  the same edge can fall in the neighbouring sample. It marks sample zero
  as uncertain by one sample against the PPS, for all eight channels
  alike, and says nothing about the right side's placement. The alarm is
  tested on the arming edge only, and header bit 15 carries the alarm of
  the arming in force. A DELAYF on each PPS pin can move the edge. At every PPS after arming,
  ``(right bit - left bit) mod 3`` is compared with its value at arming,
  and a change sets the sticky "edge moved" flag.

PPS acceptance
  Every PPS latches the sample count. A pulse is accepted when its latch
  lies within the tolerance ``T`` (register, reset 16 samples) of the
  expected count ``E = L + I``, where ``L`` is the previous accepted or
  filled-in latch and ``I`` is the predicted interval. ``I`` starts at
  180,000,000 at every arming and becomes the measured interval between
  the last two accepted pulses that were one second apart. After ``n``
  consecutive seconds without an accepted pulse the tolerance is
  ``T (n + 1)``. A second without an accepted pulse within
  ``E + T (n + 1)`` is filled in with ``L = E`` and counted. A pulse
  outside the tolerance is ignored and counted.

Reacquisition
  After three ignored pulses with no accepted pulse between them, whose
  spacings agree with one another to within ``T`` and each lie within
  ``I >> 10`` of ``I``, the station reacquires. The third pulse is
  accepted, ``L`` is set to its latch, ``I`` becomes the last spacing and
  the reacquisition is counted (the pulse is not counted as ignored). The
  second count advances only when the pulse lies at least ``I / 2`` after
  the last latch. Otherwise it replaces that filled-in second. A burst of
  glitches therefore never reacquires.

  Note that the first pulse after arming is accepted only when the ADC
  clock is within ``T`` samples per second of 180 MHz (0.09 ppm for
  ``T = 16``). A clock 1 ppm off is picked up by reacquisition at the
  third pulse, and the second count stays exact.

Flags
  The phase alarm, edge moved, filled-in, ignored and reacquired flags are
  sticky until the host reads them. Reading the flag register clears the
  flags it returns, and a flag set in the same cycle stays set.

Second count
  The second count is kept in the host domain from a synchronized copy
  of the left PPS pin, by the same rules counted in host clocks (nominal
  125,000,000, tolerance ``T`` host clocks), with missing pulses filled in
  on the host clock, so it keeps counting while an ADC clock is down. The
  first pulse after a host reset is accepted and counts 1. The count at
  each arming starts the second count of the PPS records (Header time).
  Every time difference is taken modulo 2^48, and the second count
  resolves the wrap of the sample count (derived below).

Header time
  The PPS fields of an event header describe the last accepted,
  filled-in or reacquired PPS whose latch is at or before trace sample 0.
  They are kept per event buffer in the host domain, so they are exact
  to the sample however long the event waits before it is sent. When the
  host sees a buffer full, the buffer takes the latest PPS record, or the
  record before it when trace sample 0 lies before the latest latch. It
  then takes every later record whose latch is still at or before trace
  sample 0. The fields are fixed by the first record whose latch lies
  after trace sample 0, and by any time at which the station is not armed
  or its time base is not running (an arming or a retrained side), because
  the next latch then belongs to a new count. The header is built with
  the first datagram of the event.

  The second count of each record is counted in the host domain from the
  record taken at the arming, which holds the host second count. A later
  record adds one second when its latch lies at least ``I / 2`` after the
  last latch, with ``I`` the interval that came with that latch, so an
  accepted or filled-in pulse adds one and a reacquired pulse that
  replaces a filled-in second adds none. The host second count is not
  read again, because it fills in a missing pulse on its own clock
  (``T (n + 1)`` host clocks late, against ``T (n + 1)`` samples in the
  time base), thousands of samples from the time base's record when the
  tolerance is wide. Records in the first 64 host clocks after an arming
  take the host count, because the time base's restart latch can cross
  after the arming is seen.

  An accepted or reacquired PPS record reaches the host domain within two
  handshakes of its snapshot, well inside the 2,048 samples between trace
  sample 0 and the freeze. A filled-in second is decided ``T (n + 1)``
  samples after its expected count, which can be after the freeze. An
  event whose trace sample 0 lies at or after the next expected latch
  ``L + I`` therefore waits before its first datagram until a later
  record arrives, and the header is built from the record in force then.
  The order of the freeze, the filled-in record and the host count's own
  fill-in does not change the header.

Windows and the speed bridge
----------------------------

A modulo-3 window counter on each side restarts at 0 at sample zero and
advances at every window boundary. Windows with counter value 0 are
taken. The counter, not the sample count, selects windows, so the 48-bit
wrap (2^36 windows, and 2^36 is 1 modulo 3) cannot select two adjacent
windows.

Each channel's window buffer has two halves of 4,096 samples, written in
pairs of samples (24 bits) because 4/3 samples arrive per lane clock.
Ownership of each half passes as levels. The lane side raises ``full`` for
a half when it has written a whole window into it, with the window tag
held stable beside it. The core raises ``busy`` for a half while it reads
it and lowers it when done. The lane side writes a half only while the
synchronized ``busy`` is low and its own ``full`` is low. A lane side that
finds its next half not free skips the window and counts an overrun.

The handshake follows these rules, which the bridge ownership model
checks (``doc/protocol_models.rst``):

- The core takes a half when its synchronized ``full`` is high and its
  own ``busy`` is low, choosing the half with the older tag, and
  captures the tag at that edge. The tag only needs to be stable from
  ``full`` rising until the core takes the half.
- The lane side lowers ``full`` when it sees the synchronized ``busy``.
- The core starts reading only after it sees ``full`` low, and lowers
  ``busy`` when the read is complete. Reading while ``full`` is still high
  lets a reset deliver the window twice.
- The tag registers are written only when ``full`` rises and are not
  cleared by a lane reset.
- After a reset, a side acts on no synchronized level for 16 lane clocks
  (lane reset) or 8 core clocks (core reset), so both synchronizer chains
  have settled. These counts cover three clocks of each domain. They are
  derived, not checked by the model.

A lane reset returns the lane side's levels to idle and a core reset
returns the core side's levels to idle. A half that was partly written or
partly read when either side reset is invalid and is discarded, so a
reset can neither invent nor lose a window beyond these cases. A lane
reset loses a half that was being written or was full and not yet taken.
A core reset loses the half that the core had taken. A full half that the
core had not taken is still delivered after a core reset.

The core starts a window when all eight channels hold a full half with
the same tag. A tag mismatch between the sides counts as a loss of lock.
At every arming, both sides empty both halves by handshake before the
core is released, and both modulo-3 counters restart at sample zero.

Core stream
-----------

The core receives one sample per channel per valid cycle, with the
window's first sample marked and the window tag beside it. ``in_valid``
may be low in any cycle, inside a window too, and no result depends on
where the gaps fall. A window whose tag is exactly 4,096 above the
previous window's tag continues the previous run. Any other tag, and the
first window after a core reset, starts a new run. All settling rules
below count from the start of the current run, not from the window start.
In the prototype every window starts a new run.

The core port ``continuous`` is tied low in the prototype, where windows
are never contiguous, and high in silicon. While it is low, every trace
must end inside the current window. While it is high, a trace can
continue into the next window, and an event whose run ends before its
trace is complete is discarded and counted.

Inside the core every stream has a valid qualifier and no back pressure,
and every unit accepts one item per cycle. A ``run_start`` marker travels
with the first item of each run. In the bin streams it marks bin 0 of
hop 0. In the sample streams (cleaned samples, envelopes and beam sums)
it marks the item of synthesis output ``P = 0``, so item ``n`` after the
marker is run sample ``s = n - 192``. All channels and antennas run in
lockstep. A register write takes effect in the core clock after the
register block takes it, wherever the window stands, and a testbench
must write the reference model's settings at the matching point.

Polyphase analysis
------------------

The analysis bank is a 2x oversampled polyphase filter bank with a
128-point FFT, a hop of 64 samples and a 256-tap prototype ``h[n]``
held as 18-bit signed integers. It gives 64 bins per channel spaced
1.40625 MHz, and the 30 to 80 MHz band falls in bins 22 to 56. Hops are
aligned to the run start. Hop ``m`` of a run uses the 256 samples
``X[j] = x[64 m - 192 + j]``, ``j = 0 .. 255``, counted from the run
start.

Filter
  ``u[n] = sat(rnd(h[n] X[n] + h[n + 128] X[n + 128], 17), 2047)`` for
  ``n = 0 .. 127``. The two polarizations of antenna ``a`` (channels
  ``2a`` and ``2a+1``, named H and V) form ``a[n] = u_H[n] + j u_V[n]``.
  As in LFAA tile beamformer signal processing, §3, the filter output is
  rounded to 12 bits and the FFT has no scaling inside.

FFT
  The 128-point DFT ``Z[k] = sum a[n] W^(n k)``, ``W = exp(-2 pi j / 128)``,
  is computed in two passes with ``n = 8 n1 + n2`` and
  ``k = k1 + 16 k2``.

  1. First pass, 16 points for each ``n2``, with ``n1 = 4 a + b`` and
     ``k1 = c + 4 d`` (``a, b, c, d = 0 .. 3``): a radix-4 step over ``a``
     and two radix-2 steps over ``b``, as given under "Split first pass"
     below. It replaces the radix-4 step over ``b`` after the products
     ``rnd(A[b][c] K16[b c], 14)`` of two general kernel lanes.

  2. Twiddle: ``Y'[n2][k1] = rnd(Y[n2][k1] T[n2 k1], 16)``.
  3. Second pass, 8 points for each ``k1``, a radix-2 step and a radix-4
     step with ``n2 = 4 e + f`` and ``k2 = g + 2 h`` (``e, g = 0, 1`` and
     ``f, h = 0 .. 3``):

     - ``C[f][g] = sum_e Y'[4 e + f][k1] (-1)^(e g)``
     - ``D[f][g] = rnd(C[f][g] K16[2 f g], 14)``
     - ``Z[k1 + 16 (g + 2 h)] = sum_f D[f][g] (-j)^(f h)``

  ``K16[q] = round(2^14 cos(2 pi q / 16)) - j round(2^14 sin(2 pi q / 16))``
  and ``T[q] = round(2^16 cos(2 pi q / 128)) - j round(2^16 sin(2 pi q / 128))``.
  The sums over ``a``, ``b``, ``e`` and ``f`` are exact, and every product
  with a constant is rounded at once, so the words after each constant
  multiplier stay close to the data width. ``K16[0] = 2^14``, so the
  rounding leaves those terms exact. The RTL forms every kernel and
  twiddle product with the truncated sums of "Truncated products" below,
  in place of the exact rounding ``rnd( , 14)`` and ``rnd( , 16)`` written
  here. The kernel products are built from shift-add terms, except that
  the general lane of the forward first pass takes its products by 6270
  and 11585 from two multipliers per lane. The twiddles use two
  three-multiplier complex products. ``T[0] = 2^16`` and
  ``T[32] = -j 2^16`` go through them too and return the data exactly.
  Every other twiddle part fits 17 bits. The first pass output fits 17
  bits and the output ``Z`` fits 20 bits (derived below).

Polarization separation and phase correction
  For bin ``k = 0 .. 63`` with ``k' = (128 - k) mod 128``:

  - ``2H = (Zr[k] + Zr[k'], Zi[k] - Zi[k'])``
  - ``2V = (Zi[k] + Zi[k'], Zr[k'] - Zr[k])``

  Because the hop is half the FFT length, ``2H`` and ``2V`` are negated
  when both ``k`` and ``m`` are odd. The Nyquist bin is dropped.

Requantization
  Following LFAA tile beamformer signal processing, §3, bin ``k`` belongs
  to group ``g = floor(k / 8)``, and each channel and group has a shift
  ``q`` from 1 to 8. A field value of 0 acts as 1 and values above 8 act
  as 8. Each component ``v`` of ``2H`` (or ``2V``) becomes
  ``r = rnd(v, q + 1)``, which is the bin divided by ``2^q`` and rounded.
  The bin's bad flag is set when either ``r`` lies outside the 13-bit
  range ``[-4096, 4095]``. The stored value is ``sat(r, 2047)``.

The bin stream carries, per channel and per cycle, one bin (12-bit real,
12-bit imaginary, bad flag) with its bin number and hop. Bins of one hop
leave in order ``k = 0 .. 63``. Hop ``m`` of a run is settled when
``m >= 3``.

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
  As a channelized total power meter (LFAA tile beamformer signal
  processing, §5.2), each channel and bin has a 16-bit saturating counter
  of zeroed settled hops and a 32-bit integrated power, the sum of
  ``p >> 8`` over ``2^N`` settled hops (``N`` register, reset 10). The
  integrated power reads the last completed period, and zero until the
  first period after a core reset or the clear command has ended. The
  period counts settled hops from a core reset or the clear command and
  ends when the count reaches ``2^N`` with the current ``N``. Reading a
  counter does not clear it. The clear command clears the flag counters,
  the integrated power, the period count and the flagged-frame counts.

Latency
  Every input of the flagger, its settings and the clear command
  included, enters a register, and every output leaves one. The squares
  and the ratio product sit in registered multipliers of two clocks each.
  Counted from the clock edge that takes in bin 63 of a hop, bin 0 of the
  same hop leaves the flagger 7 core clocks later, and the other 63 bins
  follow on consecutive clocks. The decision of a frame that the hop ends
  leaves 50 clocks after that edge. Both figures include the input
  register and the multipliers, so the frame flags keep their timing
  against the output bins. ``make test-flagger`` checks both figures on
  every hop and frame (passed at commit b97b645).

Pulsed-RFI detector
-------------------

The detector follows LFAA tile beamformer signal processing, §5.1, on the
bin powers. A frame is 16 hops (1,024 samples), aligned to the run start.
Frame sums and the previous frame power restart with every run. For each
channel the frame power ``P`` is the sum of ``p`` over the enabled bins of
its 16 hops (33 bits). A frame is settled when all its hops are settled.
The fast power is ``P_j + P_(j-1)``, defined when both frames are settled.
The slow power ``S`` is seeded with the first settled frame power after a
core reset and then becomes ``S + ((P - S) >> n)`` at every settled frame,
with ``n`` from the time-constant register (reset 6, so ``2^6`` frames).
Frame ``j`` is flagged when ``den (P_j + P_(j-1)) > 2 num S``, using ``S``
from before the update, with ``num/den`` from the ratio register (reset
11/8, derived below). The factor 2 keeps the meaning of the ratio of
§5.1, where the fast power is a two-frame sum. Flagged frames are counted
per channel, and the count steps one clock after the frame's flag.
The slow power needs about ten time constants after a core reset to
settle, so the veto has its own enable.

The veto is decided when a complete trace is about to freeze. The last
frame that a trace overlaps can end up to about a frame after the trace's
last cleaned sample, because a cleaned sample leaves the synthesis bank
192 samples after its input and a frame is decided only after its last
hop. A complete trace therefore waits until every frame that it overlaps
is decided, and then it freezes, or is dropped and counted when the veto
is enabled and any channel flagged one of those frames. Frames 0 and 1 of
a run are never decided and count as not flagged. An event still waiting
for a frame decision at a core reset, a run start or a hold is dropped
like any event not yet frozen. The event header always carries the
per-channel flag bits.

The reset ratio is higher than the 32/27 of §5.1 because a frame here
sums 35 bins of 16 hops, 560 bin powers that overlap in time and
frequency, where §5.1 sums 1,728 samples of the whole band. At 32/27 the
detector would flag about 2e-5 of the frames of Gaussian noise, 28 frames
a second for a silicon station.

Synthesis bank
--------------

Input
  The cleaned bins, zeroed bins as 0. Each channel and group has a right
  shift ``r`` from 0 to 7 (reset 0, the whitened spectrum). A bin value
  ``b`` becomes ``rnd(s b 2^(7 - r), 5)``, up to 14 bits, where ``s`` is
  -1 when ``k`` and ``m`` are both odd and undoes the odd-hop sign change.
  That is ``s b 2^(2 - r)`` exactly for ``r <= 2``. The restore replaces
  ``s b 2^(7 - r)``, which the IFFT divided by ``2^5`` in its first kernel
  products.

  Setting ``r = q_max - q`` per group, with ``q_max`` the largest
  requantization shift of the channel, restores the spectrum. The stored
  component ``rnd(v, q + 1)`` lies within half an LSB of ``v 2^-(q + 1)``,
  so the restored component is ``v 2^(1 - q_max)`` within
  ``2^(1 - r) + 1/2`` in every group. The channel thus has one gain, and
  the loudest group (``q = q_max``) gets ``r = 0``.
  The IFFT scaling is set for whitened bins of about 300 RMS per
  component. The headroom that this leaves below the IFFT clipping levels
  is derived below. With ``q = 1`` and ``r = 0`` the IFFT output is 256
  times the analysis filter output, so the unity round trip below holds
  while the filter output stays within 511.

Packing
  ``Zs[k] = (Hr - Vi, Hi + Vr)`` for ``k = 0 .. 63`` and
  ``Zs[128 - k] = (Hr + Vi, Vr - Hi)`` for ``k = 1 .. 63``. ``Zs[64] = 0``.

IFFT
  The same steps as the analysis FFT with every constant conjugated
  (``K16*``, ``T*``, and ``+j`` in place of ``-j`` in the radix steps) and
  inputs ``Zs[8 n1 + n2]``, with these roundings and clips: every kernel
  product scaled by ``2^-14`` and ``Y = sat(Y, 65535)`` in the first pass,
  ``Y' = sat(rnd(Y T*, 16), 65535)`` at the twiddle, and
  ``D = rnd(C K16*[2 f g], 14)`` and ``z = sat(sum_f ..., 131071)`` in the
  second pass. The output ``z[n]`` is 18 bits, with H in the real part and
  V in the imaginary part. No kernel product of the IFFT uses a
  multiplier.

Filter
  Output sample ``P = 64 M + i`` (``i = 0 .. 63``), counted from the run
  start, is complete after hop ``M``:
  ``y[P] = sat(rnd(sum_(r=0..3) g[i + 64 r] z_(M-r)[(i + 64 r) mod 128], 25), 2047)``
  with the 256-tap synthesis prototype ``g`` held as 18-bit integers.

Alignment
  The cleaned sample of ADC sample ``s`` is ``c[s] = y[s + 192]``. With
  ``q = 1`` and ``r = 0`` in every group and no bin zeroed, ``c[s]``
  reproduces ``x[s]`` within the round-trip ripple and alias level derived
  below. Cleaned sample ``s`` of a run is settled for ``s >= 192`` counted
  from the run start.

Bank groups
-----------

The four analysis banks form one group, and so do the four synthesis
banks. A group has one sequencer and four data lanes, one per antenna,
which run in lockstep. The sequencer holds the input and bin ping-pong
control, the filter and bin sweeps, the hop facts, the FFT frame counters
with the kernel and twiddle indices, and the delay-line pointers. Each
group also has one tap ROM and two twiddle tables, one for each of the two
points that its FFT takes per cycle, and a group gives one set of tags
with its bins or samples. Every lane gives the output of a separate bank,
with the same arithmetic and latency.

Each twiddle table holds, for every frame phase, both parts of the
twiddle that its point needs at that phase, including the quarter turns,
so the twiddle products need no turn after rounding. The sums of the
parts that the three-multiplier product takes are formed once per group.

Every multiplier of a group is a registered wrapper (``mult_reg``) that
holds its operands and its product in the MULT18X18D registers, so a
product takes two clocks. Each lane has its own registered copy of every
operand and control level that the lanes share: the four filter taps, the
parts and sums of each twiddle table, the stage ``E`` commutator select,
and in the analysis group the stage ``E`` kernel index. The twiddle tables
are read three cycles and the stage ``E`` select and index one cycle ahead
of their data. The tap ROM is read two cycles ahead of the sweep count,
and its word passes the block RAM's read register and one more register
before the lane copies. The copies therefore add no latency. Synthesis
keeps them, 736 flip-flops in the analysis group and 724 in the synthesis
group, which ``make test-banks-dsp`` counts.

The tap address two cycles ahead is formed from the present sweep state
alone. This holds because the sweep count rests at zero between sweeps
and a sweep starts at least 64 cycles after the previous one. A
simulation check in each bank compares the address with the sweep count
two cycles later, and another in the FFT engine compares every select
copy with the shared select.

The analysis group takes its samples on one valid qualifier and run
marker, so its lanes cannot leave step. The synthesis group takes its
tags from the flagger of channel 0. With one flagger per antenna
(``FLAGGER_LANES`` of 2), the flaggers must give the same tags, and a
simulation check in ``station_core`` stops a run in which any channel's
flagger tags differ from channel 0's.

.. list-table::
   :header-rows: 1

   * - Memory per group
     - Analysis
     - Synthesis
   * - Tap ROM, 64 x 72 bits
     - 2 DP16KD
     - 2 DP16KD
   * - Twiddle tables, two of 64 x 36 bits
     - 2 DP16KD
     - 2 DP16KD
   * - Data memories per lane
     - 5 DP16KD
     - 8 DP16KD
   * - Stage B delay lines, 32 bits per line
     - distributed
     - 2 DP16KD per lane
   * - Total
     - 24 DP16KD
     - 44 DP16KD

Revised bank arithmetic
-----------------------

Half of the design's logic was in the eight FFT engines, and most of that
was carry chains in the two general kernel lanes of the first pass and in
exact sums kept for one rounding bit. The revision below removes one
general lane per engine and truncates the kernel and twiddle products.
The RTL implements the whole revision. The reference model implements
it in ``model/station_model/revised.py``. ``analyse`` and ``synthesise``
take the arithmetic of the RTL (``revised.ARITHMETIC``) by default, any
other ``Revision`` as their ``revision`` argument, and the replaced
arithmetic with ``None``. Its unit tests
(``model/tests/test_bank_revision.py``) check every figure of this
section.

Split first pass
~~~~~~~~~~~~~~~~

With ``b = 2 b1 + b0`` the kernel constant splits exactly as
``K16[b c] = W8^(b1 c) W16^(b0 c)``, so each radix-2 step of the radix-4
step over ``b`` rotates only its second operand. The first pass of the
FFT becomes, for each ``n2`` and with ``P`` the kernel product defined
below:

- ``A[b][c] = sum_a a[8 (4 a + b) + n2] (-j)^(a c)``, exact as before
- ``W[b][c] = A[b][c]`` for ``b = 0, 1`` and ``W[b][c] = P(A[b][c], K16[2 c])``
  for ``b = 2, 3`` (the W8 lane)
- ``E[b0][c][d0] = W[b0][c] + (-1)^d0 W[2 + b0][c]`` (stage D)
- ``G[c][d0] = P(E[1][c][d0], K16[c + 4 d0])`` (the general lane)
- ``Y[n2][c + 4 (d0 + 2 d1)] = E[0][c][d0] + (-1)^d1 G[c][d0]`` (stage E)

with ``b0, d0, d1 = 0, 1``. The IFFT uses the same steps with every
constant conjugated and ``+j`` in the radix steps. It carries ``E`` and
``G`` at 19 bits without a clip and clips each component of ``Y`` to
``sat(Y, 65535)``. The twiddle and the second pass keep their steps,
shifts and clips. The second-pass W8 products of the IFFT return from
multiplier blocks to shift-add terms, with the same results.

The IFFT rounds at 14 bits in every kernel product, like the FFT,
because the ``b = 0`` operands no longer pass a product that could
divide by ``2^5``. The rounded restore of the synthesis bank (section
Synthesis bank, Input) takes that factor instead.

``E`` is not clipped, because a clip there spreads an overflow. The two
operands of stage E equal ``(Y[k] + Y[k + 8]) / 2`` and, rotated,
``(Y[k] - Y[k + 8]) / 2``. While ``Y`` is in range no component of ``E``
exceeds ``sqrt(2) 65,535 = 92,680`` plus the rounding, but when one
output of the pair overflows, a clip of ``E`` also moves its partner.
With ``r = 0`` and full-scale bins 1, 7, 9, 15 and so on to 57 and 63
(the sixteen bins of ``n2 = 1``), ``Y[1][3]`` overflows (261,450 before
its clip) while ``Y[1][11]`` is in range. ``E`` reaches 158,139, and a
clip at 131,071 would move the outputs ``z[11 + 16 k2]`` by up to
26,257. Without it they stay within 1 of the replaced arithmetic's
outputs. A 16-bit clip fires even on in-range spectra. With ``r = 0``
and full-scale bins 30, 34, 46 and 50, which all land in ``n2 = 6``, the
replaced IFFT gives a largest ``Y``
component of 60,518 without clipping, while a component of ``E[1]``
reaches 79,069. Clipped at 65,535 and then rotated by a non-right
angle, it puts ``Y[6][1]`` 15.8 % off. The vector is:

.. list-table::
   :header-rows: 1

   * - Bin
     - Hr
     - Hi
     - Vr
     - Vi
   * - 30
     - -2047
     - -2047
     - -2047
     - 2047
   * - 34
     - 2047
     - -2047
     - 2047
     - 2047
   * - 46
     - -2047
     - -2047
     - -2047
     - 2047
   * - 50
     - -2047
     - -2047
     - 2047
     - -2047

The word widths of the split first pass follow. The bounds take every
component of ``u`` or of a restored bin at full scale, and the largest
values that the model reached are given beside them.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Bound
     - Largest in the model tests
   * - FFT, ``E`` ahead of the general lane
     - 16
     - ``2 x 4 sqrt(2) 2,047`` plus rounding, 23,160
     - 19,767 (random full-scale signs)
   * - FFT, ``Y``
     - 17
     - ``16 sqrt(2) 2,047`` plus three roundings, 46,320
     - \|Y\| = 46,318.3 (clipped quadrature)
   * - IFFT, restored bin and ``Zs``
     - 14 and 15
     - 8,188 and 16,376 at ``r = 0``
     - 8,188 and 16,376 (the vector above)
   * - IFFT, ``A`` and W8 lane output
     - 18
     - 65,504 and ``sqrt(2) 65,504`` plus rounding, 92,637
     - not recorded
   * - IFFT, ``E`` (general lane operand)
     - 19
     - ``65,504 + 92,637``, 158,141
     - 158,139 (bins of ``n2 = 1``)
   * - IFFT, ``G``
     - 19
     - ``sqrt(2) 158,141``, 223,646
     - not recorded
   * - IFFT, ``Y`` ahead of its clip
     - 20
     - ``158,141 + 223,646``, 381,787
     - 261,450 (bins of ``n2 = 1``)

Stages D and E of the engine each carry their kernel product between the
commutator and the adders, so that the operands that need a rotation
pass one multiplier in turn. The W8 lane of stage D takes the three
cycles of the replaced kernel stage, and the general lane of stage E
adds three core cycles to the engine. The order of the engine outputs
does not change. Bin 0 of a hop now leaves the analysis group 157 clock
edges after the hop's last sample, and the first sample of a hop leaves
the synthesis group 158 edges after its bin 63. The hop rings hold four
hops, 256 cycles at one sample a cycle, which covers these latencies, so
the round-trip latency stays 192 samples.

Truncated products
~~~~~~~~~~~~~~~~~~

Every kernel product ``P`` of both passes, forward and inverse, and every
twiddle product sums its partial products only from three bits below
its rounding point (bit 11 for the kernels, bit 13 for the twiddles),
adds a bias constant and drops the three guard bits. The analysis and
synthesis filter products keep their exact sums.

Kernel product
  ``P(x + jy, K16[q])`` first turns the data exactly by
  ``(-j)^(q div 4)`` and then multiplies by ``K16[q mod 4]``, where ``q``
  is the index of the constant in use (``(16 - q) mod 16`` for a
  conjugated constant). ``K16[0]`` passes the data unchanged. For the
  other three, each output part is a sum of signed terms
  ``t 2^e v`` with ``v`` one of ``x``, ``y``, ``x + y`` or ``y - x``,
  taken from the signed digits of the constants below. A term with
  ``e < 11`` contributes ``t floor(v 2^(e - 11))``, an arithmetic right
  shift by ``11 - e`` that is then added or subtracted, and a term with
  ``e >= 11`` contributes ``t v 2^(e - 11)``. The part is
  ``(sum + bias) >> 3``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Signed digits
   * - 15137
     - ``2^14 - 2^10 - 2^8 + 2^5 + 2^0``
   * - 6270
     - ``2^13 - 2^11 + 2^7 - 2^1``
   * - 11585
     - ``2^14 - 2^12 - 2^10 + 2^8 + 2^6 + 2^0``

.. list-table::
   :header-rows: 1

   * - Constant
     - Real part
     - Imaginary part
     - Bias, real and imaginary
   * - ``K16[1] = 15137 - 6270 j``
     - ``15137 x + 6270 y``
     - ``15137 y - 6270 x``
     - 4 and 4
   * - ``K16[2] = 11585 - 11585 j``
     - ``11585 (x + y)``
     - ``11585 (y - x)``
     - 5 and 5
   * - ``K16[3] = 6270 - 15137 j``
     - ``6270 x + 15137 y``
     - ``6270 y - 15137 x``
     - 4 and 3

Twiddle product
  With the data ``a + jb`` and ``c + jd`` the parts of ``T[n2 k1]`` (of
  ``T*`` in the IFFT), the products ``k1 = c (a + b)``, ``k2 = a (d - c)``
  and ``k3 = b (c + d)`` are each taken as ``floor(k / 2^13)``. The real
  part is ``(k1' - k3' + 4) >> 3`` and the imaginary part
  ``(k1' + k2' + 4) >> 3``, where ``k'`` is the floored product.
  ``T[0]`` and ``T[32]`` still return the data exactly.

Each bias is 4 (half an output LSB in guard bits) plus the mean loss of
the truncated terms, ``sum t (1 - 2^(e - c)) / 2`` over the terms below
the cut ``c``, rounded down. That leaves a mean error within 1/16 LSB.
The table gives the error of each product against the exact product, in
output LSB, for data uniform over 16 bits (kernels) or 17 bits
(twiddles). Exact rounding has a variance of 1/12 (0.083).

.. list-table::
   :header-rows: 1

   * - Product
     - Mean error, real and imaginary
     - Error variance
     - Added variance
     - Largest error
   * - ``K16[1]``
     - +0.028 and +0.021
     - 0.090
     - 0.006
     - 0.78
   * - ``K16[2]``
     - +0.041 and +0.041
     - 0.087
     - 0.004
     - 0.67
   * - ``K16[3]``
     - +0.028 and -0.021
     - 0.090
     - 0.006
     - 0.78
   * - Twiddle
     - +0.060 and -0.060
     - 0.082
     - 0.001
     - 0.625

The added noise hardly shows at the bank output. For Gaussian noise of
20 LSB RMS through the analysis and synthesis banks (``q = 1``, ``r = 0``,
no bin zeroed), the model's error against exact arithmetic has a power
of 0.175 LSB^2 with the replaced arithmetic, 0.174 with the split first
pass alone and 0.176 with the whole revision. Against a full-scale sine
that is a noise floor of -70.78 dB and -70.75 dB. The part in
30 to 80 MHz is 0.098 LSB^2 in all three. Small signals do not have
uniform low bits, so there the truncation errors follow the signal. On
tones of 60 LSB the revision adds about 0.003 dB to the measured
round-trip ripple. ``runs/bank-arithmetic.md`` gives the runs.

A multiplier block can form a truncated product bit for bit, because an
exact constant product is ``2^11`` times the sum of its floored terms
plus a remainder that depends only on the low 11 bits of the operand
``v``. With ``S`` the sum of the floored terms of one constant:

.. list-table::
   :header-rows: 1

   * - Product
     - Remainder
     - Sum of the floored terms
   * - ``6270 v``
     - ``128 (v mod 16) - 2 (v mod 1024)``
     - ``floor(6270 v / 2^11)``, plus 1 when ``(v mod 1024) > 64 (v mod 16)``
   * - ``11585 v``
     - ``64 q + (v mod 64)``, with ``q = v[10:6] + v[4:0] + 4 v[2:0] - 16 v[0]``
     - ``floor(11585 v / 2^11) - floor(q / 32)``

The forward general lane, whose data fit 16 bits, therefore takes its
products by 6270, or by 11585 for ``K16[2]``, from two MULT18X18D per
lane, and only the products by 15137 from shift-add terms. The operand
``x + y`` of ``K16[2]`` takes 18 bits at 16-bit data, so the 18-bit inverse
general lane cannot use this form. It and every W8 lane build all their
products from shift-add terms. The
twiddle products keep their three multipliers and drop the bits of each
partial product below ``2^13``. An analysis bank then uses 16 multipliers
(8 filter, 6 twiddle and 2 kernel) and a synthesis bank 14.
``runs/bank-products.md`` compares the forms.

Envelope beamformer
-------------------

Hilbert filter
  ``Q[s] = sat(rnd(sum_(i odd, 1..15) C[i] (c[s - i] - c[s + i]), 12), 4095)``
  and ``I[s] = c[s]``, with the 8 constant coefficients ``C[i]`` (12-bit
  scale) in the generated coefficient package. They are shift-add terms.

Envelope
  With ``A = max(|I|, |Q|)`` and ``B = min(|I|, |Q|)``,
  ``e = A + (B >> 2) + (B >> 3)``. Its error against ``sqrt(I^2 + Q^2)``
  lies between -2.8% and +6.8% before the truncation of the two shifts
  (derived below). The antenna envelope is ``E_a[s] = e_H[s] + e_V[s]``
  (14 bits unsigned). It is settled for ``s >= 207`` counted from the run
  start. The envelopes of the last 15 cleaned samples of a window need the
  next window's samples, so they are settled only when the next window
  continues the run. The reference model computes them with zeros in
  place of the missing samples and corrects the beam history when the next
  window arrives.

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
  pre-trigger register (64 to 1,984, reset 1,024; values outside are
  clamped into that range). A trigger is accepted only when all of these
  hold:

  - a free event buffer exists to take over recording;
  - ``s0`` is settled, ``s0 >= 192`` from the run start;
  - while ``continuous`` is low, ``s0 + 2047`` lies inside the current
    window (the last cleaned sample of a window is window offset 3,903);
  - every sample from ``s0`` on was written by the buffer now recording,
    ``s0 >= start`` of that buffer's recording;
  - the trigger is enabled and the core is not in hold.

  A trigger that meets the beam condition but fails another condition is
  refused and counted once per run of consecutive refused samples. A
  sample that is accepted or lies inside a pending trace ends the run.
  Triggering samples while an accepted event waits for its last sample lie
  inside that event's trace and are neither accepted nor refused. The beam
  mask in the header has one bit per enabled, settled beam at or above
  threshold at ``s``.

Event buffers
  Four buffers each hold 8 channels x 2,048 cleaned samples x 12 bits.
  The recording buffer writes ``c[s]`` at address ``s mod 2048``. After an
  accepted trigger it writes up to ``s0 + 2047`` and freezes. The
  lowest-numbered free buffer takes over recording at the next sample,
  and the event's time tag, beam mask, ``N_pre`` and flags are latched
  beside the frozen buffer. ``N_pre`` is the clamped value that placed
  the trace when the trigger was accepted, so a PRETRIGGER write while an
  event is pending or waits for the host does not change it. A run start or a hold releases the recording buffer and
  drops an accepted event not yet frozen. The lowest-numbered free buffer
  then takes over at the first sample of the run or after the hold. A
  vetoed event's buffer returns to the free pool when the veto is decided
  and is never shown full.

Buffer ownership
  The core records only into a buffer whose synchronized ``free`` is high
  and whose own ``full`` is low. It raises ``full`` and writes the tag,
  beam and RFI registers when the buffer freezes. The host takes the
  frozen buffer with the oldest tag by lowering ``free`` and sends it at
  once. The core lowers ``full`` when it sees ``free`` low. The host
  raises ``free`` again only after the event's last datagram has been sent
  and it sees ``full`` low, because freeing it earlier would send the event
  twice. The event buffer model checks these rules
  (``doc/protocol_models.rst``). Ownership of each buffer is held in the
  host domain, and ``full`` and the tag registers are reset by the host
  reset only. A core reset stops recording and returns the core's side to
  idle. It needs no settle wait, because neither level changes. A buffer
  that was frozen before the reset keeps its event, and a buffer that was
  recording is discarded.

Event numbers
  The host gives event numbers in freeze order, from 0 after a host
  reset. Dropped and vetoed events take no number. While no session is
  open, frozen events wait in their buffers.

Core status counters
  The status counters are 32 bits and wrap. A core reset clears them. The
  clear command clears all of them except ``WINDOWS``, ``RUNS`` and
  ``ALIGN_LOST``.

Alignment queue
  The cleaned samples wait in a queue until their beam sums arrive, so
  that the trigger sees each sample beside its own beam sums. The beam
  stream carries one item per cleaned sample. It lags by the Hilbert
  look-ahead of 15 items, because an envelope needs the 15 samples after
  its centre, and by the beamformer pipeline of ``P`` clocks, and the
  queue is read by the trigger's item register one clock later. A gap in
  the cleaned stream empties the pipeline but not the look-ahead, so the
  queue never holds more than ``15 + P + 1`` items. Its depth is that
  peak with a margin of 4, rounded up to whole 16-entry LUT RAM blocks
  (derived below). ``P`` is the parameter ``BEAM_PIPELINE`` of
  ``trigger_events``, and the depth follows it. A register added to the
  beam path must add one to it.

  A sample that meets a full queue is dropped and counted in
  ``ALIGN_LOST``. Every later trace is then taken from samples that no
  longer match their beam sums, so only a core reset clears the count, and
  you must reset the core when it is not 0. A Verilator simulation reports
  an error for every dropped sample and for every cycle in which the queue
  holds more than the derived peak, so a beam path longer than
  ``BEAM_PIPELINE`` fails every bench that runs the core, before the margin
  is used up.

Event format
------------

An event is a 24-byte header followed by the eight channels in order,
each 2,048 samples packed two per three bytes (first sample in the upper
12 bits), 3,072 bytes per channel. Every field is big-endian.

======  ======  ==============================================================
Offset  Bytes   Field
======  ======  ==============================================================
0       4       event number
4       6       sample index of trace sample 0
10      2       bits 10..0 trigger offset ``N_pre``, bit 15 PPS phase alarm,
                bit 14 the header's PPS was filled in, bits 13..11 zero
12      1       beam mask
13      1       RFI frame mask, bit ``c`` set when channel ``c`` flagged a
                frame that the trace overlaps
14      4       PPS second count of the last PPS at or before trace sample 0
18      6       sample count latched at that PPS
======  ======  ==============================================================

The event leaves as 17 UDP datagrams (format in the interface document).

Ethernet and register protocol
------------------------------

The station answers ARP for its IP address and ICMP echo, and it speaks a
register protocol over UDP port 7000. Events leave as UDP datagrams to the
MAC and IP address of the request that opened the current session, on the
event port register (reset 7001). The destination is taken once per event,
when its first datagram is built, and every fragment of the event goes
there.

Frames
  Frames with a bad FCS, a bad IPv4 or UDP checksum, IPv4 options or
  fragments, another destination MAC address, another IP address or a UDP
  port other than 7000 are dropped without a reply, and so are datagrams
  shorter than 16 bytes or with a magic other than 0x4F50. The broadcast
  MAC address is taken for ARP requests only, so an ICMP or UDP frame sent
  to it is dropped without a reply. Sent IPv4 headers have no options,
  identification 0, don't-fragment set and TTL 64. The UDP checksum is
  always sent (0 is sent as 0xFFFF) and checked on receive when it is
  not 0. Short frames are padded with zeros to 60 bytes before the FCS.

Sessions and sequence numbers
  Every request carries a 32-bit session number and a 32-bit sequence
  number, and both are compared in serial-number arithmetic: ``a`` is
  newer than ``b`` when ``0 < (a - b) mod 2^32 < 2^31``. The station holds
  the current session, the last accepted sequence number ``L`` and the
  response to the request that set ``L``. A request is checked in this
  order: format, open, session, duplicate, stale, address, readiness.

  - A request with an unknown opcode, a length that does not match its
    opcode and count, or an open with a count other than 0 is refused
    with ``bad request``.
  - An open whose session is newer than the current one, or any open
    while no session has been opened since the host reset, is accepted.
    It makes its session current, sets ``L`` to its sequence number,
    names the event destination and caches its response.
  - A request of another session is refused with status ``session``,
    which carries the current session number (0 before any open) in place
    of ``L``. The host then opens again with a newer session.
  - A request of the current session with ``seq = L`` is a duplicate and
    is answered from the cache without executing again, whatever its
    body. This includes an open.
  - Any other open is refused with status ``session``.
  - For any other request of the current session, a newer ``seq`` is
    executed once and becomes ``L`` with its response cached, and an older
    ``seq`` is stale and refused with ``L``.
  - Every address of a burst is checked before any word is executed. An
    unaligned or undefined address, a burst that leaves its block, or a
    write to a read-only register refuses the whole burst with
    ``bad address``.

  Only an ``ok`` response advances ``L`` and is cached. A refused request
  is not executed and its response is not cached.

  A host keeps one request outstanding, retries it unchanged until it is
  answered, never reuses a session number (it picks ``S + d`` with ``d``
  random in 1 to 2^20 above the last number it saw), and takes a response
  as its own only when opcode, session and sequence number all match. A
  ``stale`` refusal of the outstanding request cannot happen, and the host
  treats it as an error. These rules were checked in the register
  protocol model (``doc/protocol_models.rst``).

Register bus and core bridge
  Host registers answer at once. Writes keep only the register's defined
  bits, and write-only registers read as 0. A write reaches its register a
  host clock after the request is served, from a registered write enable
  of that register, and before the answer is sent. Every core setting has a
  master copy in the host domain, and reads of a setting return the master
  copy. A write to a core setting updates the master copy and is forwarded
  through the bridge. Core status is read live through the bridge. The
  bridge times out after 1,024 host clocks and answers ``core not ready``
  while the core is in reset or has no clock. Then a write, the
  ``COMMAND`` register and a status read answer ``core not ready`` and
  change nothing, and a read of a setting still returns its master copy.

  A write to the core block is accepted when its first word finds the
  core ready. A write refused at its first word executes nothing. Once
  the first word is accepted, every word of the burst is executed once and
  the response is ``ok``, even if the core goes down part-way. Each word
  updates its master copy, and a word that the core cannot take, or loses
  in its reset, reaches the core through the replay after that reset. A
  ``COMMAND`` word (clear counters) that meets a core reset is dropped or
  taken by the core before the reset. Either way the counters are zero
  afterwards, because the core reset clears all of them.

  After a core reset, station control replays every master copy of a
  setting into the core before it releases the core. ``COMMAND`` is not
  replayed. A host write that arrives during the replay updates the master
  copy first and is then forwarded, so the core ends with the host's value.

SDRAM window
  A read of the SDRAM window is refused with ``core not ready`` while
  capture is busy or the SDRAM is in reset or not yet initialized (see
  "Trace capture and SDRAM").

PHY management
--------------

The host side resets and configures the Ethernet PHY itself, so the
station brings up its link without a host. After the host reset it holds
``phy_reset_n`` low for 10 ms, waits 50 ms and runs the start-up writes,
which set the PHY's RGMII delays to the mode that the receiver was built
for (by default the PHY delays RXC and the station delays TXC). After
that you can read and write any PHY register through MDIO_COMMAND and
MDIO_STATUS, and reset the PHY again through PHY_CONTROL. The frame
format and timing, the registers, the delay modes and the outcome of
requests that meet are given in the interface document.

A host reset also resets the PHY. A PHY reset through PHY_CONTROL drops
the link for the reset and the wait, so frames to and from the station
are lost for about 60 ms, and the host's retries of its outstanding
request cover that time.

Trace capture and SDRAM
-----------------------

Trace capture records one 32-bit probe word every core clock (1.92 Gb/s)
into the SDRAM, which holds 2^24 words, 0.28 s of capture. A multiplexer
at the end of the core selects the word (``PROBE_SELECT``, the probe sets
are listed in the interface document). The words cross into the 100 MHz
SDRAM domain through a dual-clock FIFO of 2,048 words in 4 DP16KD with
Gray-coded pointers, and the SDRAM controller writes them to consecutive
word addresses, wrapping from 2^24 - 1 to 0. The host starts and stops a
capture through ``CAPTURE_CONTROL`` and reads the SDRAM through the SDRAM
window once the capture has stopped.

SDRAM part and timing
~~~~~~~~~~~~~~~~~~~~~

The part is assumed until one is chosen. Every figure in this table is
assumed, and the controller and its tests use exactly these.

==================== ==========================================================
Item                 Assumed value
==================== ==========================================================
Organization         16M x 32 SDR SDRAM, 512 Mbit, 4 banks of 8,192 rows of 512
                     columns (A8..A0 column, A12..A0 row, BA1..0 bank)
Clock, CAS latency   100 MHz, CL 3 (-6 grade)
tRCD, tRP            18 ns each
tRAS                 42 ns minimum, 100 us maximum
tRC, tRRD            60 ns, 12 ns
tRFC                 70 ns
tWR, tMRD            2 clocks each
Refresh              8,192 AUTO REFRESH per 64 ms, one every 7.8 us on average
Power-up             200 us of NOP with a stable clock and CKE high, PRECHARGE
                     ALL, at least 2 AUTO REFRESH, LOAD MODE REGISTER, tMRD
Output timing        tAC 5.4 ns (CL 3), tOH 2.5 ns
Input timing         tIS 1.5 ns, tIH 0.8 ns to the rising edge of ``sdram_clk``
DQM                  masks read data 2 clocks later, write data on the same clock
==================== ==========================================================

Controller
~~~~~~~~~~

The controller runs on ``sdram_clk_core`` and programs the SDRAM for
bursts of one word with CAS latency 3, so it issues one WRITE or READ
with its own column every clock while a row is open. Word ``n`` is stored
in bank ``n[10:9]``, row ``n[23:11]`` and column ``n[8:0]``, so
consecutive rows of the capture fall in consecutive banks. Only one row is
open at a time.

After the SDRAM domain leaves reset the controller raises CKE, holds NOP
for 20,100 clocks (201 us, which covers the three pin-clock cycles that
the clock pin waits for its own reset), then issues PRECHARGE ALL, 8 AUTO
REFRESH commands tRFC apart and LOAD MODE REGISTER (0x030: burst of 1,
sequential, CL 3), and waits tMRD. ``CAPTURE_STATUS`` bit 5 (ready) is set
from then on.

A refresh falls due every 750 clocks (7.5 us) and takes priority over
every access. The controller closes the open row with PRECHARGE ALL once
tRAS and tWR allow it, refreshes, and opens the row of the next access
again. A refresh is therefore issued at most a few clocks after it falls
due, every interval stays below 7.8 us and every row is closed well within
the tRAS maximum. A write to the last column of a row is followed by
PRECHARGE tWR later and ACTIVE of the next row tRP after that. The
controller decides each command on a row comparison made a clock earlier
and waits a clock after ACTIVE, PRECHARGE and the end of a row and in the
clock in which a request appears, which keeps the decision short enough
for 133 MHz.

The controller drives the data bus whenever it is not reading, so a write
never waits for the output enable. It releases the bus on the clock on
which it decides a READ, a clock before the READ reaches the pins, and
drives it again 7 clocks later, after the SDRAM has let go of it. No
WRITE is issued in that time. DQM is held high until initialization ends
and low after it.

Capture
~~~~~~~

Writing ``CAPTURE_CONTROL`` bit 0 from 0 to 1 starts a new capture. The
host counts starts in a generation number that travels to the SDRAM
domain with the control bits and ``CAPTURE_POST`` through a repeated
request and acknowledge. On a new generation the SDRAM side waits until
the previous capture has drained, sets the write pointer to 0, clears the
capture's status, counters and trigger, and then raises its accepting
level, which reaches the core through a two-flop synchronizer and is
combined there with the run bit. Until the
SDRAM side reports the new generation back, the host shows the capture as
busy with cleared status, pointer, overflow count and trigger. A start
written while the SDRAM is still initializing is accepted, and words are
taken once it is ready. Two words are staged between the FIFO and the
controller, and the FIFO is read on the staged count alone, so the
controller's decision never reaches the FIFO's read logic.

Every core clock on which the synchronized accepting level is high, the
probe word enters the FIFO with a trigger bit, the core's accepted-trigger
pulse on the same clock edge (``probe_trigger``). The core chooses the word
within each probe group and then between the groups, one core clock each,
and delays the trigger pulse by the same clock. When the FIFO is
full the word is lost, a Gray-coded count of lost words carries the loss
to the SDRAM side, and ``CAPTURE_OVERFLOWS`` counts it and ``CAPTURE_STATUS``
bit 1 is set until the next start. A lost word's trigger bit is carried to
the next word kept. The FIFO is full when its write-side level, which is a
clock old, reaches 2,047 words, so the last word of room covers that clock.

The first word with its trigger bit set that is written after a start
gives ``CAPTURE_TRIGGER``. When ``CAPTURE_CONTROL`` bit 1 is set as that
word is written, the capture writes ``CAPTURE_POST`` further words (the
value as it stands then) and stops. The SDRAM side then drops its
accepting level, discards the words still in the FIFO, sets
``CAPTURE_STATUS`` bit 3, and the host clears ``CAPTURE_CONTROL`` bit 0.
The write request to the controller falls with the accept of the last
word. The capture state, the accepting level and the status follow an
SDRAM clock later from a registered copy of the stop, and the request
stays low in that clock, so no word or trigger is taken between the last
word and the stop.
``CAPTURE_POINTER`` then equals the trigger address plus ``CAPTURE_POST``
plus 1, modulo 2^24.

Writing bit 0 to 0 stops the capture. The core takes the run bit of
``CAPTURE_CONTROL`` through its own two-flop synchronizer beside the
accepting level and stops writing at most four core clocks after the
register changes, so the last probe word in the SDRAM is at most that much
younger than the write. The accepting level falls too once the command
reaches the SDRAM side. The words already in the FIFO are written. The capture counts as drained, and
``CAPTURE_STATUS`` bit 0 falls, once the core's enable is seen low and the
FIFO has stayed empty for 15 SDRAM clocks, longer than the write pointer
takes to cross. A core reset drops the core's enable at once, so a core
whose clock has stopped never holds up the drain.

Readout
~~~~~~~

A read of SDRAM window word ``n`` is one request and acknowledge from the
host clock to the SDRAM domain, with the address held stable from the
request toggle until the answer. The SDRAM side issues one READ to the
open row, or opens the row first, and returns the word, held stable, with
an answer toggle that the host synchronizes. The SDRAM side compares the
address with the open row only from the first edge at which it sees the
synchronized toggle, like every other use of the address. The row stays
open between reads until a refresh or a read of another row.

At the ports, with the host clock at 125 MHz and the SDRAM clock at
100 MHz, a read request of 256 words is answered 57.5 to 61.5 us after it
arrives, depending on the phase of the two clocks, which is 225 to 240 ns
a word. Of that, reading takes about 190 to 205 ns a word, and the reply
leaves about 9 us after the last word is read. A readout of the whole
SDRAM therefore takes about 4 s (3.8 to 4.0 s), plus the host's own time
between requests.

Reset of the SDRAM domain
~~~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM domain is reset with the host reset and whenever the SDRAM PLL
loses lock, for example when ``osc_100`` stops. The reset clears the
controller, the capture state and the FIFO, whose write side is reset
with it on the core clock, and stops the clock pin. The registers that
drive the SDRAM pins take the reset synchronously, so CKE, the command
and DQM change only on a clock edge, clear of tIS and tIH, even when the
reset is asserted between edges. The host domain sees
the reset through its own synchronizer, sets ``CAPTURE_STATUS`` bit 4,
clears ``CAPTURE_CONTROL`` bit 0 and bits 0 and 5 of the status, refuses
SDRAM reads, and answers a read in flight as ``core not ready``. When the
domain leaves reset the controller initializes the SDRAM again, whose
contents are then undefined. No other domain is affected, and the register
bus keeps answering.

Timing at the pins
~~~~~~~~~~~~~~~~~~

Command, address and write data leave from I/O registers on
``sdram_clk_core``, and read data is taken by I/O registers on the same
clock. The pin clock is ``sdram_clk_pin``, the PLL's CLKOS, 187.5 degrees
(5.21 ns) after ``sdram_clk_core``, through an ODDRX1F. Because the clock
pin and the command pins leave through the same kind of I/O cell, their
delays cancel and only the phase and the skew between pins count for
tIS and tIH. Read data is taken on the fourth clock after the READ leaves
its I/O register, and the phase centres that clock in the window that tAC
and tOH leave after the loop delay (pin clock out, board both ways, data
in). The margins are derived in "SDRAM I/O timing", and every delay
there is assumed.

The 32 output enables and the four DQM pins are single registers in the
fabric, because yosys merges equal registers and nextpnr places an I/O
register only when it drives one pin. Both change only around
initialization and reads, with at least one clock to spare, and the
testbench checks on every clock that the station never drives the bus
while the SDRAM does. CKE is a fabric register too and changes only at
reset.

Simulation delays the read data by 5.8 ns, the middle of the assumed loop
delay, inside ``sdram_pins``, so that an SDRAM model at the pins with the
assumed tAC and tOH checks the capture clock. A simulation without that
delay reads the wrong words, and ``make test-sdram-checks`` confirms it.

Station control and recovery
----------------------------

Station control runs on the host clock and never depends on an ADC
clock. It watches DCO activity on both sides (a beat from each lane clock
that must toggle within 256 host clocks), FCO errors, the core PLL lock
and window tag agreement.

After a host reset station control holds and resets the core, trains
both sides, waits for the core PLL to lock, releases the core reset,
replays the core settings, empties both sides' window halves and leaves
the hold. The host then arms the station.

The replay waits for the core ready level, which is high while the core
tree's ready register is high (see "Reset distribution") and its clock runs (a beat from the core clock within 64
host clocks), both taken through synchronizers into the host clock.
Station control releases the core reset only after it has seen that level
low, so a level left from before the reset never starts the replay. It
then replays once when the level rises. A replay that fails can only mean
that the core went down again, and the restart then begins again. The
core's copy of the hold level is reset to 1, so the core sees hold high
from the first clock after each core reset for as long as station
control holds it.

A loss is caught within one window. With automatic recovery enabled
(reset), station control then holds the core and restarts the station as
a recovery, which retrains the affected side (both sides when the left
side is lost, the right side for a loss of the right side or a tag
mismatch), and counts it in ``RECOVERY_COUNT``. Without automatic
recovery the core stays held until the host resets the core or retrains
a side, or writes ``AUTO_RECOVERY`` to 1, which starts a recovery of both
sides at once. Ethernet keeps answering throughout. An event with any
sample after the loss is discarded and counted, and a frozen event that
is already complete is still sent.

The start-up, a recovery and the arm, core reset and retrain commands
each restart the station, and the core is held from the first step of a
restart to its end.

========== ========== ===========================================
Restart    Core reset Sides trained
========== ========== ===========================================
Start-up   yes        both
Recovery   yes        the affected sides, as above
Core reset yes        none
Retrain    yes        the sides that the command names
Arm        no         none
========== ========== ===========================================

A restart with a core reset waits for the core PLL to lock, releases the
core reset and replays the core settings, and every restart then empties
both sides' window halves. An arm command, and every restart after the
first arming, then hands the arming to both sides. The arm request is
held for 16 host clocks, in which each locked side takes it, and station
control waits for the flush level to fall. It then releases the core,
and sample zero is placed at the next PPS (see "Arming and sample
zero"). The release never waits for a PPS. STATUS bit 3 is set from the release, so commands act while
the station waits for that PPS. A core reset command keeps the arming, so
sample zero is placed again at the next PPS.

A loss during any step of a restart, training included, begins the
restart again with the lost side, whatever ``AUTO_RECOVERY`` is. A
recovery begun again stays the same recovery and is not counted again.
The sequence of an arm, core reset or retrain command begun again is no
recovery either, so such a loss is counted in ``LOCK_LOSS`` and not in
``RECOVERY_COUNT``.

Every training request starts the side's gearing sequence (see "Lane
clocking and start-up"), which holds the side's lane reset until the edge
clock runs in step again, so a core reset or retrain command gives the
core one reset and each named side one lane reset. The side's lock
reaches the host clock through synchronizers and still shows the side
from before the lane reset for a few host clocks. Station control
therefore takes a side as trained only when it has seen the side's lock
low since the training request and then high again with the DCO active.
The lock from before the lane reset is never taken as trained, and its
fall during training is never taken as a loss. Only a lock that falls
after training, or a DCO that stops, is a loss of the side.

Clocks and resets
-----------------

=============== ========= =========================================== ====================================
Clock           Frequency Source                                      Logic
=============== ========= =========================================== ====================================
eclk_left/right 270 MHz   DCO through ECLKSYNCB                       IDDRX2F
lane_left/right 135 MHz   CLKDIVF /2 of the edge clock                training, gearbox, PPS, sample
                                                                      count, window writes
core            60 MHz    PLL from lane_left, x4/9 (PFD 15 MHz,       core, window reads, event writes
                          VCO 600 MHz)
host            125 MHz   PLL from the 125 MHz oscillator, with a     MAC TX, UDP, registers, control,
                          shifted copy for TXC                        event reads
rgmii_rx        125 MHz   PHY RXC                                     MAC RX to an asynchronous FIFO
sdram           100 MHz   PLL from the 100 MHz oscillator, with a     SDRAM controller
                          shifted pin clock
=============== ========= =========================================== ====================================

In silicon the core runs at 180 MHz from the sample clock. Any ASIC clock
divider or gate in the core is a wrapper that becomes a clock enable
here, and a port on a divided clock also carries that enable.

Every domain has its own synchronized reset, asserted asynchronously and
released synchronously. No port accepts a transfer while the logic behind
it is in reset.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each domain's reset starts from one request, a level that is low while the
domain must be in reset, and reaches the domain's units through a tree
(``shell_reset_tree``). The request clears the domain's synchronizer and
every register of every copy directly, so each copy asserts without a
clock edge, also while the domain's clock is stopped. The release passes
the synchronizer once and then a chain of two registers to each unit, so
every unit of a domain leaves reset on the same edge, and the last register
of each chain can be placed with the unit it serves. The chains are
identical, so synthesis would merge them into one. They carry ``keep``, and
``make test-reset-copies`` counts them in the synthesized netlist and fails
when a copy is missing or shares its registers with another.

=========== ================================ ============ ==========================================
Domain      Request low while                Synchronizer Copies, one per unit
=========== ================================ ============ ==========================================
core        host reset, core PLL unlocked,   3 clocks     core registers and register block
            core reset from station control,              (``core_rst_n``), analysis, flagger,
            core hold of the left gearing                 synthesis, beamformer, events, window
            start-up                                      reader, trace capture write side, and the
                                                          ready level of the host bridge
lane_left,  host reset, the lane hold of the 3 clocks      the side (pins, training, gearbox, time
lane_right  side's gearing start-up                       base, window writes, settings, commands),
                                                          the status snapshot
host        host PLL unlocked                16 clocks    top-level host logic and the other
                                                          domains' requests, register bus with
                                                          station control and bridge, transmit MAC
                                                          and frame builder, packet engine, event
                                                          streamer, trace capture host side, event
                                                          buffer ownership
sdram       host reset, SDRAM PLL unlocked   3 clocks     controller and capture read side, SDRAM
                                                          pins
=========== ================================ ============ ==========================================

The copies are listed in the order of their leaf index. The registers of
leaf N of a tree are named ``TREE.g_leaf[N]`` (``u_lane_left_reset.g_leaf[0]``
for the left side, for example), and a placement region takes the last
stage with its unit by that name, since the chains sit in the tree's
hierarchy and not in the unit's.

A copy is released S + 2 clocks after its request rises, where S is the
number of synchronizer stages: 5 clocks in the core, lane and SDRAM domains
and 18 in the host domain. The two chain registers add 2 clocks to every
release against a bare synchronizer, which is 33.3 ns in the core, 14.8 ns
in a lane domain, 16 ns in the host and 20 ns in the SDRAM domain.

The core tree also drives a ready register, which rises one core clock after
every copy is released and falls with the request. The host bridge takes it
as the reset of its core side and synchronizes it into the host clock as the
core's state, so neither a bridge request nor station control's replay can
reach a unit that is still in reset. The ready level rises 6 core clocks
(100 ns) after the core request rises, and the bridge's ready level follows
3 host clocks later.

The copies change the three events that take the core or a side down as
follows.

Hold
  Station control's hold is a level and no reset, and no copy follows it.
  The core's hold synchronizer sits on the bridge's core side, which the
  ready register keeps in reset, with hold asserted, for one core clock
  after the units are released. Every unit therefore sees hold from its
  first clock out of reset, as before.

Retrain
  The side and its status snapshot leave reset on the same lane clock, 2
  lane clocks (14.8 ns) later than a bare synchronizer would release them.
  The side's lock, running and flushed levels move by the same 14.8 ns, and
  station control waits for them, so no other figure changes. When the
  retrain follows a lost ADC clock, both copies assert at once with the lane
  clock stopped.

Core reset
  Every core unit leaves reset 2 core clocks later, and the ready level a
  core clock after that, 50 ns later in all. Station control replays the
  settings only after the bridge sees the ready level rise, so the replay
  starts about 50 ns (six or seven host clocks) later and every write meets
  a unit already out of reset. The ready level falls with the request, so
  the bridge answers ``core not ready`` within 3 host clocks of a request,
  also when the core PLL has lost lock and the core clock is stopped.

The host reset reaches its copies 18 host clocks after the host PLL locks,
and the SDRAM reset reaches its copies 5 SDRAM clocks after its request
rises.

I/O register resets
~~~~~~~~~~~~~~~~~~~

The IDDRX1F and ODDRX1F of the RGMII pins and of the SDRAM clock pin carry
data only and take no reset (their ``RST`` is tied inactive). Each has a
rising-edge half and a falling-edge half, so a reset released into it
would have half a period to arrive, and nextpnr does not time that
release. The reset is applied to the fabric registers on either side
instead.

================= ================= =====================================================
I/O registers     Clock             Level in reset
================= ================= =====================================================
RGMII TXD, TX_CTL ``host_clk``      0, from the transmit MAC's output registers, which
                                    the host copy of the transmit MAC resets
RGMII RXD, RX_CTL ``rgmii_rxc``     not used, because the receive MAC and the FIFO's
                                    write side are held by a 3-stage synchronizer on RXC
RGMII TXC         ``host_clk_txc``  0, from a 3-stage synchronizer on TXC that drives the
                                    first-half input
SDRAM clock pin   ``sdram_clk_pin`` 0, from a 3-stage synchronizer on the pin clock that
                                    drives the first-half input
================= ================= =====================================================

The inputs of the three outputs are reset asynchronously, so each output
is 0 from the first rising edge of its clock after the reset asserts,
within one clock, and stays 0 until the release. While the clock is
stopped, an output keeps the level of its last edge. The output clocks are
stopped together with the data clock, so the PHY and the SDRAM take no
data in that time. After the release, the first rising edge of TXC and of
the SDRAM clock comes one clock after the synchronizer's release, and TXD
and TX_CTL follow the transmit MAC, which is idle. The paths into the DDR
registers are ordinary data paths of a whole period, which nextpnr times.
The receive registers deliver the pin data at every RXC edge, and the
receive MAC takes them from the first RXC edge after its release.

Verification of the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level testbench (``tb/top/reset_hooks.sv``) checks the trees in
every case and stops the simulation on a violation:

* one picosecond after each request falls, every copy of the domain is
  asserted, and in the core the ready level too;
* one picosecond after a domain's first copy rises, every copy of the
  domain has risen;
* when the bridge's core-side reset rises, every core copy is high;
* one picosecond after every edge of its clock, from the first rising edge
  with its reset asserted until the release, each of the three DDR outputs
  above (TXD and TX_CTL, TXC, the SDRAM clock) is 0.

A request after which the domain's clock makes no edge for three periods
counts as a request with the clock stopped. ``make test-resets`` requires
at least one such request of the core and the left lane when the left ADC
clock stops, of the right lane when the right ADC clock stops, of the host
when the 125 MHz oscillator stops and of the SDRAM domain when the 100 MHz
oscillator stops. ``make test-resets-trees-plant`` breaks each rule in the
bench (a core copy taken as a plain register behind the synchronizer, the
bridge released from the synchronizer, the RGMII transmit data held at 1
in reset) and requires its check to stop the case.

Host reset
  Follows power-up and the host PLL lock and resets every domain.

Lane reset (per side)
  Stops window writes, returns the side's window-buffer levels to idle and
  drops lock, so the side must be trained again. It also clears the
  side's FCO error and overrun counters, its time-base counters and its
  PPS latch (``FCO_ERRORS``, ``OVERRUNS``, ``PPS_MISSING``,
  ``PPS_IGNORED``, ``PPS_REACQUIRED`` and ``PPS_LATCH`` for the left side).
  The clearing sets no ``PPS_FLAGS`` bit, because the flags are set only
  by the PPS events themselves. Station control raises a lane reset
  itself to retrain a side, and an unexpected one is a loss. Settings
  reach the side again by snapshot after the reset.

  A lane reset that station control requests never meets a running core,
  because station control holds and resets the core for every training. A
  lost DCO resets the side's lanes at once through its gearing sequencer
  (see "Lane clocking and start-up"). On the left side the same sequencer
  also resets the core. On the right side the core still runs until station
  control holds it, within one window of the loss. The core reads the
  window it has taken to its end and is offered no further window, because
  a window starts only when both sides hold a full half with the same tag.
  Either way the core starts again from the windows written after both
  sides' halves are emptied.

Core reset
  Flushes the pipeline and the run, clears the core status counters and
  the flagger state, keeps the event memory's contents and the host-domain
  buffer ownership, and holds the core register port, which answers
  ``core not ready`` through the bridge. The settings return to their reset
  values and are replayed from the master copies.

SDRAM reset
  Follows the host reset and the SDRAM PLL lock. It stops capture and
  resets the capture FIFO, the controller and the clock pin. The SDRAM is
  initialized again when the reset ends (see "Trace capture and SDRAM").

RGMII receive reset
  Follows the host reset, so a frame being received is lost. The domain
  has no other reset source. A stopped RXC resets nothing, and the frame
  it cuts is dropped by the receiver.

Clock crossings
---------------

Every crossing is listed here with the bound on its routed delay. A bound
covers the longest path from a register of one clock to a register of the
other, clock-to-out and routing included.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 30 14

   * - From
     - To
     - Carries
     - Method
     - Routed delay bound
   * - lane_left, lane_right
     - core
     - window samples
     - dual-clock DP16KD, read only while owned
     - none, no path through a block RAM
   * - lane_left, lane_right
     - core
     - half full, window tag
     - two-flop synchronizer, tag stable while full
     - 32.3 ns
   * - core
     - lane_left, lane_right
     - half busy
     - two-flop synchronizer
     - 13.8 ns
   * - lane_left
     - lane_right
     - left PPS decision and its edge bit
     - two-flop synchronizer, decision bit loaded once the decision is seen
     - 13.8 ns
   * - lane_left
     - lane_right
     - PPS edge table
     - dual-clock LUT RAM, entry read 26 to 40 lane clocks after its write
     - 13.8 ns
   * - host
     - lane_left, lane_right
     - lane trims, PPS delay, skew, tolerance
     - repeated request and acknowledge, held copy in the host side, taken by the lane
     - 13.8 ns
   * - host
     - lane_left, lane_right, core
     - arm and flush requests
     - two-flop synchronizers
     - 13.8 ns into a lane, 32.3 ns into the core
   * - lane_left, lane_right, core
     - host
     - counters, latch, edge positions (314 bits a side, 32 from the core)
     - repeated request and acknowledge, held bus
     - 15.0 ns
   * - lane_left, lane_right, core
     - host
     - lock, running, flushed, DCO beats
     - two-flop synchronizers
     - 15.0 ns
   * - adc0_dco_p, adc1_dco_p
     - host
     - DCO pin beat
     - two-flop synchronizer in the gearing sequencer
     - 15.0 ns
   * - host
     - adc0_dco_p, adc1_dco_p
     - DCO detector reset
     - released without a synchronizer, any count will do
     - 8.0 ns
   * - host
     - edge clock gate, CLKDIVF, IDDRX2F
     - STOP, divider and IDDRX2F reset
     - STOP through ECLKSYNCB's own synchronizer, the resets change only
       with the edge clock stopped
     - none, no timed path
   * - host
     - core
     - settings, commands, status reads
     - request and acknowledge levels, held bus
     - 32.3 ns
   * - host
     - core
     - station control hold
     - two-flop synchronizer, reset to 1 (held)
     - 32.3 ns
   * - core
     - host
     - core alive beat, reset state, read data
     - two-flop synchronizers, read data held with the acknowledge
     - 15.0 ns
   * - core
     - host
     - event samples
     - dual-clock DP16KD, read only while full
     - none, no path through a block RAM
   * - core
     - host
     - buffer full, tag, beams, RFI mask
     - two-flop synchronizer, fields stable while full
     - 15.0 ns
   * - host
     - core
     - buffer free
     - two-flop synchronizer
     - 32.3 ns
   * - host
     - sdram
     - reset request
     - reset synchronizer
     - 19.0 ns
   * - core
     - sdram
     - probe words with trigger bit
     - dual-clock FIFO, 4 DP16KD, Gray pointers
     - 15.7 ns write pointer, 9.0 ns read pointer back into the core clock
   * - core
     - sdram
     - lost-word count, core enable
     - Gray counter and two-flop synchronizers
     - 15.7 ns
   * - sdram, host
     - core
     - accepting level, run bit
     - two-flop synchronizers
     - 32.3 ns
   * - host
     - sdram
     - capture generation, control bits, CAPTURE_POST
     - repeated request and acknowledge, held bus
     - 19.0 ns
   * - sdram
     - host
     - capture status, pointer, lost words, trigger
     - repeated request and acknowledge, held bus
     - 15.0 ns
   * - host
     - sdram
     - readout address and request toggle
     - two-flop synchronizer, address held from the toggle and used from
       the first edge that sees the synchronized toggle
     - 19.0 ns
   * - sdram
     - host
     - readout word and answer toggle
     - two-flop synchronizer, word held from the toggle
     - 15.0 ns
   * - sdram
     - host, core
     - SDRAM-domain reset
     - reset synchronizers on the host and core clocks
     - asserted asynchronously, released on the load's clock
   * - rgmii_rx
     - host
     - received frames
     - asynchronous FIFO with Gray pointers
     - 7.0 ns each way
   * - host
     - host_clk_txc
     - TXC hold in reset
     - reset synchronizer on host_clk_txc, cleared asynchronously
     - 15.0 ns
   * - sdram
     - sdram_clk_pin
     - SDRAM clock hold in reset
     - reset synchronizer on sdram_clk_pin, cleared asynchronously
     - 19.0 ns
   * - PLL locks
     - host
     - lock monitors
     - two-flop synchronizers
     - none, the lock outputs are not clocked
   * - pins
     - lane_left, lane_right
     - PPS
     - IDDRX2F, then registered
     - none, an input of the lane clock
   * - pins (``phy_mdio``)
     - host
     - MDIO read bits
     - two-flop synchronizer, taken 4 host clocks before MDC rises
     - not needed, the PHY holds each bit for a whole MDC period

Every held bus in the table changes no later than the level that announces
it, and the destination uses no bit of the bus before the first of its
clock edges at which the synchronized level shows the request (high, or
changed for a toggle). The level passes two synchronizer flops first, so
the bus has more than two destination clocks to arrive. The bound is
therefore two destination periods less 1 ns, which covers the setup time
and leaves margin: 13.8 ns into a lane clock (135 MHz), 15.0 ns into the
host clock (125 MHz), 19.0 ns into the SDRAM clock (100 MHz) and 32.3 ns
into the core clock (60 MHz). A level into a synchronizer gets the same
bound, so that its latency stays within the two clocks that the handshakes
count on.

The settings snapshot into each lane and the 314-bit status bus from each
lane into the host are such held buses. The source loads its copy at the
clock edge at which it raises the request and keeps it until the
acknowledge has come back. The destination takes the copy a clock after
the synchronized request is high, from a registered take, so the copy has
held for three of its own clocks. The settings are written into registers
of the host side, and each lane side's held copy is loaded there too, so
the only net of the crossing that leaves the host side is the held bus
itself, which ends at the lane's own copy. The status bus crosses from the lane logic beside
the ADC pins to the host side beside bank 7, so its 15.0 ns bound is the one
most likely to be reached. The left decision bit is loaded by the right side
on the first right clock at which the synchronized decision is high and used
a clock later, so it needs only the 13.8 ns of a held bus. The left side
writes the first PPS edge of every pair of its count into a 64-entry edge
table from the arming on, and the right side reads the two entries beside
each of its own edges when the delayed pair leaves its 32-clock line. It
pairs the edge with the nearest left edge within three bits of the place
that the offset of the two arming edges gives, so an edge seen on one pin
only is not compared. An entry is read 26 to 40 right clocks after its
write over the whole skew range (``runs/edge-moved.md``), and it is
written again 64 left clocks after it, so the table is a held bus as
well. A Verilator check in the table stops a simulation that reads an
entry within 4 or more than 56 right clocks of its write.

The Gray pointers of the received-frame FIFO may change once every source
clock, and the bits of one pointer must not be sampled across two changes.
Their bound is one source period less 1 ns (7.0 ns each way). The two clock
output registers (RGMII TXC and the SDRAM clock) are held low in reset by
synchronizers on their own clocks (see "I/O register resets"). Only the
asynchronous clear of each synchronizer crosses, and a release a clock later
only moves the first output edge, so these crossings take the held-bus bound
of their destination clock.

nextpnr ignores false paths (the LPF BLOCK commands), and it cannot relate two
clocks that come from different pins, so it checks none of these crossings
against a requirement. It reports only the longest path between each pair
of clocks. ``pnr/summary.py`` compares each reported pair with the tightest
bound of the crossings between those clocks (``pnr/crossings.txt``) and
fails a seed in which a pair exceeds its bound, a pair is missing from the
report, or a pair has no bound. It also fails a seed whose report misses a
clock of the LPF or times one at another frequency. Only the two
oscillators, which reach no fabric flip-flop, are listed there as untimed.
The DCO pins clock their detectors, and ``host_clk_txc`` and
``sdram_clk_pin`` their reset synchronizers, so these are timed, their
crossings are bounded as the table gives, and they must appear in every
seed's report.

External interface timing
-------------------------

Every external interface has a timing budget below. Each figure names its
source:

routed
  Read from a routed seed by ``pnr/io_timing.py``, with the run named.
data sheet
  ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics
  (GDDRX2_RX.ECLK.Centered at 400 MHz), as quoted in the ECP5 and ECP5-5G
  High-Speed I/O Interface technical note, section Receive Centered
  Interface.
assumed
  A figure of the board, the ADC or the PHY, none of which is chosen yet,
  or of the device where no data sheet figure was found. "Timing model"
  marks a cell delay of the Project Trellis database for speed grade 7,
  the model that nextpnr times with. It is taken as assumed because it is
  not a data sheet figure.
computed
  Arithmetic on the rows above it.

nextpnr times only the nets of the fabric. The path between a pin and its
I/O register is a dedicated connection with no routed delay, and nextpnr
does not time the primary or edge clock networks, so no routed seed gives
the insertion delay of a clock at its I/O registers. The 0.60 ns that the
report gives at every IDDRX2F data input is nextpnr's fixed figure for the
I/O cell and not a pin delay. ``pnr/io_timing.py`` names each such path
instead of printing a figure, and the budgets carry an assumed figure in
its place. The script fails on a missing file, a report without
``--detailed-timing-report``, an unparsed line of the routed timing
section, a port of the LPF that the netlist lacks, and an interface built
differently from the budget (``make test-io-timing`` shows each).

The tables below were generated by ``pnr/io_timing.py`` from attempt 18,
seed 11, the release seed (``make pnr`` on the netlist of commit 5a49e12;
``runs/pnr-full.md``). That seed does not meet its host and lane clocks
(see the known issues in README.md), so its routed rows are not yet those
of a release. You regenerate them for a new seed with::

   pnr/io_timing.py build/shell/pnr SEED --run "RUN, seed SEED" --rst

and replace each table with the one of the same title.

ADC lanes
~~~~~~~~~

Training centres the frame clock (FCO) of each side in its eye with a
delay scan, and every data lane takes the FCO's delay plus its own
``LANE_TRIM``. The scan takes up any fixed offset between the DCO and the
data, the edge-clock insertion delay included, as long as its range holds a
whole eye after any starting point, that is one bit plus the eye. What is
left is the skew of each data lane against the FCO at the IDDRX2F, which
training cannot see. With the trims at 0 it must stay within ±0.49 ns, half
the eye less half a delay step and the drift after training. The assumed
sources add up to ±0.31 ns, which leaves 0.18 ns.

A data lane beyond the bound is sampled near the edge of its bit and takes
bits of the next or previous bit at some temperatures. Only the FCO pattern
is checked, so no status shows it. The lane's ``LANE_TRIM`` moves its
sample point by whole delay steps, and it must be set from a measurement on
the board. The station cannot start the ADC's test patterns itself, because
the ADC control pins are tied to constants (table "Other pins"). The DELAYF
step was not found in the data sheet, so 25 ps is assumed, the step that
the aligned RGMII receiver already takes (80 steps for 2 ns). At less than
23.2 ps the range of 128 steps is shorter than a bit plus the eye, the
widest window of the scan can be cut at the end of the range, and the FCO
is then sampled off centre.

.. Generated by pnr/io_timing.py --rst from attempt 18, seed 11.

.. list-table:: ADC lanes
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Lanes and FCO, left
     - 17 IDDRX2F on eclk_left
     - routed (attempt 18, seed 11)
   * - Lanes and FCO, right
     - 17 IDDRX2F on eclk_right
     - routed (attempt 18, seed 11)
   * - Bit time
     - 1.85 ns
     - 540 Mb/s
   * - IDDRX2F setup + hold
     - 0.64 ns
     - data sheet
   * - ADC jitter, peak to peak
     - 0.10 ns
     - assumed
   * - Eye at the IDDRX2F
     - 1.11 ns
     - computed: bit - setup - hold - jitter
   * - ADC data against FCO
     - ±0.15 ns
     - assumed
   * - Board, pair against pair
     - ±0.05 ns
     - assumed
   * - Pin to IDDRX2F, lane against lane
     - ±0.001 ns
     - assumed, timing model; not in the routed files
   * - Edge clock, cell against cell
     - ±0.05 ns
     - assumed; not in the routed files
   * - DELAYF mismatch at full range
     - ±0.06 ns
     - assumed, 2 % of the range
   * - Data lane against FCO
     - ±0.31 ns
     - computed: sum of the five above
   * - DELAYF step and range
     - 25 ps, 3.20 ns
     - assumed
   * - Range the scan needs
     - 2.96 ns
     - computed: bit + eye, a step of 23.2 ps at least
   * - Drift after training
     - ±0.05 ns
     - assumed
   * - Skew bound with trim 0
     - ±0.49 ns
     - computed: eye / 2 - step / 2 - drift
   * - Margin
     - 0.18 ns
     - computed: bound - skew
   * - Edge clock insertion
     - taken up by training
     - not in the routed files

RGMII receive
~~~~~~~~~~~~~

RXD and RX_CTL go from their pins straight into IDDRX1F input registers,
while RXC reaches the same cells through its PCLK pin, a DCC and the
primary clock network. RXC therefore arrives later than its data by the
network's insertion delay, which no routed seed gives. It is assumed to be
0.5 to 1.5 ns more than the data pin's own delay. The upper figure is the
input delay that nextpnr-ecp5 writes for the DELAYF mode ``SCLK_ZEROHOLD``
(59 steps, 1.48 ns at the assumed 25 ps), the delay that gives a
primary-clocked input register zero hold. The PHY's figures are those of
Reduced Gigabit Media Independent Interface (RGMII), version 2.0, timing
table: with the PHY's delay on, the data are valid 1.0 ns before and after
RXC at the receiver, and with it off they change within 0.5 ns of each
edge.

The late RXC eats into hold in both modes. With the delayed RXC and no
input delay, the hold margin is -0.71 ns, and the budget gives a delay of
37 steps (0.93 ns), which balances the margins at 0.22 and 0.21 ns. With
the aligned RXC, the 80 steps of the RTL (2.0 ns at the assumed step)
leave -0.21 ns of hold, and the budget gives 117 steps (2.93 ns) with 0.72
and 0.71 ns. Both delays rest on the assumed insertion delay and step and
must be confirmed on a board. Neither RTL setting agrees with this budget
(see the known issues in README.md). ``pnr/io_timing.py`` refuses a seed
whose inputs take neither the delayed (0) nor the aligned (80) setting.

.. Generated by pnr/io_timing.py --rst from attempt 18, seed 11.

.. list-table:: RGMII receive
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Inputs
     - 5 IDDRX1F on rgmii_rxc, 0 steps (delayed RXC)
     - routed (attempt 18, seed 11)
   * - Half period
     - 4.00 ns
     - 125 MHz DDR
   * - RXC network insertion, less the data pin
     - 0.50 to 1.50 ns
     - assumed; not in the routed files
   * - IDDRX1F setup, hold
     - 0.35, 0.21 ns
     - assumed, timing model
   * - DELAYF step
     - 25 ps
     - assumed
   * - Delayed RXC: data valid at the pins
     - ±1.00 ns about the edge
     - assumed, RGMII 2.0
   * - Aligned RXC: data change at the pins
     - within ±0.50 ns of the edge
     - assumed, RGMII 2.0
   * - Delayed RXC: setup, hold margins at 0 steps
     - 1.15, -0.71 ns
     - computed, RTL setting
   * - Delayed RXC: balanced delay
     - 37 steps (0.93 ns)
     - computed
   * - Delayed RXC: setup, hold margins at 37 steps
     - 0.22, 0.21 ns
     - computed
   * - Aligned RXC: setup, hold margins at 80 steps
     - 1.65, -0.21 ns
     - computed, RTL setting
   * - Aligned RXC: balanced delay
     - 117 steps (2.93 ns)
     - computed
   * - Aligned RXC: setup, hold margins at 117 steps
     - 0.72, 0.71 ns
     - computed

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave ODDRX1F registers on ``host_clk``, the PLL's CLKOP,
and TXC leaves an ODDRX1F on ``host_clk_txc``, its CLKOS, 2.0 ns later, so
the PHY takes the data with its own delay off. Both clocks leave one PLL
through DCCs on the top edge and reach the same I/O tiles of bank 7, but
their skew at the ODDRX1F cells is not in the routed files. It is assumed
to be within 0.2 ns, which leaves 0.64 ns on each side of the PHY's 1.0 ns
setup and hold.

.. Generated by pnr/io_timing.py --rst from attempt 18, seed 11.

.. list-table:: RGMII transmit
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outputs
     - 5 ODDRX1F on host_clk, TXC on host_clk_txc
     - routed (attempt 18, seed 11)
   * - TXC after TXD (CLKOS after CLKOP)
     - 2.00 ns
     - PLL setting, 90 degrees
   * - CLKOP against CLKOS network at the ODDRX1F
     - ±0.20 ns
     - assumed; not in the routed files
   * - PLL output phase error
     - ±0.10 ns
     - assumed
   * - ODDRX1F and pin, TXC against TXD
     - ±0.007 ns
     - assumed, timing model; not in the routed files
   * - Board, TXC against TXD
     - ±0.05 ns
     - assumed
   * - PHY setup, hold at its pins
     - 1.00, 1.00 ns
     - assumed, RGMII 2.0
   * - Setup margin
     - 0.64 ns
     - computed: 2.0 - skew - 1.0
   * - Hold margin
     - 0.64 ns
     - computed: 4.0 - 2.0 - skew - 1.0

SDRAM pins
~~~~~~~~~~

The SDRAM budget of "SDRAM I/O timing" keeps its assumed delays, because
the routed seed gives none of them. The clock pin leaves an ODDRX1F, every
command, address and data pin has its register in the I/O cell, and the
pin paths and both clock networks are untimed. The timing model agrees
with the assumed ranges for the cells. It gives the input register a setup
of 0.38 ns and a hold of 0.28 ns against the assumed 0.30 ns, which would
make the read margins 1.51 and 1.52 ns instead of 1.59 and 1.51 ns.

The routed seed does give the pins that stay in the fabric. CKE and DQM
reach their pins about 2.5 ns after the command pins, late in the clock, so
neither may change in the clock before a command that depends on it. The
controller changes them only at reset and at the end of initialization.
The data bus enable reaches its pins within the clock after the edge at
which the controller releases the bus, a clock before the READ leaves its
register, so the bus is free well before the SDRAM drives it.

.. Generated by pnr/io_timing.py --rst from attempt 18, seed 11.

.. list-table:: SDRAM pins
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Pins with I/O registers
     - 50 of 57
     - routed (attempt 18, seed 11)
   * - Pins in the fabric
     - sdram_cke, sdram_dqm[0], sdram_dqm[1], sdram_dqm[2], sdram_dqm[3]
     - routed (attempt 18, seed 11)
   * - Pins tied to a constant
     - sdram_cs_n
     - routed (attempt 18, seed 11)
   * - Pin clock out, ODDRX1F and pin
     - 2.76 to 3.30 ns
     - assumed, timing model; network not in the routed files
   * - Command out, OREG and pin
     - 3.01 to 3.54 ns
     - assumed, timing model; network not in the routed files
   * - Command cell after clock cell
     - 0.24 ns
     - assumed, timing model
   * - Data in, pin to IREG
     - 0.96 to 1.05 ns
     - assumed, timing model; not in the routed files
   * - IREG setup, hold
     - 0.38, 0.28 ns
     - assumed, timing model
   * - CKE and DQM, clock to pin input
     - 3.63 ns
     - routed (attempt 18, seed 11)
   * - CKE and DQM at the pin, latest
     - 6.06 ns
     - computed: routed + pin (timing model)
   * - DQ enable, clock to pin input
     - 4.49 ns
     - routed (attempt 18, seed 11)
   * - DQ enable at the pin, latest
     - 7.27 ns
     - computed: routed + pin (timing model)

Other pins
~~~~~~~~~~

MDC runs at 2.4 MHz, and the station changes MDIO as MDC falls, so the
routed skew of about a nanosecond is small against the 10 ns setup and hold
that IEEE 802.3, clause 22.3.4, asks for at the PHY. A PHY drives MDIO up to
300 ns after MDC rises, and the station samples it 368 ns after it raises
MDC, so the read margin is what the routed and pin delays leave of the
68 ns. Each side takes its PPS pin into an IDDRX2F on its
own edge clock, so the edge is resolved to the bit. The difference between
the two sides' pin and edge-clock delays is not in the routed files, and it
is part of the skew that ``PPS_SKEW`` calibrates. The ADC control pins are
tied to constants in the present RTL, the coincidence input has no load
yet, and the LEDs have no timing requirement.

.. Generated by pnr/io_timing.py --rst from attempt 18, seed 11.

.. list-table:: Other pins
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - MDC, MDIO
     - setup 208 ns, read margin 59 ns
     - computed: routed, IEEE 802.3 22.3.4, timing model
   * - PPS
     - IDDRX2F on eclk_left and eclk_right
     - routed (attempt 18, seed 11); pin path not in the routed files
   * - ADC control
     - tied to constants
     - routed (attempt 18, seed 11)
   * - coincidence_in
     - no load
     - routed (attempt 18, seed 11)
   * - LEDs
     - clock to pin input 6.32 ns at most
     - routed (attempt 18, seed 11)

Derived figures
---------------

Each table below is checked against ``doc/derivations.py`` by
``make test-docs``. The filter figures come from the committed
coefficient tables through ``coeffs/figures.py``.

Window timing and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane side writes window ``w`` into one half in one window length. The
core reads it in 4,096 core clocks while window ``w + 3`` is written into
the other half, and the first half is needed again for window ``w + 6``.
The core rate exactly equals the rate of taken windows, so the core runs
windows back to back, and a window that arrives a few cycles late inserts
idle cycles and is never skipped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Window length
     - 22.76 us
     - 4,096 samples / 180 MHz
   * - Lane clocks per window
     - 3,072
     - 4,096 x 135 / 180
   * - Core read of one window
     - 68.27 us
     - 4,096 core clocks / 60 MHz
   * - Core load
     - 100.0 %
     - core read / three window lengths
   * - Half free before reuse
     - 45.5 us
     - 6 x 22.76 us - (22.76 us + 68.27 us)
   * - Window buffer per channel
     - 6 DP16KD
     - 4,096 sample pairs x 24 bits in 2K x 9 mode, 2 deep x 3 wide
   * - Sample count wrap
     - 18.1 days
     - 2^48 / 180 MHz

Word widths
~~~~~~~~~~~

Every multiplier operand must fit the 18-bit ports of MULT18X18D without
a cascade. The Hilbert filter and most FFT kernel products use shift-add
terms, and the twiddle stages use the three-multiplier complex product,
whose operands include sums of twiddle parts and sums of data parts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Analysis filter operands
     - 18 x 12 bits
     - 18-bit taps times 12-bit samples
   * - FFT first pass
     - 17 bits
     - \|Y\| <= 16 sqrt(2) 2,047 + 3 roundings = 46,320
   * - Twiddle operands
     - 17 bits
     - largest non-trivial twiddle part 65,457
   * - Twiddle sum operands
     - 18 bits
     - largest c + d or d - c 92,682
   * - Data sum operands
     - 17 bits
     - \|Yr\| + \|Yi\| <= sqrt(2) 46,320 = 65,506
   * - FFT output
     - 20 bits
     - \|Z\| <= 128 sqrt(2) 2,047 + roundings = 370,571
   * - Requantized bin before clipping
     - 18 bits
     - 2H / 4 with q = 1
   * - Bin power
     - 23 bits unsigned
     - 2 x 2,047^2
   * - Ratio product operands
     - 8 x 18 bits
     - upper 18 of the 24 tracker bits, lower 6 by shift-add
   * - Frame power
     - 33 bits unsigned
     - 64 bins x 16 hops x 2 x 2,047^2
   * - Restored bin
     - 14 bits
     - rnd(2,047 x 2^7, 5) = 2,047 x 2^2
   * - IFFT data sum operands
     - 18 bits
     - two 17-bit parts of a clipped first-pass value
   * - Synthesis filter operands
     - 18 x 18 bits
     - 18-bit IFFT output times 18-bit taps
   * - Envelope
     - 13 bits unsigned
     - 4,095 + 1,023 + 511
   * - Beam sum
     - 16 bits unsigned
     - 4 antennas x 2 x 5,629

Settled part of a window and live fraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the prototype every window is a run of its own. A trigger sample
``s`` (window offset) needs ``s - N_pre >= 192``, a settled beam
(``s >= 207`` plus the largest alignment and beam delay) and
``s - N_pre + 2047 <= 3,903``. The live fraction is the share of trigger
samples that meet all three, per taken window and per unit of time. In
silicon, with contiguous windows, the whole run after its first 207
samples plus the delays is live.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Cleaned samples settled
     - 192 to 3,903
     - run sample 192 to window offset 4,095 - 192
   * - Envelopes settled
     - 207 to 3,888
     - 15 samples in from each end
   * - Trigger samples, default
     - 1,216 to 2,880
     - max(192 + 1024, 207 + 0) to 3,903 - 2,047 + 1024
   * - Live fraction, default
     - 40.6 % of a taken window, 13.5 % of time
     - 1,665 / 4,096 and / 12,288
   * - Trigger samples, maximum delays
     - 1,216 to 2,880
     - max(192 + 1024, 207 + 574) to 3,903 - 2,047 + 1024
   * - Live fraction, maximum delays
     - 40.6 % of a taken window, 13.5 % of time
     - 1,665 / 4,096 and / 12,288
   * - Trigger samples, shortest pre-trigger
     - 256 to 1,920
     - max(192 + 64, 207 + 0) to 3,903 - 2,047 + 64
   * - Live fraction, shortest pre-trigger
     - 40.6 % of a taken window, 13.5 % of time
     - 1,665 / 4,096 and / 12,288
   * - Trigger samples, shortest pre-trigger, maximum delays
     - 781 to 1,920
     - max(192 + 64, 207 + 574) to 3,903 - 2,047 + 64
   * - Live fraction, shortest pre-trigger, maximum delays
     - 27.8 % of a taken window, 9.3 % of time
     - 1,140 / 4,096 and / 12,288

Filter banks
~~~~~~~~~~~~

The round trip is computed as a periodically time-varying system with
exact arithmetic, ``q = 1``, ``r = 0`` and no bin zeroed. The ripple and
alias level are taken over 30 to 80 MHz. The integer banks add their
rounding to these figures. Measured with tones of 60 LSB, today's
arithmetic gives 0.0029 to 0.0045 dB of ripple and alias spurs of -65.6
to -66.8 dB, which are set by the rounding (``runs/bank-arithmetic.md``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Analysis stopband
     - 75.4 dB
     - prototype from 1.5 bins
   * - Analysis -3 dB half width
     - 0.404 bin
     - prototype response
   * - Synthesis stopband
     - 31.6 dB
     - prototype from 1.5 bins
   * - Round-trip latency
     - 192 samples
     - largest tap of the round-trip response
   * - Round-trip ripple, 30 to 80 MHz
     - 0.00005 dB
     - peak to peak, exact arithmetic
   * - Alias level, 30 to 80 MHz
     - -75.9 dB
     - largest of the 63 alias transfers
   * - Hilbert gain, 30 to 80 MHz
     - 0.9945 to 1.0057
     - committed C[1..15] / 4,096
   * - Unity round trip limit
     - 511
     - IFFT clip 131,071 / 256

Envelope error
~~~~~~~~~~~~~~

With ``t = B / A`` the approximation gives ``A (1 + 3t/8)`` against
``A sqrt(1 + t^2)``. The two truncating shifts lose at most a further
1.625 LSB, so ``0.9723 m - 1.625 <= e <= 1.068 m`` for the true magnitude
``m``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Envelope error, exact shifts
     - -2.77 % to +6.80 %
     - (1 + 3 t / 8) / sqrt(1 + t^2) - 1, t = B / A
   * - Envelope truncation
     - 1.625 LSB
     - largest (B/4 + B/8) - (B >> 2) - (B >> 3)

IFFT headroom for whitened bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bins are taken as independent, with 300 RMS in each component of
each enabled bin, ``r = 0`` and H and V uncorrelated. The standard
deviation of every IFFT stage follows exactly from the linear IFFT. The
earlier hand estimate of 6.8 standard deviations assumed all 64 bins
enabled. With the reset band mask the output has 9.2 standard deviations
of headroom.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - IFFT output std, default band
     - 14,199
     - 35 bins x 300 x 2^7, linear IFFT
   * - IFFT output headroom, default band
     - 9.2 standard deviations
     - 131,071 / output std
   * - IFFT first pass headroom, default band
     - 12.2 standard deviations
     - 65,535 / first pass and twiddle std
   * - IFFT output headroom, every bin
     - 6.9 standard deviations
     - bins 0 to 63 enabled
   * - IFFT first pass headroom, every bin
     - 9.7 standard deviations
     - bins 0 to 63 enabled

Pulsed-RFI false-alarm rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset ratio must keep the false-alarm probability per channel and
frame at or below that of LFAA tile beamformer signal processing, §5.1,
7.4e-15 per signal and frame. A frame here is 5.7 us long against 2.16 us
there, so this also keeps the time between false alarms of one channel
above the nine years of §5.1.

The input is white Gaussian noise and the band mask is the reset mask.
The two-frame sum ``F`` is an exact quadratic form ``x^T M x`` of the
2,240 input samples that its 32 hops read, because neighbouring bins
overlap through the prototype response and neighbouring hops share half
their samples. Its mean and variance come from the eigenvalues of ``M``.
Two tails are computed and the larger is used:

- a gamma tail, with ``F`` taken as a gamma variable of the same mean and
  variance (shape ``k``, the equivalent number of independent bin powers),
  so a chi-square variable with ``2k`` degrees of freedom;
- a saddle-point (Lugannani-Rice) tail over the eigenvalues.

In both, a frame is flagged when ``F > 2 (num/den) S``. The slow power
``S`` is taken as a normal variable around the mean frame power, with the
variance of a single-pole average of independent frames at the reset time
constant (``n = 6``), and independent of ``F``. That is conservative,
because ``S`` holds ``P_(j-1)`` with weight ``2^-6`` and so moves with the
fast power. Rounding inside the bank and the truncation of the slow
update, under ``2^n`` LSB, are ignored. The reset ratio is the smallest
fraction with a denominator up to 8 that is not below either lowest
ratio, and it keeps the 8-bit register fields.

``doc/derivations.py`` checks the method on the reference model. It runs
three blocks of 4,096 hops of Gaussian noise (20 ADU RMS, ``q = 1``)
through the analysis bank and the flagger with the ratio lowered to 53/50.
The spread of the two-frame sum must agree with the derived value within
10 %, and the flagged fraction within four standard deviations plus 10 %.
In the run of ``make test-docs`` the model gave a spread of 0.0420 and
flagged 7.4 % of 3,584 frame decisions, against 0.0423 and 8.2 % derived.
The reset ratio itself is checked by a model run of Gaussian noise
(20 ADU RMS, ``q = 1``) through the analysis bank and the detector
(``model/tests/test_pulse_detector.py``). After 320 frames of settling it
must flag none of 194,048 frame decisions. That bounds the rate below
1.5e-5 with 95 % confidence. The same run at 32/27 must flag at least
one, so the run rules out the former reset ratio, but it cannot reach the
target, which rests on the tails above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Bin powers in the two-frame sum
     - 1,120
     - 35 bins x 32 hops
   * - Relative std of the two-frame sum
     - 0.0423
     - sqrt(2 sum lambda^2) / sum lambda over the eigenvalues
   * - Equivalent independent bin powers
     - 560
     - (sum lambda)^2 / (2 sum lambda^2)
   * - Relative std of the slow power
     - 0.0053
     - sqrt(2^-6 / (2 - 2^-6)) x frame std / mean
   * - Target false-alarm probability per frame
     - 7.4e-15
     - LFAA tile beamformer signal processing, §5.1
   * - Frame decisions per channel, silicon
     - 175,781 per s
     - 180 MHz / 1,024
   * - Frame decisions per channel, prototype
     - 29,297 per s
     - 2 per taken window
   * - Lowest ratio, gamma tail
     - 1.3643
     - bisection, gamma shape k, slow power varied
   * - Lowest ratio, saddle point
     - 1.3654
     - bisection, eigenvalues, slow power varied
   * - Reset ratio
     - 11/8 = 1.3750
     - smallest num/den, den up to 8, above both lowest ratios
   * - False-alarm probability at the reset ratio, gamma tail
     - 1.5e-15
     - gamma shape k, slow power varied
   * - False-alarm probability at the reset ratio, saddle point
     - 1.8e-15
     - eigenvalues, slow power varied
   * - False-alarm probability at the reset ratio, slow power fixed
     - 8.0e-16
     - gamma shape k, slow power at its mean
   * - Years between false alarms per channel, silicon
     - 102
     - 1 / (larger probability x decisions)
   * - False alarms per station per year, silicon
     - 0.08
     - 8 channels x larger probability x decisions
   * - False-alarm probability at 32/27
     - 2.0e-05
     - saddle point, former reset ratio
   * - False alarms per station at 32/27, silicon
     - 28 per s
     - 8 channels x probability x decisions

Ethernet load and event loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each datagram carries 74 bytes besides its event bytes: the 8-byte event
datagram header, UDP (8), IPv4 (20), Ethernet header (14), FCS (4),
preamble (8) and the inter-frame gap (12). The requirements' "a fifth of
the link" counts the event bytes alone (19.7 %).

A trace occupies 2,048 samples, and a trigger inside that span of an
accepted trigger is lost, either inside its trace or refused by the
pre-trigger rule. With four buffers one records while up to three wait for
or are sent by the one sender, so buffer blocking is at most that of an
M/D/1 queue with three places. The event simulation applies the trigger,
recording and sender rules to Poisson arrivals at 1,000 per second. For
the prototype the arrivals fall only in the live stretches of taken
windows (default settings), at 1,000 per second of time in all. Periodic
events at 1,000 per second lose none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Event size
     - 24,600 bytes
     - 24 + 8 x 2,048 x 12 / 8
   * - Datagrams per event
     - 17
     - 24,600 / 1,464, rounded up
   * - Last datagram
     - 1,176 bytes
     - 24,600 - 16 x 1,464
   * - Event on the wire
     - 25,858 bytes
     - 24,600 + 17 x 74 bytes of headers, FCS, preamble and gap
   * - Event send time
     - 206.9 us
     - 25,858 x 8 / 1 Gb/s
   * - Link load at 1,000 events per second
     - 20.7 %
     - 1,000 x send time
   * - Trace dead time
     - 2,048 samples (11.38 us)
     - pre-trigger and post-trigger samples
   * - Periodic loss
     - 0
     - 1 ms spacing > send time + trace dead time
   * - Random, buffer blocking bound
     - 0.17 %
     - M/D/1/3, load 0.207
   * - Random, two buffers
     - 17.1 %
     - M/D/1/1, one buffer recording and one sent
   * - Random, trace overlap
     - 1.13 %
     - 1 - exp(-1,000 x 11.38 us)
   * - Random, buffer blocking
     - 0.11 %
     - event simulation, 500,000 events, seed 7
   * - Prototype random, buffer blocking
     - 0.05 %
     - event simulation, 500,000 events, seed 11
   * - Prototype random, trace overlap
     - 3.3 %
     - event simulation, 500,000 events, seed 11

SDRAM and capture FIFO
~~~~~~~~~~~~~~~~~~~~~~

These figures use the assumed SDRAM timing of "Trace capture and SDRAM".
A row change loses the clocks from the last write of a row to the first
write of the next (tWR, tRP, tRCD), and a refresh also loses tRFC. The
requirements' 70 % efficiency stays the planning figure, and the
controller's own pattern is well above it. The FIFO must absorb the
longest stall, a refresh that falls due at the end of a row, plus the
pointer latencies, and its 2,048 words ride out 34 us without any write.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - SDRAM clocks of tRCD, tRP, tRAS, tRFC, tWR
     - 2, 2, 5, 7, 2
     - 18, 18, 42 and 70 ns rounded up to 10 ns clocks, tWR 2 clocks
   * - Refresh interval
     - 7.50 us
     - 750 clocks, below 7.8 us with a refresh at most a few clocks late
   * - Capture rate
     - 1.92 Gb/s
     - 32 bits x 60 MHz
   * - SDRAM peak
     - 3.20 Gb/s
     - 32 bits x 100 MHz
   * - Required efficiency
     - 60 %
     - 1.92 / 3.2
   * - Row change
     - 5 clocks
     - tWR + tRP + tRCD - 1 without a write
   * - Refresh
     - 12 clocks
     - tWR + tRP + tRFC + tRCD - 1 without a write
   * - Planned write efficiency
     - 97.4 %
     - row change 5 clocks per 512 words, refresh 12 clocks per 750
   * - Rate at 70 % efficiency
     - 2.24 Gb/s
     - 0.7 x 3.2 Gb/s
   * - Capture depth
     - 0.28 s
     - 64 MB / 240 MB/s
   * - Longest write stall
     - 13 clocks
     - refresh 12 + 1 clock at the end of a row
   * - FIFO fill during a stall
     - 18 words
     - 8 words + 10 of pointer latency
   * - Capture FIFO depth
     - 2,048 words
     - 4 DP16KD in 2,048 x 9 mode, 33 bits used
   * - Stall covered by the FIFO
     - 34.13 us
     - 2,048 words at 60 MHz with no write at all
   * - FIFO drain after a stall
     - 0.62 words per word written
     - (100 MHz x efficiency - 60 MHz) / 60 MHz
   * - FIFO drain at 70 % efficiency
     - 0.17 words per word written
     - (70 MHz - 60 MHz) / 60 MHz

SDRAM I/O timing
~~~~~~~~~~~~~~~~

The delays below are assumed for the LFE5U-85F at speed grade 7 with
LVCMOS33 fast-slew pins and a short board, and must be replaced by the
data sheet and board figures before the part is chosen. Times are from the
``sdram_clk_core`` edge at which a command leaves its I/O register. The
write margins hold against tIS and tIH, and the read margins against the
input register's assumed setup and hold of 0.3 ns each, for a read taken
on the fourth clock (40 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Pin clock phase
     - 5.21 ns
     - CLKOS 3 1/8 VCO periods after CLKOP, 187.5 degrees
   * - Write setup margin
     - 3.21 ns
     - phase - 0.5 skew - tIS 1.5
   * - Write hold margin
     - 3.49 ns
     - 10 - phase - 0.5 skew - tIH 0.8
   * - Read loop delay
     - 4.1 to 7.5 ns
     - clock out 3.0 to 4.5, board 2 x 0.3 to 0.6, data in 0.8 to 1.5, clock skew 0.3
   * - Read setup margin
     - 1.59 ns
     - 40 - (20 + phase + tAC 5.4 + loop max) - 0.3
   * - Read hold margin
     - 1.51 ns
     - (30 + phase + tOH 2.5 + loop min) - 40 - 0.3
   * - Simulated read loop delay
     - 5.8 ns
     - middle of the loop delay range

The routed pins and the cell delays of the timing model are set beside these
figures in "External interface timing", "SDRAM pins".

Alignment queue depth
~~~~~~~~~~~~~~~~~~~~~

A cleaned sample enters the queue in the clock in which it is valid. Its
beam item leaves the beamformer ``P`` clocks after the cleaned sample
that completes its look-ahead, 15 samples later, and the trigger's item
register pops the queue one clock after that. With a sample in every
clock the fill is ``15 + P + 1``. The beamformer pipeline is counted
from ``envelope_beamformer`` as built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Beamformer pipeline
     - 19 clocks
     - 1 centre flag + 12 Hilbert channel + 6 (antenna sum, alignment memory, step select, remainder memory, pair, beam sum)
   * - Alignment queue peak
     - 35 items
     - 15 look-ahead + 19 pipeline + 1 item register
   * - Alignment queue depth
     - 48 items
     - 35 + 4 margin, rounded up to 16-entry LUT RAM blocks

The Hilbert channel takes 12 clocks, four levels of its adder tree and
eight registers around it. The core bench measures a peak of 35 items in
each of its three cases, equal to the derived peak (``make test-core`` on
commit 0012dd8).

Recovery detection
~~~~~~~~~~~~~~~~~~

Each lane side toggles a beat every 64 lane clocks, and station control
declares the DCO lost when the synchronized beat has not changed for 256
host clocks. An FCO error drops lock in the lane domain at once. Both
must be caught within one window. The gearing sequencers also watch the
DCO pins, and a loss that they see asserts the side's lane reset, which
drops its lock within about 0.1 us.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - DCO beat half period
     - 0.474 us
     - 64 lane clocks
   * - DCO loss detected within
     - 2.08 us
     - 256 host clocks + 3 synchronizer + 1 state clock
   * - FCO error detected within
     - 0.047 us
     - 2 lane clocks + 4 host clocks
   * - Beat timeout margin
     - 4.3
     - 2.048 us / 0.474 us
   * - DCO pin beat interval
     - 14.8 ns
     - 4 DCO cycles of 3.70 ns
   * - DCO pin loss seen by the gearing sequencer within
     - 0.10 us
     - 8 host clocks + 2 synchronizer + 1 state clock, after the last beat
       change (14.8 ns + 88 ns)
   * - DCO pin beat timeout margin
     - 4.3
     - 64 ns / 14.8 ns

Multipliers and block RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements' table and the architecture disagree on the multiplier
count. The requirements give 8 multipliers for the flagger and 48 for the
synthesis banks. The architecture gives 16 and 56, because each channel
squares two components and each synthesis bank uses 8 filter and 6 IFFT
multipliers. The RTL uses 16 per analysis bank (8 filter, 6 twiddle and
2 kernel multipliers) and 14 per synthesis bank (checked by
``make test-banks``), and 3 per flagger channel (two squares
and the ratio product, 24 MULT18X18D in the eight-lane netlist that
``make ooc-flagger`` counts, commit cdc5238). The external limit is the device's 156
multipliers, which every count meets. The block RAM count of the
architecture (four event buffers) stands against the device's 208.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Arithmetic
   * - Multipliers, requirements table
     - 112
     - 56 + 8 + 48
   * - Multipliers, architecture
     - 128
     - 56 + 16 + 56
   * - Multipliers, as built
     - 144
     - 4 x 16 + 8 x 3 + 4 x 14
   * - Block RAMs, architecture
     - 174
     - 48 + 24 + 16 + 24 + 4 + 48 + 6 + 4

SDRAM model
-----------

The top-level testbench connects ``tb/top/sdram_model.sv`` to the SDRAM
pins. It models the assumed 16M x 32 part of "Trace capture and SDRAM"
with sparse storage, the mode register (burst length 1, 2, 4, 8 and full
page, sequential bursts, CAS latency 2 and 3, burst or single-location
writes), every command, DQM and the output timing. Read data is valid
from tAC (5.4 ns) after the clock edge before its own edge until tOH
(2.5 ns) after it. In between, the model drives X in Icarus and the
inverted word in Verilator, which has no X, so a controller that samples
outside the valid window reads wrong data in both simulators. Words never
written read X, or ``0xBD`` followed by the 24-bit bank, row and column
in Verilator.

Every broken rule is reported by name with its time and counted. In the
top-level testbench the simulation stops with an error 2 us after the
first violation, and the model's summary lists the count of each rule.
``make test-sdram-model`` drives legal traffic and one bad sequence for
each rule below, in Verilator and, for a subset, in Icarus, and fails
unless the legal runs pass with their data read back and each bad
sequence is caught by its own rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked on
   * - tRCD, tRP, tRAS min, tRC, tRRD, tRFC
     - READ or WRITE 18 ns after ACTIVE, ACTIVE 18 ns after the bank's
       precharge, PRECHARGE 42 ns after ACTIVE, ACTIVE 60 ns after the
       bank's last ACTIVE, ACTIVE 12 ns after another bank's ACTIVE, any
       command 70 ns after AUTO REFRESH
   * - tWR, tMRD
     - PRECHARGE 2 clocks after the last unmasked write data of the bank,
       any command 2 clocks after LOAD MODE REGISTER
   * - tRAS max
     - no row open longer than 100 us
   * - refresh 64 ms
     - on every clock, the 8,192nd most recent AUTO REFRESH (or the end
       of initialization) no more than 64 ms ago
   * - power-up wait, order and refreshes
     - 200 us of clock with CKE high before the first command, which must
       be PRECHARGE ALL, then AUTO REFRESH (eight in the testbench) and
       LOAD MODE REGISTER before any other command
   * - read/write to idle bank, active to open bank, banks not idle
     - bank state at READ, WRITE and ACTIVE, and every bank precharged
       for AUTO REFRESH and LOAD MODE REGISTER
   * - read to write contention
     - WRITE on an edge that carries unmasked read data (DQM two clocks
       ahead), or write data while the model drives DQ
   * - auto precharge burst interrupted, full page with auto precharge
     - BURST TERMINATE, PRECHARGE or an access to the same bank during a
       burst with auto precharge, and auto precharge in full page mode
   * - mode register
     - reserved burst length or CAS latency codes, interleaved bursts,
       reserved bits
   * - tIS, tIH
     - 1.5 ns setup and 0.8 ns hold of CKE and CS# on every edge, of the
       command and address with CS# low, of DQM during bursts and of DQ
       on write data edges
   * - CKE low while active, unknown input
     - CKE low with a row open or a burst running, X on CKE or CS#, or on
       the command, address or unmasked write data

Refresh gaps longer than 7.8 us x 1.1 (8.58 us) are counted and the
largest gap is reported, but they fail nothing, because the part only
requires the 64 ms rule. Interrupted bursts follow the usual SDR rules: a
READ or BURST TERMINATE ends read data CAS latency minus one clocks
later, a WRITE ends it at once, and an auto precharge that another
bank's access interrupts starts at that access (or tWR after the last
write data). Auto precharge never starts before tRAS min.

A clock that stops for more than 1 us, or CKE low after initialization,
closes every bank, clears the storage and requires the power-up sequence
again. This is how an SDRAM-domain reset appears at the pins, since the
pin clock stops with the PLL. The EHXPLLL model keeps LOCK when its
reference stops, so the testbench pulls the SDRAM PLL's LOCK low while it
holds ``osc_100`` (plusargs ``+osc100_stop_us`` and ``+osc100_resume_us``).

Power-down, self refresh, clock suspend and the DQ turnaround between the
model's tHZ (5.4 ns) and the controller's first write data are not
modelled. ``+sdram_dump=<file>`` writes every stored word (bank, row,
column, data) when the simulation ends, ``+sdram_stats_us=<n>`` prints
the clock classes used for the efficiency figures every n us, and
``+sdram_trace`` prints every command. ``+sdram_trcd_ps=<ps>`` raises
tRCD, and ``tb/top/run_capture.py --plant-model`` uses it to show that
every capture case fails on the model's violation.

Trace capture cases
~~~~~~~~~~~~~~~~~~~

``make test-capture`` runs the top-level capture cases in two
simulations, and ``make sim-capture-rate`` the sustained-rate case. With
``+probe_log=<file>`` the testbench writes the core's probe word and the
accepted-trigger pulse on every core clock, as the capture samples them.
After the run, every word read back through the SDRAM window must equal
the probe words of consecutive core clocks, starting between the
request that started the capture and 2 us after its reply.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - C1 capture stopped by a trigger
     - ``PROBE_SELECT`` 1, start with stop on trigger ahead of a pulse,
       ``CAPTURE_POST`` 1,500. Busy alone after the start, then
       triggered alone with ``CAPTURE_CONTROL`` 0x2, no overflow,
       ``CAPTURE_POINTER`` equal to the trigger address plus 1,501, every
       word equal to the probe words, the first accepted trigger at the
       trigger address, and at least two refreshes inside the capture
   * - C2 SDRAM read refused while capture runs
     - a window read while busy answers status 3 with no data
   * - C3 capture started right behind a readout
     - a 256-word readout and a start sent back to back: the readout
       returns the old words, the start is accepted, clears the status,
       ``CAPTURE_TRIGGER`` and ``CAPTURE_OVERFLOWS``, and the window
       refuses reads. The capture stopped by command equals the probe
       words and holds no word probed after the stop's reply
   * - C4 SDRAM-domain reset in mid-capture
     - ``osc_100`` stops for 20 us during a capture, with no trigger so
       that no event traffic delays the replies. Every request is
       answered, every ``CAPTURE_STATUS`` read sent 5 us or more after
       the PLL loses lock shows the SDRAM reset alone,
       ``CAPTURE_CONTROL`` bit 0 clears, and window reads are refused
       until the SDRAM is ready again after a full power-up sequence. A
       new capture then equals the probe words
   * - R1 sustained capture at 1.92 Gb/s
     - 900 us of capture with at least 100 refreshes and 100 row
       activations, no overflow, every word equal to the probe words, and
       the share of SDRAM clocks spent on data, refresh and row changes
       (``runs/capture-rate.md``)
