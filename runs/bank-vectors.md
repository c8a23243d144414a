# Bank vectors on today's bank RTL

The bank vectors (`tb/unit/bank_vectors`, cases in `tests/cases/bank_vectors`)
were run through the analysis and synthesis bank testbenches of today's
RTL, once against the model's present arithmetic and once against its
revised arithmetic. You repeat the runs with

    make test-banks-vectors BANK_REVISION=present
    make test-banks-vectors BANK_REVISION=revised
    make test-banks-vectors-negative-present
    make test-banks-vectors-rtl-negative

## Present arithmetic

Every check passes (32 passed, 0 failed, 0 known failures). The target
takes 22 s from a clean build folder with `make -j2`, most of it the
Verilator build of the two testbenches that `make test-banks` shares, and
about 1.5 s once they are built, so it runs in CI as
`test-banks-vectors-present`. The figures of the checks:

    pass  noise_20: latency: rebuilt samples follow the ADC samples by 192 in every channel
    pass  noise_20: floor: error power against exact arithmetic 0.175 LSB^2 (specification 0.175, limit 0.2)
    pass  tone_60: round-trip: c[s] - x[s] at most 1 LSB, power 0.094 LSB^2
    pass  zeroed_bins: removed: tone -74.5 dB after zeroing at worst, 104 bins flagged bad and zeroed
    pass  ifft_a1: vector: today's first pass antenna 0: Y 60518, E 79069; ...
    pass  ifft_a4: vector: today's first pass antenna 0: Y[1][3] 304243, Y[1][11] 60519, E 158139; ...
    pass  clipped_quadrature: bound: largest |Y| 38987.0 (bound 46320), every settled column within 0.0 of its aligned sum
    pass  odd_hop_tones: odd-sign: settled bins of each tone vary by 0 (bin 23), 0 (bin 41), ... 1 (bin 31), ...
    pass  odd_hop_bins: steady: residual after one tone 0.075 (bin 23), 0.033 (bin 41), ... 0.023 (bin 1)

The restore gains, fitted per group against exact arithmetic, stay within
2.5 % of 2^(1 - q_max) for the groups restored with r = 7 (standard error
up to 2.5 %, because those groups contribute 1/128 of the output) and
within 0.02 % where q_max is 1.

## Revised arithmetic

Against the revised model, today's RTL fails every bit-exact comparison
(21 of 32 checks), as expected while the RTL implements the present
arithmetic. The checks that take their rule from the specification alone
still pass, because they hold for both arithmetics. The A4 vector also
differs in 32 samples, because the revised model of this commit clips E
at 18 bits.

| Case | Present | Revised |
|---|---|---|
| Analysis bins, 8 sample cases | 8 pass | 8 fail (66 to 2,921 bins differ) |
| Synthesis samples, 13 cases | 13 pass | 13 fail (1 to 306 samples differ) |
| Latency, floor, round trip, removed, odd sign, steady, gains | 7 pass | 7 pass |
| Bound, vector (A1 and A4), a4 | 4 pass | 4 pass |

No line is listed in `tb/unit/bank_vectors/known_failures.txt`. The
`a4` check passes on today's RTL under both settings, since it compares
with today's arithmetic. A revised bank that keeps the 18-bit clip of E
will fail it, because the revised model with that clip moves the samples
built only from `z[11 + 16 k2]` by up to 127 LSB.

## Negative runs

The negative run plants nine faults, and each turns its named checks from
pass to fail (`9 of 9 planted faults caught`):

    negative: model-sign caught by odd_hop_tones: analysis, odd_hop_bins: synthesis
    negative: late-sample caught by noise_20: latency, noise_20: floor
    negative: restore-shift caught by restore_gains: gains
    negative: unmasked-bins caught by zeroed_bins: removed
    negative: split-clip caught by ifft_a4: a4
    negative: rtl-sign caught by odd_hop_tones: odd-sign, odd_hop_bins: steady
    negative: noisy-output caught by tone_60: round-trip
    negative: vector-sign caught by ifft_a1: vector, clipped_quadrature: bound
    negative: half-down caught by rounding_ties: synthesis

A synthesis bank copy whose odd-hop sign is never undone fails the
synthesis comparison of both odd-hop cases and the steady-tone check
(`make test-banks-vectors-rtl-negative`, 13 s). A changed sample in a
committed case makes `test-banks-vectors-cases` fail against its
generator. A testbench binary that does not exist fails its check.

## Not checked

The clipped quadrature case reaches |Y| = 38,987 and not the 46,318 of
the word width table, because the filter output cannot be at full scale
on every point. The testbenches give no clip count, so the absence of a
clip on the A1 vector is seen only through the bit-exact output. The
revised run used today's RTL, and the negative run under the revised
arithmetic was not repeated on a passing revised bank.
