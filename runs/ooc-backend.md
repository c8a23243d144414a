# Out-of-context run: envelope beamformer and trigger

Both units were placed and routed alone on the LFE5U-85F (grade 7, CABGA554)
with the static placer, seed 1, and a target of 80 MHz on every clock. The
command was `make ooc-backend`, which runs `scripts/ooc.sh` once per unit
into `build/backend/ooc-<unit>/`.

## Results

| Unit | Clock | Fmax | LUT4 (logic, carry, RAM) | FF | DP16KD | DSP | Run time |
|---|---|---|---|---|---|---|---|
| envelope_beamformer | clk | 84.16 MHz | see below | 10,766 | 4 | 0 | 141 s |
| trigger_events | clk | 98.52 MHz | 1,788 (1,230, 558, 0) | 1,230 | 51 | 0 | 43 s |
| trigger_events | host_clk | 235.57 MHz | | | | | |

nextpnr now reports the envelope beamformer as 10,216 TRELLIS_COMB cells,
including 176 RAMW cells. Yosys maps it to 2,326 LUT4, 2,670 CCU2C and 176
TRELLIS_DPR16X4.

The core register block was placed alone with `scripts/ooc.sh core_regs`
and packs to 856 TRELLIS_COMB and 1,446 FF (329 MHz).

The worst path of the envelope beamformer still starts at the unregistered
output of an alignment block RAM (5.05 ns clock to output) and runs through
the zero-delay bypass and the step multiplexer into the write port of a
remainder memory. An output register on the alignment memory would remove
most of it if the margin is needed.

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

## Area reduction

The steering delays were one 64-word LUT RAM per beam and antenna, 512
blocks of 16 x 4 in all, each with a read multiplexer and a zero-delay
bypass. A delay is now split into steps of 16 items and a remainder. Every
antenna feeds a chain of three 16-word memories, so the items 16, 32 and
48 back are shared by the eight beams. Each beam and antenna selects one
step and delays it by the remainder in its own 16-word memory, 176 blocks
in all. The remainder memory is read one cycle after the write, so a
remainder of 0 returns the item just written and the bypass is gone. This
adds one clock of latency to the beamformer. The trigger's alignment queue
should absorb it, but the core test that checks the queue peak was not run.

In the Hilbert filter each node of the adder tree now passes the bits below
its right term straight through and adds only the upper bits. The rounding
adds 1 at bit 11 instead of 2,048 to the full sum, so the lowest 11 bits of
the total are never used. A channel went from 335 to 275 CCU2C.

The core register block no longer reads its settings back. The host answers
every read of a setting from its master copy, so a read of a setting index
at the core port returns 0 and only status and the flagger counters are
multiplexed. Its testbench checks the setting ports instead of read data.

| Unit | Step | Fmax | TRELLIS_COMB | FF |
|---|---|---|---|---|
| envelope_beamformer | before | 84.08 MHz | 13,377 | 10,856 |
| envelope_beamformer | steps and remainders, pass-through tree | 84.16 MHz | 10,216 | 10,766 |
| core_regs | before (yosys LUT4) | | 2,151 | 1,446 |
| core_regs | status read only | 328.95 MHz | 856 | 1,446 |

Two further changes were measured and dropped. Comparing only the low six
bits of the settling margin and sizing the rounded quadrature value from the
sum of the taps saved about 100 cells, but the beamformer then reached only
79.92 MHz. Decoding every steering delay write by its full index made the
register block larger (901 LUT4).

## Test time

The generate loop of the Hilbert tree called the term functions inside
`always_ff`, so Verilator evaluated the coefficient expansion on every
clock and produced 149 MB of C++ (435 s to build). The pair index is now a
localparam. `make test-backend` now takes 50 s instead of about 9 minutes
(21 passed, 0 failed), with every case kept.

## Open points

The envelope beamformer is still above its budget of 7,000 cells. The
eight Hilbert filters are about 4,500 cells and the 32 step multiplexers
about 1,000. Sharing the sums of pairs that have the same digits (the
pairs with 2,576 and 400 share the digits 2^9 and 2^4, and the pairs with
118 and 22 share -2^3 and -2^1) would save about 40 adder bits per channel
and was not tried. The core register block is 856 cells against a budget
of about 800.

Later figures of this unit, after the area pass, are in
`runs/area-pass.md`.
