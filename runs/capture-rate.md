# Sustained trace capture rate

`make sim-capture-rate` runs the whole top level in Verilator (`station_top`
with the bit-serial ADC and RGMII models and the SDRAM model of
`tb/top/sdram_model.sv` on the SDRAM pins). The station is armed on a PPS
so that the probe words change every core clock (`PROBE_SELECT` 1,
channel 1 samples), and the capture then runs for 900 us with every core
clock a probe word (1.92 Gb/s). After a stop by command, all words are read
back through the SDRAM window and compared with the probe words that the
testbench logged on every core clock. The SDRAM model prints its clock
classes every 5 us, and the figures below are the differences over the
capture. The run was made at commit da53c0c, with the trace capture
controller merged.

## Result

The case passed in 280 s of wall time, 4 min 40 s with the build done. No
probe word was lost and every word read back equals the probe word of its
core clock.

```
capture of 900 us stopped: CAPTURE_STATUS 0x20 (ready), POINTER 54536, OVERFLOWS 0
read back 54536 SDRAM words in 214 requests
54536 words equal the probe words of 54536 consecutive core clocks (908.9 us)
SDRAM over the capture: 91500 clocks, 54536 WRITE, 122 AUTO REFRESH, 228 ACTIVE, 228 PRECHARGE
words written per SDRAM clock 0.5960, refresh 0.93 %, activate and precharge 1.00 %, other 38.47 % (FIFO empty)
SDRAM model: 0 violations, 1 initializations, 0 restarts, largest refresh gap 7.53 us, 0 gaps above 8.58 us
```

| Figure | Value |
|---|---|
| Capture length | 54,536 words, 908.9 us |
| SDRAM clocks in the figures (5 us steps) | 91,500 |
| Words written per SDRAM clock | 0.596 |
| Clocks in refresh (tRFC after AUTO REFRESH) | 0.93 % |
| Clocks in row changes (ACTIVE, PRECHARGE, tRP, tRCD) | 1.00 % |
| Other clocks, no word to write | 38.47 % |
| AUTO REFRESH inside the capture | 122 |
| ACTIVE inside the capture | 228, about 106 row ends and one reopening after each refresh |
| Largest refresh gap | 7.53 us |
| CAPTURE_OVERFLOWS, CAPTURE_STATUS bit 1 | 0, clear |

The controller writes one word per WRITE command (burst length 1) and keeps
the row open, so the only overhead is refresh and row changes, 1.9 % of the
clocks. Data, refresh and row changes together take 61.5 % of the clocks,
and data takes 96.9 % of those. The SDRAM could therefore accept about
98 % of its 3.2 Gb/s, against the 60 % that 1.92 Gb/s needs and the 70 %
planning figure of the requirements. The clock counts cover up to 5 us more
than the capture at each end, which is why the data share reads 0.596
rather than 0.600.

## What was not checked

The fill level of the capture FIFO was not recorded, so the margin of its
2,048 words against the longest stall is not measured here, only that it
never overflowed. The run covers one probe set and one stretch of 900 us
(122 refreshes, about 106 row ends); it does not reach the wrap of the 2^24-word
buffer, which the controller's own unit bench covers.

## Rerun on the revised banks

`make sim-capture-rate` was run again at commit 774466f, whose RTL is that
of commit 3bb8895 with the revised bank arithmetic and the host area pass.
It passed in 320 s with the same figures as above:

```
capture of 900 us stopped: CAPTURE_STATUS 0x20 (ready), POINTER 54536, OVERFLOWS 0
54536 words equal the probe words of 54536 consecutive core clocks (908.9 us)
SDRAM model: 0 violations, 1 initializations, 0 restarts, largest refresh gap 7.53 us, 0 gaps above 8.58 us
PASS R1 sustained capture at 1.92 Gb/s (320 s)
```
