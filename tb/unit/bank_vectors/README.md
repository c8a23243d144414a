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
| `clipped_quadrature` | ADC codes | Full-scale quadrature square waves of period 16, the largest first-pass value the ADC can reach |
| `ifft_a1` | Bins | Bins 30, 34, 46 and 50 at full scale with r = 0 (table of section Split first pass) |
| `ifft_a4` | Bins | The sixteen bins of IFFT column n2 = 1 at full scale with r = 0 (review row A4) |
| `restore_gains` | Bins | Bins of 300 RMS stored with q and restored with r = q_max - q, every r from 0 to 7 |
| `zeroed_bins` | ADC codes | A 1,000 LSB tone at bin 40 in 20 LSB noise, bins 39 to 41 masked and bad bins zeroed |
| `odd_hop_tones` | ADC codes | Tones centred on odd and even bins |
| `odd_hop_bins` | Bins | Constant bins at odd and even k |
| `noise_20` | ADC codes | Gaussian noise of 20 LSB RMS |
| `tone_60` | ADC codes | Tones of 60 LSB from 30.5 to 79.5 MHz |
| `rounding_ties` | Bins | Sparse bins at multiples of 2^6 to 2^10, chosen so that 635 kernel, 531 twiddle and 220 second-pass products of the IFFT fall on exact halves |

The signs of the A4 vector are derived in `make_vectors.py`. Each bin
puts one point into column n2 = 1 and none into column 7, so that
`Y[1][3]` overflows (304,243 before its clip) while `Y[1][11]` stays in
range (60,519) and stage E reaches 158,139.

The clipped quadrature case cannot reach the |Y| of 46,318 that the word
width table gives, because the filter output reaches 2047 only where the
two taps of a branch sum to 2^17. Every prototype tap is positive, so the
square waves still give the largest |Y| of their pattern, 38,987. The
forward engine testbench (`make test-banks-engine`) drives the FFT alone
with the full-scale pattern.

## Checks

Every case compares the bins (values, bad flags and tags) and the
samples with the model. The other checks take their rule from the
specification.

| Check | Rule |
|---|---|
| `latency` | The cross-correlation of rebuilt and ADC samples peaks at 192 samples in every channel |
| `floor` | Error power against exact arithmetic at most 0.20 LSB^2 (specification 0.175 replaced, 0.174 split, 0.176 revised) |
| `round-trip` | Settled `c[s] - x[s]` at most 3 LSB, power at most 0.20 LSB^2 |
| `removed` | The zeroed tone is at least 40 dB down after the round trip, and some bins were flagged bad |
| `odd-sign` | The settled bins of a tone centred on a bin vary by at most 1 LSB from hop to hop |
| `steady` | Constant bins give one steady tone, residual at most 0.2 of its amplitude |
| `gains` | Each group's fitted gain equals 2^(1 - q_max) within five standard errors and 0.1 % |
| `bound` | The model's largest \|Y\| stays within 46,320, and each settled column reaches its aligned sum within 3 |
| `vector` | The IFFT vectors give the figures that the specification and the review state |
| `a4` | Samples that take only `z[11 + 16 k2]` stay within 1 LSB of the replaced arithmetic |

Settled means ADC sample 192 onwards, which is rebuilt sample 384 and
later. The `a4` check compares samples `P = 11 mod 16`, because the
overlap-add takes output `i` of a hop only from IFFT outputs `i` and
`i + 64`. Exact arithmetic for the `floor` and `gains` checks is computed
in the runner from the formulas of the specification with floating-point
products and no rounding or clipping.

## Known failures and negative runs

A check that fails on the current RTL is listed in `known_failures.txt`
with the arithmetic it fails under and its cause. A listed check that
passes fails the run until you remove its line.

`make test-banks-vectors-negative-revised` plants nine faults, each of
which must turn its named checks from pass to fail. They are a model
without the odd-hop sign, a rebuilt stream one sample late, a restore
shift one too large, a missing bin mask, the 18-bit clip of E, RTL bins
with the odd-hop sign undone twice, noisy output samples, one sign
changed in a vector and a model that rounds exactly rounded products half down.
The last one is planted only with the present and split arithmetic,
because the truncated products of the revision have no ties. `make test-banks-vectors-rtl-negative` builds a copy
of the synthesis bank that never undoes the odd-hop sign and requires the
odd-hop vectors to fail on it. It runs outside CI, because its edit
follows one line of `rtl/core/synthesis_bank.sv`.
