# Trace capture at the full rate on the top-level bench

`make sim-capture-rate` ran case R1 on commit 50ed5b7: the whole station
with the SDRAM model on its pins, a probe word every core clock for
900 us, then the whole capture read back through the SDRAM window in
256-word requests and compared with the core's probe words, one per core
clock. It took 270 s of wall time with one simulation.

```
capture of 900 us stopped: CAPTURE_STATUS 0x20 (ready), POINTER 54536, OVERFLOWS 0
read back 54536 SDRAM words in 214 requests
54536 words equal the probe words of 54536 consecutive core clocks (908.9 us)
SDRAM over the capture: 91500 clocks, 54536 WRITE, 122 AUTO REFRESH, 228 ACTIVE, 228 PRECHARGE
words written per SDRAM clock 0.5960, refresh 0.93 %, activate and precharge 1.00 %, other 38.47 % (FIFO empty)
SDRAM model: 0 violations, 1 initializations, 0 restarts, largest refresh gap 7.53 us, 0 gaps above 8.58 us
```

Every row change and every refresh costs one ACTIVE and one PRECHARGE (106
rows of 512 words and 122 refreshes give 228 of each). With the
controller's sequence, 122 refreshes of 12 clocks and 106 row changes of
5 clocks take 1,994 of the 91,500 clocks (2.2 %), and the words take 59.6 %,
so the SDRAM was idle with the FIFO empty for the rest. The 900 us held
122 refreshes, one every 7.4 us on average, and the longest gap between two
was 7.53 us.

`make test-capture` (cases C1 to C4) passed 4 of 4 on the same commit in
75 s, with no violation of the SDRAM model in either simulation.

Not checked: a capture long enough to wrap runs only in the unit bench
(`make test-sdram`, case `wrap`), not at the top level.
