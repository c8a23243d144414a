# Truncated kernel and twiddle products

The kernel and twiddle multipliers of the FFT engines
(`rtl/core/fft_k16_multiplier.sv`, `rtl/core/fft_twiddle.sv`) take a
parameter `TRUNCATE`. At 0 they keep today's exact rounding, and at 1 they
form the truncated products of `doc/spec.rst`, section Revised bank
arithmetic, Truncated products. Ports and latency are the same for both
settings, so the engine switches by parameter.

| Unit | Parameters | Product | Latency |
|---|---|---|---|
| `fft_k16_multiplier` | `TRUNCATE` 1, `MULTIPLY` 0 | every index from shift-add terms, any width | 3 cycles |
| `fft_k16_multiplier` | `TRUNCATE` 1, `MULTIPLY` 1 | products by 6270 and 11585 from two MULT18X18D per lane, by 15137 from shift-add terms, data of at most 16 bits | 3 cycles |
| `fft_k16_multiplier` | `TRUNCATE` 1, `EVEN` 1 | even indices from shift-add terms | 3 cycles |
| `fft_twiddle` | `TRUNCATE` 1 | three MULT18X18D, each product kept from bit 13 | 2 + `PRODUCT_STAGES` cycles |

With `TRUNCATE` set, the kernel multiplier needs `SHIFT` 14, which is the
rounding of every kernel product in both directions under the revision.
Other settings stop elaboration with an error.

You repeat the runs with

    make test-banks-products test-banks-products-planted
    make area-products
    make ooc-products

## Cause of the two fixes made on the way

The first truncated general lane took 846 logic cells, more than the
exact lane. Yosys merges adders whose sum feeds another adder unshifted
into one multi-operand sum and maps it as a carry-save tree of full adders
in LUTs, at two LUTs per bit and operand, where a carry chain costs one
cell per bit. The truncated sums now enter a second adder only from a
register or one bit up with a constant 1 below them, which keeps every
adder a carry chain. The lane dropped to 671 cells, and the forward and
second-pass W8 lanes from 326 and 406 to 295 and 367.

The exact general lane (today's unit) negated its rotated data in `WIDTH`
bits, so an operand of `-2^(WIDTH-1)` at an index with a negating turn
wrapped and gave a wrong product. The unit test showed it on 92 of 4,160
outputs in each of four configurations, all with that operand:

    FAIL kernel general 16->17 bits, shift 14, forward, exact: 4160 outputs, 92 mismatches
         operands (4, -32768, 1): expected (1, 32768), got (1, -32768)

The rotation is now one bit wider. Today's engine never reaches that
operand, because its kernel inputs stay within 8,188 (forward, 14 bits)
and 65,504 (inverse, 22 bits), and `make test-banks` passes unchanged
with the fix. The whole design (`make synth pack`, every unit at `TRUNCATE`
0) against commit ae60b2d:

| Item | ae60b2d | This branch |
|---|---|---|
| Logic cells (`TRELLIS_COMB`, pack) | 67,533 | 67,539 |
| LUT4 / CCU2C (yosys) | 32,538 / 14,389 | 32,320 / 14,501 |
| TRELLIS_FF | 61,552 | 61,632 |
| MULT18X18D / DP16KD | 152 / 206 | 152 / 206 |

## Area

Each unit alone with one lane, synthesized with the project's flow
(`synth_ecp5 -nowidelut` with the carry-chain mapping, `make
area-products`). Logic cells count a LUT4 as one and a CCU2C as two.

| Lane | Exact, logic cells / FF / MULT | Truncated, logic cells / FF / MULT |
|---|---|---|
| Forward general, 16 bits | 707 / 266 / 0 (597 / 257 / 1 with a multiplier) | 671 / 310 / 0 (505 / 190 / 2 with multipliers) |
| Inverse general, 18 bits | 773 / 294 / 0 | 746 / 346 / 0 |
| Forward W8, 14 bits | 329 / 208 / 0 | 295 / 182 / 0 |
| Inverse W8, 18 bits | 389 / 250 / 0 | 363 / 224 / 0 |
| Second pass W8, 18 bits | 421 / 256 / 0 (242 / 248 / 2 with multipliers) | 367 / 230 / 0 |
| Twiddle, inverse, two product stages | 220 / 344 / 3 | 206 / 266 / 3 |

The truncated sums are narrower, but the exact lanes already added only
the bits above each shift, so truncation alone saves 4 to 13% of the
kernel logic. The twiddle saves 78 flip-flops, because its product
registers keep 21 instead of 34 bits per partial product.

The forward general lane of four banks out of context at 80 MHz
(`make ooc-products`, `TRELLIS_COMB` and routed fmax on seeds 1, 2 and 3):

| Form | Logic cells | FF | MULT18X18D | fmax |
|---|---|---|---|---|
| Exact, one multiplier per lane | 2,361 | 1,010 | 4 | 127.4 / 126.6 / 127.9 MHz |
| Truncated, shift-add terms | 2,679 | 1,228 | 0 | 114.5 / 113.9 / 116.1 MHz |
| Truncated, two multipliers per lane | 2,003 | 742 | 8 | 97.5 / 98.4 / 95.4 MHz |

The form with multipliers ends on the operand sum of K16[2] into its
multiplier block (seed 3):

    Info:   clk-to-q  0.46  0.46 Source lanes.unit.truncated_blocks.pair1_TRELLIS_FF_Q.Q
    Info:    routing  2.03  2.49 Net lanes.unit.truncated_blocks.constant1[0] (64,39) -> ...
    Info:      logic  3.50  9.45 Source lanes.unit.truncated_blocks.lane[1].operand_im_MULT18X18D_A9.P16
    Info:    routing  1.04 10.49 Net lanes.unit.truncated_blocks.lane[1].operand_im_MULT18X18D_A9_P9[16] ...

## Design review row A5

Row A5 asked whether the forward general lane keeps a multiplier with
exact rounding, which needs an exception in the model, or builds every
product from shift-add terms. The two give 597 and 671 logic cells. A
third form keeps the truncated product bit for bit in multiplier blocks:
each exact product by 6270 or 11585 is `2^11` times its sum of floored
terms plus a remainder of the low 11 bits of the operand, so the lane
takes the product from bit 11 up and adds a correction of one or two bits.
It takes 505 logic cells and two multipliers per lane, the fewest cells,
with no change to the model. It was chosen.

| Option | Logic cells per lane | Multipliers in the design | Model |
|---|---|---|---|
| Shift-add terms only | 671 | 136 | as written |
| One multiplier, exact rounding | 597 | 140 | needs an exception |
| Two multipliers, truncated | 505 | 144 | as written |

The 18-bit inverse general lane cannot take this form, because the sum
`x + y` of K16[2] needs 20 bits. A W8 lane with two multipliers was also
built for 14-bit data and took 277 logic cells against 295, which did not
justify two more multipliers per bank, so it was not kept. An analysis
bank thus uses 16 multipliers and a synthesis bank 14.

## Checks

`make test-banks-products` drives 17 kernel and 6 twiddle units of two
lanes each in one Verilator testbench, lane 1 with the two parts of lane
0 swapped. It takes every index 0 to 15 (even indices for the EVEN form)
in both directions, with all pairs of the corner values 0, 1, -1,
`2^(W-1) - 1`, `-(2^(W-1) - 1)` and `-2^(W-1)`, 160 random full-scale and
64 random small operands per index, and every value of the low 11 bits of
one operand at indices 1, 2, 3 and 10. The twiddle units take every frame
phase of both lanes. Each output is compared with
`revised.kernel_product` and `revised.twiddle_product` of the model, or
with exact rounding for `TRUNCATE` 0, including today's configurations
(forward 14 bits with a multiplier, inverse 22 bits at shift 19, second
pass W8 in both directions). A 19-bit inverse general lane is among them,
for an engine that carries `E` at 19 bits:

    products: 17 kernel and 6 twiddle units, 12356 cycles
    ok   kernel general 16->17 bits, shift 14, forward, truncated, multiplier, lane 0: 12352 outputs, 0 mismatches
    ok   kernel general 16->17 bits, shift 14, forward, truncated, multiplier, lane 1: 12352 outputs, 0 mismatches
    ok   twiddle lower, 2 product stages, inverse, truncated, lane 1: 4864 outputs, 0 mismatches
    products: 23 of 23 units match, 0 failed

`make test-banks-products-planted` plants three faults in copies of the
units (the K16[1] real bias of the shift-add form 5 instead of 4, the
K16[2] imaginary constant of the multiplier form one too high, the
twiddle cut at bit 14) and requires every truncated general kernel and
every truncated twiddle to fail while the exact units pass:

    FAIL kernel general 16->17 bits, shift 14, forward, truncated, lane 0: 12352 outputs, 827 mismatches
    FAIL kernel general 16->17 bits, shift 14, forward, truncated, multiplier, lane 0: 12352 outputs, 577 mismatches
    FAIL twiddle upper, 1 product stages, forward, truncated, lane 0: 4864 outputs, 438 mismatches
    test-banks-products-planted: all three faults caught, exact units unaffected

`make lint-products` lints both units with `TRUNCATE` set. With `TRUNCATE`
0 and the wider rotation, `make test-banks` (engine, analysis and synthesis
banks and their multiplier count) and `make test-top` (21 core-level and 15
top-level cases) still pass.

## Every operand value of the multiplier form

`make test-banks-products-proof` proves that the forward general lane with
multiplier blocks (`TRUNCATE` 1, `MULTIPLY` 1, `WIDTH` 16) gives the
truncated products of the specification for every pair of operands at
every index. Stage E of the analysis FFT is its only instance, with
`OUT_WIDTH` 16. The proof has two parts, and you repeat both with their
negative checks with

    make test-banks-products-proof test-banks-products-proof-planted

The first part (`make test-banks-products-split`,
`tb/unit/products/prove_split.py`) proves the form of the sums ahead of
the guard bits. For `K16[1]` and `K16[3]` each sum adds a term in the
turned operand `a` to a term in `b`, and for `K16[2]` the real sum depends
only on `a + b` and the imaginary sum only on `b - a`. Yosys elaborates
the unit with six lanes at one index and maps every flip-flop to a wire,
which keeps the function because every path of the lane passes three
registers. ABC (`iprove`) then proves a miter for each index:

| Constant | Asserted for every `x` and `y` |
|---|---|
| `K16[0]` | the output is the turned data |
| `K16[1]`, `K16[3]` | the sum of `(x, y)` equals those of `(x, 0)` and `(0, y)` less that of `(0, 0)`, modulo `2^20` |
| `K16[2]` | the real sum stays the same from `(x, y)` to the neighbour that keeps `a + b`, and the imaginary sum to the one that keeps `b - a` |
| `K16[1]` to `K16[3]` | the output is bits 3 to 19 of the sum, negated for the imaginary part of `K16[3]` |

All 32 miters (16 indices, forward with a 16-bit and inverse with a 17-bit
output) are proved in 45 s on two cores:

    ok   forward, index  1, K16[1] turned 0, sums split by operand: proved on 4841 AND nodes
    ok   forward, index  2, K16[2] turned 0, sums kept along a + b and b - a: proved on 6244 AND nodes
    split: all 32 miters proved

A direct miter of the real sum at index 1 against the signed-digit sums
was tried first. The SAT solver of yosys found no answer in 10 min, and
neither did ABC in 15 min, which is why the proof is split.

The second part (`make test-banks-products-values`,
`tb/unit/products/kernel_blocks_tb.sv`) covers every value of each term
in simulation. It also runs the lane with a 17-bit output and with
`INVERSE` set, each unit with two lanes and lane 1 taking the parts
swapped. The testbench drives `x` over all 65,536 values with `y` at 0,
-32,768 and 32,767, then `y` in the same way, and then `2^20` random
pairs, with the index stepping through 0 to 15 on every cycle. It reads
the sums `total_re` and `total_im` of each lane two cycles after the
operands and the output one cycle later. Both are compared with the sum of
floored terms from the signed digits of the specification, written afresh
in the testbench. For every index the run then requires each value of `a`
(with `b` at 0) and of `b` (with `a` at 0) for `K16[1]` and `K16[3]`, and
each value of `a + b` and `b - a` for `K16[2]`, that the index can
produce. With the split, a sum that is right for every such value is
right for every pair.

| Item | Each unit lane |
|---|---|
| Pairs driven, outputs compared | 7,340,032 |
| Sums compared (indices other than 0, 4, 8, 12) | 5,505,024 |
| Values of `a` and of `b`, `K16[1]` and `K16[3]` | 65,536 per index, 262,144 per constant |
| Values of `a + b` and of `b - a`, `K16[2]` | 131,071 per index, 524,284 per constant |

No sum and no output differs in any of the six unit lanes:

    kernel_blocks: forward, 16 -> 16 bits, lane 0: 7340032 outputs and 5505024 sums, 0 and 0 mismatches
    ok   K16[1] 15137 a + 6270 b and 15137 b - 6270 a: 262144 of 262144 and 262144 of 262144 operand values
    ok   K16[2] 11585 (a + b) and 11585 (b - a): 524284 of 524284 and 524284 of 524284 operand values
    ok   K16[3] 6270 a + 15137 b and 6270 b - 15137 a: 262144 of 262144 and 262144 of 262144 operand values
    kernel_blocks: complete, 7340032 pairs on 3 units of 2 lanes, every operand value covered

The testbench builds in about 17 s and runs in 12 s. Both parts with
their negative checks take 60 s with `make -j2`, so they are in the test
list. `make test-banks-products-proof-planted` changes the unit in four
copies. The first two change one correction each, and the simulation must
fail on exactly the constants that use it. The other two let a term of a
sum depend on the other operand, and the proof of the split must fail at
exactly the indices of the constants that use the term (forward unit
only):

| Fault in the copy | Part | Failing | Result |
|---|---|---|---|
| `remainder11585` adds the term `16 v[0]` | values | `K16[2]` | 262,142 of 524,284 values pass, 917,344 sum and 161,776 output mismatches (stage E, lane 0) |
| `below6270` tests `v[5:1]` instead of `v[5:0]` | values | `K16[1]`, `K16[3]` | 261,888 of 262,144 values pass, 4,099 sum and 498 output mismatches |
| the real carry takes `below6270(b[9:0] \| a[0])` | split | `K16[1]`, `K16[3]` | refuted at all 8 indices |
| the imaginary remainder of `K16[2]` takes bits 4 to 0 of `a + b` | split | `K16[2]` | refuted at all 4 indices |

    forward, 16 -> 16 bits, lane 0, q 1, operands (-32703, 0): sums expected (-241707, 100125), got (-241707, 100126)
    test-banks-products-values-planted-below: caught on all 12 unit lanes of the constants that use the correction, the others pass
    FAIL forward, index  1, K16[1] turned 0, sums split by operand: fails at x = -31197, y = -31176
    test-banks-products-split-planted-carry: refuted at all 8 indices of the constants that use the term, the others proved

The `below6270` fault moves the sum only where `v mod 1024` is 65, which is 64
operand values per index, and most of those errors vanish in the guard
bits. The testbench compares the sums for that reason, not only the
outputs.

Verilator 5.046 loses the updates to a variable made inside a nested loop
whose inner loop waits on the clock. After the loops the variable holds
its value from before them, at `-O1` to `-O3` (`-O0` is right). A
module of 16 lines shows it, and the first version of this testbench
compiled its check of the pair count as always failing. The testbench
therefore drives every pair from one flat loop. The other testbenches of
the project were not searched for this pattern.

## Not checked

The multiplier form was timed out of context, where it is the slowest
form at 95.4 MHz, and in the whole design, where it holds the worst core
path of seeds 2 and 13 of attempt 12: the shared constant register
drives a lane's multiplier placed across the device (`runs/pnr-full.md`). The bank tests with the truncated products
and the multiplier counts of 16 and 14 are in `runs/bank-revision.md`.
The proof of the split holds the index constant and takes every
flip-flop as a wire. That the lane keeps its three stages aligned while
the index changes every cycle is shown only by simulation.
