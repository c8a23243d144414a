# Bank vectors

The bank vectors drive the analysis and synthesis bank testbenches of
`tb/unit/analysis` and `tb/unit/synthesis` with cases chosen from the
specification (`doc/spec.rst`, sections Polyphase analysis, Synthesis bank
and Revised bank arithmetic) and compare every bin and every rebuilt sample
with the reference model, bit for bit. A sample case goes through the
analysis bank, and the bins that the RTL gives are zeroed where they are
flagged bad or masked and then go through the synthesis bank, so it is a
round trip through both RTL banks. A bin case drives the synthesis bank
alone. All eight channels (four lanes of each group) carry their own data,
and some cases insert idle cycles between valid items.

You run the vectors with

    make test-banks-vectors BANK_REVISION=revised

`BANK_REVISION` selects the model arithmetic. `revised` (the default) is
the revised bank arithmetic, with the split first pass and the truncated
products, `split` is the split first pass with exactly rounded products,
and `present` is the replaced arithmetic with two general kernel lanes
(the model's `revision=None`). CI runs the arithmetic that the bank RTL
implements, named by `BANK_RTL_ARITHMETIC` in `mk/bank_vectors.mk`
(`revised`). The cases in
`tests/cases/bank_vectors` are written by `make_vectors.py`, and the target
first checks that they are what the generator writes. After you change
the generator, you run it with no arguments to rewrite the cases.

## Cases

| Case | Input | What it drives |
|---|---|---|
| `fullscale_held` | ADC codes | +2047 or -2048 held on every sample, the filter clip and the 20-bit FFT bound at bin 0, shift fields 0, 9 and 15 |
| `fullscale_alternating` | ADC codes | Full-scale square waves of periods 2 to 128 samples |
| `fullscale_random` | ADC codes | Random full-scale signs, every bin of channel 0 clipped or flagged at q = 1 |
| `clipped_quadrature` | ADC codes | Full-scale quadrature square waves of period 16, and -2048 held on antenna 3, the largest first-pass \|Y\| that ADC codes reach |
| `ifft_a1` | Bins | Bins 30, 34, 46 and 50 at full scale with r = 0 (table of section Split first pass) |
| `ifft_a4` | Bins | The sixteen bins of IFFT column n2 = 1 at full scale with r = 0 (review row A4) |
| `clipped_ifft` | Bins | Every bin at full scale with r = 0, the first-pass, twiddle and output clips of the IFFT |
| `restore_gains` | Bins | Bins of 300 RMS stored with q and restored with r = q_max - q, every r from 0 to 7 |
| `zeroed_bins` | ADC codes | A 1,000 LSB tone at bin 40 in 20 LSB noise, bins 39 to 41 masked and bad bins zeroed |
| `odd_hop_tones` | ADC codes | Tones centred on odd and even bins |
| `odd_hop_bins` | Bins | Constant bins at odd and even k |
| `noise_20` | ADC codes | Gaussian noise of 20 LSB RMS |
| `tone_60` | ADC codes | Tones of 60 LSB from 30.5 to 79.5 MHz |
| `rounding_ties` | Bins | Sparse bins at multiples of 2^6 to 2^10, chosen so that 635 kernel, 531 twiddle and 220 second-pass products of the replaced IFFT fall on exact halves |
| `forward_ties` | ADC codes | Exact halves at the filter and in every truncated product of the FFT, every q and r |

The signs of the A4 vector are derived in `make_vectors.py`. Each bin
puts one point into column n2 = 1 and none into column 7, so that
`Y[1][3]` overflows (304,243 before its clip) while `Y[1][11]` stays in
range (60,519) and stage E reaches 158,139.

The clipped quadrature case cannot reach the |Y| of 46,318 that the word
width table gives, because the filter output reaches 2047 only where the
two taps of a branch sum to 2^17, which holds for two of the 128 branches.
Every prototype tap is positive, so the largest |u[n]| that a code gives is
`rnd(2048 (h[n] + h[n + 128]), 17)`, from -2048 on both samples, and
+2047 gives up to 1 LSB less. A first-pass output sums the 16 points of
one column `n2`, so |Y| is at most sqrt(2) times the column's sum of
|u|. The columns n2 = 0 and 7 have the largest sum, 27,574, and the bound
is reached at k1 = 0 when every point has u_H = u_V = -|u|, which codes
held at -2048 give. The largest |Y| from ADC codes is therefore
sqrt(2) 27,574 = 38,995.5, 84.2 % of the table's bound. Antenna 3 of the
case reaches it. The square waves of the other antennas align at k1 = 8,
where half of the codes are +2047, and give 38,987. The forward engine
testbench (`make test-banks-engine`) drives the FFT alone with the
full-scale pattern.

The `forward_ties` case takes hops 3, 7, 11 and 15, which each read four
blocks of 64 samples that no other of them reads, so their filter outputs
are free. The generator climbs towards exact halves of the truncated
products with filter outputs at multiples of 512, and then picks each
sample pair `(X[n], X[n + 128])` so that the filter output is that value,
on a rounding tie of the filter where such a pair exists. It finds exact
halves in 290 filter outputs and in 37 W8 lane, 59 general lane (every
constant but K16[0] and K16[4]), 54 twiddle and 27 second-pass product
parts, and the stored bins and the restore round 957 and 2,574 ties.

## Checks

Every case compares the bins (values, bad flags and tags), the IFFT
outputs (check `ifft`) and the samples with the model, and counts the
clip events of both banks (check `clips`). The other checks take their
rule from the specification.

| Check | Rule |
|---|---|
| `latency` | The cross-correlation of rebuilt and ADC samples peaks at 192 samples in every channel |
| `floor` | Error power against exact arithmetic at most 0.20 LSB^2 (specification 0.175 replaced, 0.174 split, 0.176 revised) |
| `round-trip` | Settled `c[s] - x[s]` at most 3 LSB, power at most 0.20 LSB^2 |
| `removed` | The zeroed tone is at least 40 dB down after the round trip, and some bins were flagged bad |
| `odd-sign` | The settled bins of a tone centred on a bin vary by at most 1 LSB from hop to hop |
| `steady` | Constant bins give one steady tone, residual at most 0.2 of its amplitude |
| `gains` | Each group's gain fitted at the IFFT output, and each channel's gain fitted at the bank output, equals 2^(1 - q_max) within five standard errors and 0.1 % |
| `bound` | The model's largest \|Y\| stays within 46,320, each settled column reaches its aligned sum within 3, and the largest \|Y\| is the 38,995.5 that ADC codes allow, within 0.5 |
| `ties` | Every rounding point that the case names rounds at least one exact half |
| `vector` | The IFFT vectors give the figures that the specification and the review state |
| `a4` | Samples that take only `z[11 + 16 k2]` stay within 1 LSB of the replaced arithmetic |

Settled means ADC sample 192 onwards, which is rebuilt sample 384 and
later. The `a4` check compares samples `P = 11 mod 16`, because the
overlap-add takes output `i` of a hop only from IFFT outputs `i` and
`i + 64`. Exact arithmetic for the `floor` and `gains` checks is computed
in the runner from the formulas of the specification with floating-point
products and no rounding or clipping.

The `gains` check fits each group at the IFFT output, because the IFFT
output of a hop takes that hop's bins alone and has 18 bits. At the
12-bit bank output a group restored with r = 7 gives about 1/128 of the
loudest group's level, and the output rounding left its fitted gain a
standard error of 2.5 %. At the IFFT output the standard error is at most
0.09 %, and most of it is the restore's own rounding: a restored component
of 300/32 = 9.4 RMS carries an error of variance 1/12, so over the 1,024
components of a group the gain has a standard error of
sqrt(1/12) / (9.4 sqrt(1024)) = 0.096 %. Five standard errors and 0.1 %
then allow 0.55 %.

### Clip points

The testbenches count every clip event of the banks, one per clipped
component, and write the counts to the file that `+clips=FILE` names.
The runner counts the same events in the model from the values ahead of
each clip. The counts must agree per channel or antenna, and a case must
clip at the points that its `clips` line names and nowhere else.

| Point | Clip | Counted per | Probe |
|---|---|---|---|
| `filter` | Analysis filter output, 2047 | Channel | Products of the branch sums, three edges after the sweep reads its taps |
| `store` | Stored bin, 2047 | Channel | Rounded bin one stage ahead of the output register |
| `first` | IFFT first pass `Y`, 65,535 | Antenna | Stage E output, one edge after the twiddle table index |
| `twiddle` | IFFT twiddle `Y'`, 65,535 | Antenna | Rounded twiddle products, four edges after the table index |
| `inverse` | IFFT output `z`, 131,071 | Antenna | Stage H output, kept when the output register is valid |
| `output` | Synthesis output, 2047 | Channel | Pair sums one stage ahead of the output register |

The synthesis output clip cannot fire. Its largest column of `|g|` is
229,211, so an 18-bit IFFT output gives at most
`229,211 x 131,071 / 2^25 = 895` LSB.

### Rounding ties

A tie is a value exactly half an output LSB above a multiple before its
rounding, and for a truncated product it is the exact product. The
`ties` check counts them per rounding point from the model (`ties.py`),
and the bit-exact comparisons check the RTL at each of them.

| Point | Rounding | Reached from ADC codes |
|---|---|---|
| `filter` | `rnd( , 17)` of the branch sum | Yes, `forward_ties` |
| `w8`, `general`, `twiddle`, `second` | Truncated FFT products | Yes, `forward_ties` |
| `requantizer` | `rnd(v, q + 1)` | Yes, every sample case |
| `restore` | `rnd(s b 2^(7 - r), 5)` | Yes for r >= 3, never for r <= 2, where the product is exact |
| `inverse-w8` to `inverse-second` | Truncated IFFT products | Yes by chance (`zeroed_bins`, `noise_20`, `tone_60`), and 380 to 554 each in `rounding_ties` from bins |
| `output` | `rnd( , 25)` of the overlap-add | No vector reaches one |

The overlap-add tie needs the 25 low bits of a sum of four tap products
to equal 2^24 exactly. The sum can take that value, but the IFFT outputs
come out of truncated products that no vector steers to that precision,
so a tie turns up only by chance, about one in 2^25 outputs, against the
roughly 163,000 outputs of a run.

## Known failures and negative runs

A check that fails on the current RTL is listed in `known_failures.txt`
with the arithmetic it fails under and its cause. A listed check that
passes fails the run until you remove its line.

`make test-banks-vectors-negative-revised` plants fifteen faults, each of
which must turn its named checks from pass to fail. They are a model
without the odd-hop sign, a rebuilt stream one sample late, a restore
shift one too large, testbench bins of the groups restored with r = 7
raised by 2 %, a missing bin mask, the 18-bit clip of E, RTL bins with the
odd-hop sign undone twice, noisy output samples, one sign changed in a
vector, a model that rounds every exact rounding half down, a model whose
truncated products round exact halves up, ADC codes one LSB higher, which
leaves the filter no tie, antenna 3 of the clipped quadrature held at
+2047, one clip missing from a count and one clip added. The exact-halves
fault is planted only with the revised arithmetic, because the others have
no truncated products. `make test-banks-vectors-rtl-negative` builds a copy
of the synthesis bank that never undoes the odd-hop sign and requires the
odd-hop vectors to fail on it. It runs outside CI, because its edit
follows one line of `rtl/core/synthesis_bank.sv`.
`make test-banks-vectors-clip-negative` builds copies of both testbenches
whose filter and first-pass clip probes look one edge early, and requires
the clip counts of `clipped_ifft` and `fullscale_held` to differ from the
model. It also runs outside CI, because its edits follow the probe lines.
