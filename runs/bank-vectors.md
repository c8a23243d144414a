# Bank vectors on the bank RTL

The bank vectors (`tb/unit/bank_vectors`, cases in `tests/cases/bank_vectors`)
were run through the analysis and synthesis bank testbenches twice: on
the RTL of commit ae60b2d, which implements the replaced arithmetic with
two general kernel lanes, and on the RTL of commit fa3f3b3, which
implements the revised bank arithmetic (split first pass, no clip of E,
truncated kernel and twiddle products). Each RTL was compared with the
model's present, split and revised arithmetic. You repeat the runs with

    make test-banks-vectors BANK_REVISION=revised
    make test-banks-vectors BANK_REVISION=split
    make test-banks-vectors BANK_REVISION=present
    make test-banks-vectors-negative-revised
    make test-banks-vectors-rtl-negative

## Results

Every check passes when the model arithmetic matches the RTL (32 of 32).
The bit-exact comparisons fail against every other arithmetic, and the
checks that take their rule from the specification alone pass in all
runs.

| RTL | Model arithmetic | Passed | Failed |
|---|---|---|---|
| ae60b2d (replaced) | present | 32 | 0 |
| ae60b2d (replaced) | split | 11 | 21 |
| ae60b2d (replaced) | revised | 11 | 21 |
| fa3f3b3 (revised) | revised | 32 | 0 |
| fa3f3b3 (revised) | split | 12 | 20 |
| fa3f3b3 (revised) | present | 12 | 20 |

The RTL of commit f26d306, an earlier state of the revised banks, gave
the same counts. The revised RTL fails one check fewer against the other arithmetics
because its output of the A4 vector happens to equal theirs. The failing
checks of the mismatched runs are the analysis comparisons of the eight
sample cases (66 to 2,921 bins differ) and the synthesis comparisons of
the thirteen cases (1 to 306 samples differ). No line is listed in
`tb/unit/bank_vectors/known_failures.txt`.

The target takes 29 s from a clean build folder with `make -j2`, most of
it the Verilator build of the two testbenches that `make test-banks`
shares, and under 2 s once they are built, so CI runs it. The figures of
the revised RTL against the revised arithmetic:

    pass  noise_20: latency: rebuilt samples follow the ADC samples by 192 in every channel
    pass  noise_20: floor: error power against exact arithmetic 0.176 LSB^2 (specification 0.176, limit 0.2)
    pass  tone_60: round-trip: c[s] - x[s] at most 1 LSB, power 0.101 LSB^2
    pass  zeroed_bins: removed: tone -74.6 dB after zeroing at worst, 104 bins flagged bad and zeroed
    pass  ifft_a4: a4: samples P = 11 mod 16, made of z[11 + 16 k2] only, within 0 LSB of the replaced arithmetic
    pass  clipped_quadrature: bound: largest |Y| 38987.0 (bound 46320), every settled column within 0.0 of its aligned sum
    pass  odd_hop_tones: odd-sign: settled bins of each tone vary by 0 (bin 23), 0 (bin 41), ... 0 (bin 1)
    pass  odd_hop_bins: steady: residual after one tone 0.075 (bin 23), 0.033 (bin 41), ... 0.023 (bin 1)

On the replaced RTL the noise floor was 0.175 LSB^2 and the round-trip
error power 0.094 LSB^2. The restore gains, fitted per group against
exact arithmetic, stay within 3 % of 2^(1 - q_max) for the groups restored
with r = 7, whose standard error is up to 2.5 % because they give 1/128 of
the output, and within 0.02 % where q_max is 1.

The whole test command (`make -k -j2 test`) passed on the tree of
commit b7f177e, the vectors on the revised RTL included, in 1,594 s.

## Negative runs

The negative run plants nine faults, and each turns its named checks from
pass to fail. On the replaced RTL with the present arithmetic all nine
were caught (`9 of 9 planted faults caught`). On the revised RTL with the
revised arithmetic eight were planted and caught (`8 of 8`), because the
rounding-tie fault applies to exactly rounded products only.

    negative: model-sign caught by odd_hop_tones: analysis, odd_hop_bins: synthesis
    negative: late-sample caught by noise_20: latency, noise_20: floor
    negative: restore-shift caught by restore_gains: gains
    negative: unmasked-bins caught by zeroed_bins: removed
    negative: split-clip caught by ifft_a4: a4
    negative: rtl-sign caught by odd_hop_tones: odd-sign, odd_hop_bins: steady
    negative: noisy-output caught by tone_60: round-trip
    negative: vector-sign caught by ifft_a1: vector, clipped_quadrature: bound
    negative: half-down caught by rounding_ties: synthesis

The 18-bit clip of E in the model (plant `split-clip`) moves the samples
that take only `z[11 + 16 k2]` by 127 LSB, so the `a4` check would catch a
revised bank that kept the clip. A synthesis bank copy whose odd-hop sign
is never undone fails the synthesis comparison of both odd-hop cases and
the steady-tone check on both RTL versions
(`make test-banks-vectors-rtl-negative`, 13 s). A changed sample in a
committed case makes `test-banks-vectors-cases` fail against its
generator. A testbench binary that does not exist fails its check.

## Not checked

The clipped quadrature case reaches |Y| = 38,987 and not the 46,318 of
the word width table, because the filter output cannot be at full scale
on every point. The testbenches give no clip count, so the absence of a
clip on the A1 vector is seen only through the bit-exact output. The
rounding-tie case was chosen for the replaced IFFT (635 kernel, 531
twiddle and 220 second-pass products on exact halves), and the revised
IFFT has no ties in its truncated products. The analysis bank is driven
only from ADC codes, so no forward vector puts products on exact halves.
