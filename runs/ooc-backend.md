# Out-of-context run: envelope beamformer and trigger

Both units were placed and routed alone on the LFE5U-85F (grade 7, CABGA554)
with the static placer, seed 1, and a target of 80 MHz on every clock. The
command was `make ooc-backend`, which runs `scripts/ooc.sh` once per unit
into `build/backend/ooc-<unit>/`.

## Results

| Unit | Clock | Fmax | LUT4 (logic, carry, RAM) | FF | DP16KD | DSP | Run time |
|---|---|---|---|---|---|---|---|
| envelope_beamformer | clk | 84.08 MHz | 11,627 (2,831, 5,724, 3,072) | 10,856 | 4 | 0 | 243 s |
| trigger_events | clk | 98.52 MHz | 1,788 (1,230, 558, 0) | 1,230 | 51 | 0 | 43 s |
| trigger_events | host_clk | 235.57 MHz | | | | | |

nextpnr reports the envelope beamformer as 13,377 TRELLIS_COMB cells,
which includes the 512 RAMW cells of the steering memories.

Worst path of the envelope beamformer (11.89 ns):

```
clk-to-q  5.05  5.05 Source antenna[1].alignment.memory.store.0.0.DOB11
routing   1.10  6.15 Net antenna[1].alignment.memory.store.0.0_DOB11[0]
...
setup     0.00 11.89 Source beam[4].antenna[1].steering.memory.store.0.6$DPRAM_COMB3.WD
```

It runs from the unregistered output of an alignment block RAM through the
zero-delay bypass into the write port of a steering LUT RAM. An output
register on the alignment memory would remove 5 ns from it if the margin is
ever needed.

## History

| Step | envelope_beamformer Fmax | TRELLIS_COMB |
|---|---|---|
| First version, planes of digits summed in one expression | 96.2 MHz | 16,248 |
| Binary adder tree, one register per level, tight node widths | 91.3 MHz | 13,221 |
| Tail flag carried through the delays, live-run gating | 84.1 MHz | 13,377 |

The first version wrote each digit plane and the final sum as one
expression of up to eight operands. Yosys turned these into carry-save
trees of LUT4s (546 LUT4 per channel beside 236 CCU2C). Writing every
addition with two operands and a register after each level, and sizing each
node from the bound of its terms, cut a channel to 57 LUT4 and 335 CCU2C.
The first two rows used a placeholder coefficient set, the last row the
generated one.

## Open points

The envelope beamformer misses its budget of 7,000 LUTs. About 3,100 LUT4s
are the 32 steering memories (64 x 15 bits, one read port each, so one copy
per beam and antenna) with their read multiplexers, and about 5,500 are the
eight Hilbert filters. Splitting the steering delay into a shared coarse
delay of 16-sample steps and a 16-deep fine memory per beam and antenna
would save an estimated 1,500 LUT4s and was not tried.

The trigger's alignment queue (64 x 96 bits) now maps to 3 DP16KD beyond
the 48 of the event memory. The host clock was only constrained to 80 MHz
here, so its 235 MHz says nothing about hold. Hold and the crossing delays
were not examined.
