# Rate runs and the sample count wrap

These runs simulate the whole `station_top` in Verilator at full size:
eight channels, 4,096-sample windows, the core at 60 MHz, four event
buffers and the gigabit link, with the bit-serial ADC lanes, the PPS
arming and the Python host of the top-level bench. Only the stimulus
differs from `make test-top`. The module `adc_model` in
`tb/rates/rate_adc.sv` replaces the hex file per ADC with a noise pool of
65,536 samples per channel (Gaussian, sigma 24 codes, one seed per run)
that repeats without end, and adds a band pulse (peak 900 codes, 55 MHz,
41 samples) to all eight channels at each listed ADC sample. The checker
builds the same samples, so the reference model gets every window that
the core started, and nothing has to be stored per sample.

You start them with `make sim-rates`, which builds `build/rates/obj/Vtb_rates`
and runs the random, periodic and wrap cases side by side (three
simulator processes). Each case leaves its log, the received datagrams
(`events.txt`), the window log (`windows.txt`), the buffer occupancy
(`stats.txt`), its figures (`figures.json`) and a pickle of the results in
`build/rates/run/<case>`. `run_rates.py --reuse` runs the checks again on
those results without the simulation. `make sim-rates-check` runs a short
random case and the wrap case and then feeds the checks four planted
faults, each of which must fail.

## What each run checks

The host boots the station as in `make test-top` (ARP, session, lock,
PPS delay), writes the trigger settings, arms on a PPS at ADC0 bit 330,001
(sample zero at ADC sample 110,000) and then only collects datagrams in
steps of 1 ms until the last pulse window and 1.5 ms more have passed. The
beam threshold lies halfway between the largest beam sum of 32 quiet
windows and the smallest pulse peak, from the model.

After the run, the checker feeds the model with every window that the
core started. The model frees each event buffer when a single sender
would have finished the event at 25,858 bytes per event on the wire.
The checks are:

- consecutive taken windows are exactly 12,288 samples apart (modulo
  2^48), one window started per 12,288 samples, and `OVERRUNS_LEFT`,
  `OVERRUNS_RIGHT` and `TAG_MISMATCH` read 0;
- the number of events and every header field of every event equal the
  model, and all eight traces of the first five events and of 20 more
  drawn with a fixed seed equal the model sample for sample;
- `TRIGGERS` and `REFUSED` equal the model's counts;
- every pulse is matched with the event whose trigger lies 0 to 40
  samples before the pulse centre. Periodic runs must lose none. Random
  runs must lose exactly as many as the model, and every lost pulse must
  lie within 3,072 samples after a delivered one (the trace and
  pre-trigger span), because the specification's 0.05 % for buffer
  blocking gives 0.1 of an event in 210.

The link use is the wire time of the event datagrams (frame, preamble and
inter-frame gap at 8 ns a byte) over the time from the first taken window
to the last datagram. The buffer occupancy is sampled every host clock as
the number of buffers that are full or held by the sender.

## Arrivals

Random events are Poisson arrivals at 1,000 per second of time, placed
only in the live stretches of taken windows, as in the specification's
prototype event simulation. A pulse centre lies between window offsets
1,236 and 2,860 of a taken window, 20 samples in from each end of the
trigger samples 1,216 to 2,880 of the specification, so that no trigger
falls on the edge of the stretch. The arrivals are drawn with numpy's
default generator, seed 11. The run takes the first
210 arrivals, the last of which falls in taken window 3,119 (212.9 ms
after sample zero).

Periodic events are placed one per 180,000 samples (1 ms), each in the
taken window that holds that instant, with the pulse centre at window
offset 2,048. Their
spacing is therefore 14 or 15 taken windows (0.956 or 1.024 ms). 200
events cover 0.2 s.

## The wrap

The wrap case moves the sample count of both sides by 2^48 - 17 x 4,096
with a hierarchical write from `tb/rates/tb_rates.sv` into `out_count` of
each side's `time_base`. The write is made once the core has started its
third window, at the first falling edge of the left lane clock at which
the left count lies between window offsets 1,024 and 3,072, and then at
the next falling edge of the right lane clock. Both sides are then in
the middle of the same window, no count step of either side is lost, and
the offset is a multiple of 4,096, so window edges stay where they were.
Lane window 7 becomes window 2^36 - 10, so window 2^36 - 1 (which is 0
modulo 3, like window 0) ends 9 windows later. Pulses sit in lane windows
9, 15, 18 and 30, two before the wrap and two after it, and the events of
windows 15 and 18 are waiting in the buffers at the same time, so the
sender's oldest-first choice is made across the wrap.

The count is moved without any PPS, so the arming latch (0) stays the
latest PPS record. For the two events before the wrap the trace start lies
before that latch modulo 2^48, the model has no PPS record for them and
their second and latch fields are not compared. The station sends second
0 and latch 0 for them. A real count reaches the wrap only after 18.1
days (2^48 samples at 180 MHz), with a PPS latch every second, so this
belongs to the forced start and not to normal operation.

## Results

`make sim-rates` ran with the testbench of commit df49198 on the RTL of
commit 35adeb2 (the RTL is unchanged between them). The three cases ran
side by side on one core each, and the whole target took 67 min. The
checks were later extended with `--reuse` and the planted faults (commit
e8b41dd) without any change to what they compare.

```
[periodic  3730.1 s] 200 pulses, 200 delivered, 0 lost (0 inside an earlier trace span, 0 otherwise)
[periodic  3730.1 s] 200 events in 199.3 ms, 1003 per s, event datagrams 20.8 % of the link, buffers held at most 1, time at 0..4 held 79.41 % 20.59 % 0.00 % 0.00 % 0.00 %
[random  3893.9 s] status {'TRIGGERS': 205, 'REFUSED': 1, 'VETOED': 0, 'TRUNCATED': 0, 'OVERRUNS_LEFT': 0, 'OVERRUNS_RIGHT': 0, 'FCO_ERRORS_LEFT': 0, 'FCO_ERRORS_RIGHT': 0, 'TAG_MISMATCH': 0}
[random  3996.0 s] 210 pulses, 205 delivered, 5 lost (5 inside an earlier trace span, 0 otherwise)
[random  3996.0 s] 205 events in 213.2 ms, 962 per s, event datagrams 19.9 % of the link, buffers held at most 3, time at 0..4 held 80.21 % 17.58 % 2.20 % 0.01 % 0.00 %
[wrap    63.9 s] taken window tags around the wrap: 0xffffffff8000, 0xffffffffb000, 0xffffffffe000, 0x000000001000, 0x000000004000
sim-rates: 3 passed, 0 failed
```

| Figure | Random | Periodic | Wrap |
|---|---|---|---|
| Simulated time | 215.2 ms | 201.4 ms | 3.0 ms |
| Wall time of the simulation | 3,876 s | 3,616 s | 43 s |
| Taken windows started | 3,144 | 2,941 | 35 |
| Pulses | 210 | 200 | 4 |
| Events delivered | 205 | 200 | 4 |
| Lost, inside an earlier trace or refused by the pre-trigger rule | 5 (2.4 %) | 0 | 0 |
| Lost otherwise (buffer blocking) | 0 | 0 | 0 |
| `TRIGGERS`, `REFUSED` | 205, 1 | 200, 0 | 4, 0 |
| Events per second, first window to last datagram | 962 | 1,003 | |
| Link time on event datagrams | 19.9 % | 20.8 % | |
| Wire time per event | 206.9 us | 206.9 us | 206.9 us |
| Buffers held (full or being sent), peak | 3 | 1 | 2 |
| Share of time with 0, 1, 2, 3, 4 buffers held | 80.21, 17.58, 2.20, 0.01, 0 % | 79.41, 20.59, 0, 0, 0 % | |
| Overruns, tag mismatches, FCO errors | 0 | 0 | 0 |
| Events checked in full (header and all eight traces) | 25 | 25 | 4 |
| Events whose headers were checked | 205 | 200 | 4 |

Every check passed. The random run lost 2.4 % of its arrivals against
the specification's 3.3 % for trace overlap in the prototype, and five
losses in 210 lie inside the spread of a Poisson count whose mean is 7.
No arrival was lost for want of a buffer, as the specification's 0.05 %
predicts. The held count does not include the buffer that is recording,
so three held buffers mean that all four were in use (during 0.01 % of
the random run, and never in the periodic run). The link figures agree
with the specification's 20.7 % at 1,000 events per second and its
206.9 us per event.

In the wrap case the taken windows stay 12,288 samples apart across the
wrap (0xffffffffe000 is followed by 0x000000001000), windows 2^36 - 1 and
0 both pass through the lane sides without being taken, and no side
counts an overrun. The event headers carry indices near 2^48 before the
wrap and small ones after it, equal to the model and to the pulse
positions.

## Planted faults

`make sim-rates-check` (commit e8b41dd) ran a short random case (eight arrivals, 8.4 ms,
150 s of simulation) and the wrap case, whose unplanted checks passed,
and then ran the same checks on altered copies of their results. Each
planted fault failed a check in both cases.

| Planted fault | Check that failed (short case) |
|---|---|
| One trace bit flipped, frame rebuilt with a valid FCS | traces of 8 sampled events: event 1, channel 1 sample 992 |
| Index of the third event one sample off | headers of all 8 events: event 2, index 345392 expected 345393 |
| Last event dropped | event count against the model, losses equal the model's, every loss in a trace span |
| A window 4,096 samples after a taken one inserted into the window log | taken windows 12,288 samples apart |

A run that cannot finish fails as well. A missing simulator binary, a
missing saved result under `--reuse` and a simulation that exceeds its
wall-time limit (`--timeout`, 7,200 s by default, tried with 5 s) each
end with a failed case.

## What these runs leave out

- The noise repeats every 65,536 samples, and every pulse has the same
  shape on all eight channels at the same sample, so beams with non-zero
  delays and antenna-dependent arrival times are not exercised at rate.
- No PPS follows the arming one, because 0.2 s is less than a second, so
  PPS acceptance, filled-in seconds and header times after a later PPS are
  covered only by `make test-shell` and `make test-top`.
- Trace capture into the SDRAM is not in the design yet and is not part
  of the link or buffer figures.
- The wrap is reached by a hierarchical write, not through a port, and
  the PPS fields of the events before the wrap are not compared (see
  above). A preload of the sample count at arming, through a test
  register of the time base, would let the case run through a real port
  with a consistent PPS latch.
- The random run has 210 arrivals, so its loss fraction is a sample of
  the specification's figure, not a measurement of it. The exact check
  is that the station loses the same arrivals as the model's trigger and
  buffer rules.

## Rerun on the revised banks

`make sim-rates` was run again on commit f5da9d0 (the RTL of commit
3bb8895, with the revised bank arithmetic and the area passes), after the
rate bench was brought up to date with the top-level bench (reset hooks,
SDRAM model and the ADC model's frame-clock fault). All three runs passed
in 4,974 s of wall time:

```
[random  4973.8 s] 205 events in 213.2 ms, 962 per s, event datagrams 19.9 % of the link, buffers held at most 3
PASS random (4974 s)
sim-rates: 3 passed, 0 failed
```

The random run gives the same 205 events, 962 per second and 19.9% of
the link as before, the periodic run delivered its 200 events, and the
wrap case passed.
