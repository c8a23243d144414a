# Trigger, event, packet, protocol and time base models

These four modules of `station_model` model what leaves the core after the
beam sums, and what the host sees of the station. The testbench uses them
to predict every event, datagram, register response and PPS time tag.

| Module | Models |
|---|---|
| `events.py` | Trigger, the four event buffers, the veto and the core status counters |
| `packets.py` | Event bytes, event datagrams, Ethernet, IPv4, UDP, ARP and ICMP, with parsers |
| `protocol.py` | Register file with master copies and replay, the register protocol, the host port |
| `timebase.py` | PPS acceptance, the host second count, sample zero on both sides, window selection |

## Using the models

`EventUnit(settings)` reads the trigger settings from the chain model's
`Settings` (or a `TriggerSettings`) at every window, and
`EventUnit.process(result, hold=None)` takes the `WindowResult` of
`CoreModel.process_window()` one window at a time. The result carries the window tag, the run offset, the cleaned samples
of run samples `run_offset - 192` to `run_offset + W - 193`, the beam sums
with their settled flags and the frame flags of each channel. State carries
over from window to window, so a run that spans contiguous windows is
handled when you construct the unit with `continuous=True`. In that mode
the last 15 items of each window wait for the next call, because their
beams are settled only when the next window continues the run. Call
`finish()` after the last window to run them. Accepted events
collect in `events` and the core status block in `counters`.
`status(index, core)` gives a core status word, with `WINDOWS`, `RUNS` and
`RFI_FRAMES` taken from the chain model when you pass it.

The host's buffer releases are given in sample indices. By default a frozen
buffer is free again `free_after` samples after its freeze (0 frees it at
once). A `free_schedule(event)` function can return the release index
instead, or `None` to keep the buffer until you call `release(buffer)`.
`Event.record(number, timebase)` adds the event number and the PPS fields
and gives the packet view, and `packets.event_frames()` cuts it into frames.

`TimeBase.pps(left_bit, right_bit, host_count)` takes one PPS edge as the
bit index on each side's own bit grid (whose origin is a sample boundary)
and the host clock count at which the host domain saw it. Call `arm()`
before the edge that places sample zero. `header_time(index)` returns the
second count and latch for the header, and `taken_tags()` lists the windows
that the core takes.

`HostPort.receive(frame)` returns the station's reply frames for one
received frame. Its `RegisterFile` takes the time base, a core status
function and the SDRAM contents, and exposes the core bridge state
(`core_reset()`, `start_replay()`, `replay_step()`).

## Self-check

Run `python3 model/selfcheck_events.py`. It prints one line per check and
ends with the pass and fail counts. With `--faults` it plants each of six
faults in turn (no tolerance widening, no pre-trigger ownership check, FCS
byte order, sequence numbers without wrap, sample order in the packing, an
open accepted from any session) and passes only when every planted fault
fails at least one check.

## Decisions where the specification is silent

These rules are followed by the model and must be followed by the RTL until
the specification says otherwise.

### Trigger and event buffers

| Case | Rule |
|---|---|
| Triggering samples while an accepted event waits for its last sample | Neither accepted nor refused, because they lie inside that event's trace |
| Beam mask | Enabled, settled beams at or above threshold at the trigger sample |
| Refused count | One per run of consecutive refused samples. A sample that is accepted or lies inside a pending trace ends the run. A disabled trigger and a hold refuse, as the specification lists them |
| Buffer that takes over recording | The lowest-numbered free buffer. It starts recording at the sample where it takes over |
| Run start and hold | Release the recording buffer and drop an accepted event not yet frozen. The lowest-numbered free buffer takes over at the first sample of the run or after the hold |
| Complete trace | Waits in its buffer until the last frame it overlaps is decided, then freezes or is vetoed. The next buffer takes over recording meanwhile. Frames 0 and 1 of a run are never decided, so a trace that ends in them does not wait. A run that ends first decides the trace with the flags known then |
| Frame decided | The model takes a frame as decided once its flag has arrived with a window, or else when its last sample enters the core (run sample `1024 j + 831` of the cleaned stream). The RTL can decide later within that window, which moves the freeze and can change the buffer that records next, but not the event's contents |
| Vetoed event | Its buffer returns to the free pool when the veto is decided and is never shown full |
| Core reset | Also clears the core status counters |
| `PRETRIGGER` outside 64 to `TRACE - 64` | Clamped into that range |
| Core status counters | 32 bits, wrapping. The clear command clears all but `WINDOWS` and `RUNS` |
| Event numbers | Given by the host in freeze order. Dropped events take no number |

### Time base

| Case | Rule |
|---|---|
| Phase alarm | Tested on the arming edge only. Header bit 15 is the alarm of the arming in force |
| Edge moved | At every PPS after arming, `(right bit - left bit) mod 3` is compared with its value at arming |
| Predicted interval | Restarts at 180,000,000 at every arming |
| Reacquisition | The three ignored pulses have no accepted pulse between them, and both spacings also lie within `I >> 10` of `I`, so a burst of glitches never reacquires |
| Reacquired pulse | Counted as reacquired, not ignored. `I` becomes the last spacing. The second count advances only when the pulse lies at least `I / 2` after the last latch, otherwise it replaces that filled-in second |
| Host second count | Same rules on host clock counts, nominal 125,000,000, tolerance `T` host clocks. The first pulse after a host reset is accepted and counts 1 |
| Header PPS fields | The last accepted, filled-in or reacquired PPS whose latch is at or before trace sample 0. Bit 14 is set when that PPS was filled in |
| `PPS_SKEW` | Bits 7..0, signed, clamped to ±24. With the right edge in right bit `r` and the left edge in bit `p` of its sample, the right side's sample zero starts at right bit `3 floor((r - p + skew + 1) / 3)`, the right boundary nearest the left one |
| `PPS_TOLERANCE` | Bits 15..0 |
| `PPS_LATCH_HIGH`, `PPS_LATCH_LOW` | `L`, the last accepted, filled-in or reacquired latch. LOW returns the value snapshotted by the last read of HIGH |
| `PPS_EDGES` | Bit positions of the last edge seen on each side |

Note that the first pulse after arming is accepted only when the ADC clock
is within `T` samples per second of 180 MHz (0.09 ppm for `T = 16`). A
clock 1 ppm off is picked up by reacquisition at the third pulse, and the
second count stays exact.

A filled-in second is decided `T (n + 1)` samples after its expected
count. When an event's trace sample 0 falls inside that interval, the
header's PPS fields are known only once the decision is made.

### Packets and protocol

| Case | Rule |
|---|---|
| IPv4 header | No options, identification 0, don't-fragment set, TTL 64 |
| UDP checksum | Always sent, 0 sent as 0xFFFF. Checked on receive when not 0 |
| Short frames | Padded with zeros to 60 bytes before the FCS |
| Event destination | MAC and IP address of the open request's source, port `EVENT_PORT` |
| No session open | Frozen events wait in their buffers until a session is opened |
| Frames dropped without reply | Bad FCS, bad IPv4 or UDP checksum, IPv4 options or fragments, another MAC (broadcast only for ARP), another IP address, UDP ports other than 7000 |
| Datagrams dropped without reply | Shorter than 16 bytes, or a magic other than 0x4F50 |
| Bad request | Unknown opcode, a length that does not match the opcode and count, an open with a count other than 0 |
| Order of checks | Format, open, session, duplicate, stale, address, readiness |
| Refused requests | Every status other than ok. Only an ok response advances `L` and is cached |
| Duplicate | Any request with `seq = L` gets the cached response, whatever its body |
| Bad address | Any word of the burst unaligned, undefined, outside one block, or read-only for a write. The whole burst is checked before any word is executed |
| Core settings in reset | Reads return the master copy. Writes, `COMMAND` and status reads answer `core not ready` and change nothing. During the replay, writes are accepted and forwarded |
| Field widths | Writes keep only the register's defined bits. Write-only registers read as 0 |
| SDRAM window while capture runs | Refused with status 3 |
| `CONTROL` bit 4 | Clears the host counters (recovery, PPS, lane, tag mismatch and event counts), not the second count or flags |
| Session refusal | Carries the current session number at offset 16 in place of `L`, or 0 before any open |

The session rules follow the register protocol's Murphi model
(`doc/protocol_models.rst`). An open is accepted only when no session is
open or its session number is newer in serial-number arithmetic. An open
of the current session with `seq = L` is a duplicate. The earlier rule, in
which an open is accepted at any time, is kept as
`RegisterProtocol(open_rule="any")` so that the self-check can show the
fault it lets through.
