# Revised bank arithmetic in the model

The split first pass and the truncated products (`doc/spec.rst`, section
Revised bank arithmetic) were written into the reference model before any
RTL, behind the `revision` argument of `analyse` and `synthesise`. This
record gives the round trip of the revised arithmetic against today's and
against exact arithmetic, with the committed coefficients. You repeat it
with

    /usr/bin/python3 model/measure_bank_arithmetic.py --hops 2048 --seed 5
    /usr/bin/python3 model/measure_bank_arithmetic.py --hops 2048 --seed 6
    /usr/bin/python3 model/measure_bank_arithmetic.py --hops 2048 --seed 6 --amplitude 30

Each run takes about two minutes. The bank settings are `q = 1`, `r = 0`
and no bin zeroed. The tones are 32 frequencies from 30.37 to 79.59 MHz,
eight at a time (one per channel) with random phases, 2,048 hops each.
The gain of each tone is taken against the exact output of the same
input, and the alias level from the output minus the input at the 63
alias frequencies, so that the spurs of the rounded input drop out. A
four-term Blackman-Harris window keeps the leakage of the tone itself
below the levels measured. The noise input is Gaussian, 20 LSB RMS.

## Results

Seed 5, amplitude 60:

    arithmetic          ripple dB  alias dB  error mean  error power   in band  floor dBFS
    exact                  0.0000     -76.0
    present                0.0045     -65.6      0.0051       0.1747    0.0972       -70.8
    split first pass       0.0053     -66.1      0.0059       0.1739    0.0968       -70.8
    revised                0.0075     -64.9      0.0056       0.1763    0.0979       -70.8

Seed 6, amplitude 60:

    exact                  0.0000     -75.9
    present                0.0029     -66.8      0.0047       0.1749    0.0976       -70.8
    split first pass       0.0028     -65.8      0.0049       0.1739    0.0968       -70.8
    revised                0.0056     -66.1      0.0055       0.1763    0.0980       -70.7

Seed 6, amplitude 30:

    exact                  0.0000     -75.9
    present                0.0099     -54.6      0.0047       0.1749    0.0976       -70.8
    split first pass       0.0107     -54.4      0.0049       0.1739    0.0968       -70.8
    revised                0.0146     -54.1      0.0055       0.1763    0.0980       -70.7

"Split first pass" is the revision with exactly rounded products
(`Revision(truncate=False)`), and "revised" the whole revision. Against
the figures that the specification states today:

| Figure | Specification | Present | Revised |
|---|---|---|---|
| Round-trip ripple, 30 to 80 MHz | 0.0046 dB (exact arithmetic) | 0.0029 to 0.0045 dB | 0.0056 to 0.0075 dB |
| Alias level, 30 to 80 MHz | -75.3 dB (exact arithmetic) | -65.6 to -66.8 dB | -64.9 to -66.1 dB |
| Error power against exact arithmetic | none stated | 0.1747 to 0.1749 LSB^2 | 0.1763 LSB^2 |
| Noise floor, full-scale sine | none stated | -70.78 dB | -70.75 dB |

The noise floor moves by 0.03 dB. The split first pass alone lowers the
error power by 0.001 LSB^2, and the truncated products then add 0.0024
LSB^2.

The ripple and alias figures measured with integer arithmetic are set by
rounding, not by the filters. Tone-correlated rounding errors of a few
hundredths of an LSB move the gain of a 60 LSB tone by a few thousandths
of a dB and leave spurs near -66 dB at the alias frequencies. Halving the
tone to 30 LSB raises the ripple about threefold and the alias level by
about 12 dB in every arithmetic. At amplitude 60, the largest tone that the
round-trip test allows, the revision adds 0.0027 to 0.0030 dB of ripple,
and its ripple is above the 0.0046 dB that the specification states for
exact arithmetic, while today's arithmetic stays just below it. The split
first pass alone does not change the ripple beyond the spread between
seeds, so the increase comes from the truncation. Small data break the
assumption behind the bias constants: a term `floor(v / 2^k)` with
`|v| < 2^k` is 0 or -1 by the sign of `v`, so its error follows the
signal instead of averaging out.

## Filter-bank figures of the specification

The exact rows above (ripple near 0.0000 dB, alias -75.9 and -76.0 dB)
disagree with the 0.0046 dB and -75.3 dB of `coeffs/figures.py`. The
round-trip response of that script has its taps at delays 0 to 447, but
the output can depend on inputs up to 63 samples after its main-tap
position minus 192, that is at delays -63 to -1 in its frame. Those
indices wrap to the end of its array (delays 385 to 447), so the 63 small
taps (up to 6.2e-4) are placed at the wrong delay. The impulse response
of the model's exact chain equals the script's weights once the wrapped
taps are moved back (largest difference 2.2e-16), and with them at the
right delay the exact figures are a ripple of 0.00005 dB and an alias
level of -75.9 dB. The stated figures are thus larger than the true
ones. `coeffs/figures.py` now stores the round-trip taps from delay -64
and stops if a tap would fall before it, and it gives 0.00005 dB and
-75.9 dB, which the Filter banks table of the specification now states.

## Checks

`make test-model` runs the unit tests of the revision
(`model/tests/test_bank_revision.py`, 15 tests) with the rest of the
model tests. They compare the vectorized first pass with a step-by-step
reference written from the specification, the kernel products with the
term table and bias constants, and give:

    forward first pass: split step 19767, |Y| 46318.3
    16-bit clip: Y[1] is 0.158 off, Y (60518-60518j)
    300 in-range vectors, largest split component 33873
    present round trip: max 1 LSB, rms 0.314 LSB
    revised round trip: max 1 LSB, rms 0.320 LSB

`make test-model-revision-planted` alters four lines in copies of
`revised.py` (a 16-bit clip ahead of the general lane, the bias rounded
to nearest, the stage E sign on the wrong operand, a truncated restore)
and requires a failing test for each:

    unchanged copy: 15 passed in 1.44s
    PASS 16-bit clip ahead of the general lane: 3 failed, 12 passed in 1.76s
    PASS bias rounded to nearest: 5 failed, 10 passed in 0.97s
    PASS stage E sign on the first operand: 9 failed, 6 passed in 0.54s
    PASS restore truncated: 1 failed, 14 passed in 0.99s
    4 of 4 planted faults caught

## Not checked

No RTL of the revision exists, so its area, timing and bank tests are
not known, and the latency of the extra kernel stage is not confirmed
against the hop rings. The A1 vector of the design review is written
down with every component at full scale, which gives a largest `Y`
of 60,518 and an operand of 79,069. The bins "near full scale" that gave
64,499 and 79,070 are not recorded, so those two figures were not
reproduced. The random in-range IFFT vectors reached only 33,873 in the
clipped operand, so the margin up to 92,680 rests on the argument in the
specification and the A1 vector. The noise figures assume data uniform
in their low bits, which small signals do not meet.

## Rerun with the RTL's arithmetic

The three measurements were run again at commit ec59523, with the model as
the RTL now has it: the inverse E and G words at 19 bits without a clip
(review row A4) and the forward general lane's products from two
multipliers (row A5). Every figure of the three tables above came out the
same to the printed digit, as expected, since the A4 clip never fired on
these inputs and row A5 leaves the products bit-exact. Seed 6, amplitude 60:

    arithmetic          ripple dB  alias dB  error mean  error power   in band  floor dBFS
    exact                  0.0000     -75.9
    present                0.0029     -66.8      0.0047       0.1749    0.0976       -70.8
    split first pass       0.0028     -65.8      0.0049       0.1739    0.0968       -70.8
    revised                0.0056     -66.1      0.0055       0.1763    0.0980       -70.7
