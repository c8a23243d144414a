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

# Clip counts, rounding ties, reachable |Y| and restore gains

The bank testbenches now count every clip event of the banks, one per
clipped component, at the six clip points of the specification: the
analysis filter output and the stored bin per channel, the IFFT first
pass, twiddle and output per antenna, and the synthesis output per
channel. The runner counts the same events in the model and requires
equal counts, and each case names the points where it must clip and
must clip nowhere else. The synthesis testbench also records the IFFT
outputs, which every case now compares with the model. A new bin case,
`clipped_ifft`, reaches the three IFFT clips, and a new sample case,
`forward_ties`, drives rounding ties from ADC codes. The commands are
those above, run on the RTL of this branch, which is that of commit
774466f:

    make -j2 test-banks-vectors
    make test-banks-vectors BANK_REVISION=split
    make test-banks-vectors BANK_REVISION=present
    make test-banks-vectors-negative
    make -j2 test-banks

| Run | Before | After |
|---|---|---|
| Cases | 13 | 15 |
| Checks, revised arithmetic | 32 passed | 68 passed, 0 failed, 0 known failures |
| Checks, split arithmetic | 12 passed, 20 failed | 31 passed, 37 failed |
| Checks, present arithmetic | 12 passed, 20 failed | 30 passed, 38 failed |
| Planted faults caught, revised arithmetic | 8 of 8 | 15 of 15 |
| Largest first-pass \|Y\| of the clipped quadrature case | 38,987.0 | 38,995.5 |
| Gain allowance for groups restored with r = 7 | about 12.5 % | 0.55 % |

The clip counts of the RTL equal the model's in every case and in every
arithmetic. The runs against the split and present arithmetic fail only
the bit-exact comparisons (9 analysis, 13 or 14 synthesis and 15 IFFT
comparisons), as before. The full run from a clean build folder takes
27 s with `make -j2`, of which the case generator takes 9 s, and the
negative run 5 s. The whole test command (`make -k -j2 test`) passed on
the tree of commit 66f174e in 1,392 s.

    pass  clipped_ifft: clips: clip events first 448, twiddle 160, inverse 120, output 0, clips expected at first, twiddle, inverse
    pass  ifft_a1: clips: clip events first 0, twiddle 64, inverse 0, output 0, clips expected at twiddle
    pass  ifft_a4: clips: clip events first 96, twiddle 64, inverse 0, output 0, clips expected at first, twiddle
    pass  clipped_quadrature: clips: clip events filter 53, store 60, first 0, twiddle 0, inverse 0, output 0, clips expected at filter, store
    pass  noise_20: clips: clip events filter 0, store 0, first 0, twiddle 0, inverse 0, output 0, none expected
    pass  forward_ties: ties: exact halves filter 290, w8 37, general 59, twiddle 54, second 27, requantizer 957, restore 2574, ...
    pass  clipped_quadrature: bound: largest |Y| 38995.5 (from ADC codes at most 38995.5, bound 46320), every settled column within 0.0 of its aligned sum

The A1 vector clips at the twiddle. Its `Y[6][1]` is (60,518, -60,517),
within the first-pass clip, and the rotation by `T*[6]` takes it to
(75,479, -40,344), so the twiddle clips it, and `Y[6][9]` likewise (two
components per frame). The model of the replaced arithmetic clips the
same two outputs (75,479 and -81,900 ahead of the clip), so `Y[6][1]`,
which review row A1 finds 15.8 % off under a clip of `E`, is clipped at
the twiddle in either arithmetic. The A4 vector clips 24 first-pass and
16 twiddle components per antenna in both arithmetics.

## Clip counts

The probes take the values ahead of each clip in the RTL at the cycle
when they belong to a frame or a sweep. A copy of the testbenches whose
filter and first-pass probes were one cycle early gave different counts
from the model in five cases (for example `first: testbench [63, 128, 63,
191], model [64, 128, 64, 192]`), so the qualification matters and the
check sees it (`make test-banks-vectors-clip-negative`, 43 s, outside
CI). The planted faults `missed-clip` (one clip fewer in
`ifft_a4`) and `spurious-clip` (one clip added in `noise_20`) are caught.
The synthesis output clip cannot fire, because the largest column of
`|g|`, 229,211, gives at most 895 LSB from an 18-bit IFFT output, so its
count is zero in every case by design.

## Rounding ties

`forward_ties` frees the filter outputs of hops 3, 7, 11 and 15, which
each read four sample blocks that no other of them reads. Its generator
climbs to exact halves of the truncated FFT products with filter outputs
at multiples of 512, and picks each sample pair so that the filter output
has that value, on a filter tie where one exists. Every rounding point of
the analysis bank is reached from ADC codes: the filter (290), the W8
lane (37), the general lane (59, every constant but `K16[0]` and
`K16[4]`, so the multiplier form of the products by 6270 and 11585 as
well), the twiddle (54) and the second pass (27), and the stored bins
(957). The restore rounds 2,574 ties of both signs in this case, and it
can tie only for r >= 3. The IFFT products tie by chance in sample cases
(`zeroed_bins`, `noise_20`, `tone_60`, 1 to 4 each) and from the
`rounding_ties` bins 380 to 554 times each. The overlap-add rounding by
25 bits has no tie in any case. A tie there needs 25 exact low bits of a
sum of four tap products of IFFT outputs, which no vector steers, and the
chance is about one in 2^25 outputs against 163,000 in a run.

Three planted faults show that the ties are seen. A model that rounds
every exact rounding half down fails the analysis and synthesis
comparisons of `forward_ties` (613 bins and 142 samples differ), which
the old rounding-tie case could not show with the revised arithmetic. A
model whose truncated products round exact halves up, as exact rounding
would, fails `forward_ties: analysis` (15 bins) and `rounding_ties:
synthesis` (3 samples), so the truncated products give a different value
at some ties and the RTL matches the specification there. ADC codes one
LSB higher leave the filter no tie and fail the `ties` check.

## Reachable first-pass |Y|

The word width table gives |Y| = 46,318.3 for the clipped quadrature
pattern with every filter output at 2047. From ADC codes that is not
reachable, because `|u[n]|` is at most `rnd(2048 (h[n] + h[n + 128]), 17)`
and the branch sum of the taps reaches 2^17 in two of the 128 branches.
A first-pass output is at most sqrt(2) times its column's sum of `|u|`,
and the best columns (n2 = 0 and 7) sum to 27,574, so the largest |Y| is
38,995.5. Codes held at -2048 reach it at k1 = 0, where every point has
`u_H = u_V` and no product is rounded. The case now holds antenna 3 at
-2048, and the `bound` check requires the largest |Y| to equal the value
derived from the taps within 0.5. With antenna 3 held at +2047 instead
(plant `positive-hold`) it reaches 38,977 and fails.

## Restore gains

The old check fitted the group gains at the 12-bit bank output. There a
group restored with r = 7 gives 1/128 of the loudest group's level, the
output rounding left its gain a standard error of up to 2.5 %, and five
standard errors allowed about 12.5 %. The check now fits each group at
the IFFT output, which has 18 bits and takes each hop's bins alone. The
standard error there is at most 0.09 %, and it comes mostly from the
restore's own rounding (error variance 1/12 on components of 300/32 =
9.4 RMS over 1,024 components gives 0.096 %), so it cannot be made much
tighter without louder or longer cases. Five standard errors and 0.1 %
allow 0.55 %, and the largest deviation measured is 0.09 %. One gain per
channel is also fitted at the bank output, within 0.02 %. A 2 % gain
error in the groups restored with r = 7 (plant `quiet-gain`) fails the
new check, and the old check passed it (group gains 0.9936 to 1.0198).

## Not checked

The negative run was repeated only with the revised arithmetic. With the
split and present arithmetic the revised RTL fails the comparisons that
the planted faults need, and the replaced RTL of commit ae60b2d was not
rebuilt with the new testbenches. The clip probes and the IFFT record
follow the internal names of `rtl/core/analysis_bank.sv`,
`rtl/core/synthesis_bank.sv` and `rtl/core/fft_engine.sv`, so a renamed
signal stops the testbench build, and a retimed stage shows as a count
that differs from the model. The overlap-add rounding is not driven at a
tie.
