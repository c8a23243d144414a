# Station reference model

`station_model` is the bit-exact Python model of the station. This page
covers the signal chain of the core, from the window samples to the beam
sums, and the coefficient tables it reads. The trigger, event, packet,
protocol and time-base models in the same package are described in
`EVENTS.md`.

Every step uses integer numpy (int64) and the rounding and clipping rules of
the specification, so you can compare any checkpoint with the RTL bit for
bit. Put `model` on the Python path:

```
PYTHONPATH=model python3 model/selfcheck.py
```

## Running windows

A `CoreModel` stands for the core from one reset. Its analysis, synthesis,
Hilbert and delay histories start at zero and then carry over from window
to window exactly as a pipeline that sees the concatenated core stream.

```python
from station_model.chain import CoreModel
from station_model.settings import Settings

core = CoreModel(Settings())
core.write_register(0x053, 0)            # BROADBAND_COUNT
result = core.process_window(tag, samples)
```

`samples` is an int array of 8 channels by `W` samples. `W` is 4,096 in
the prototype, and any multiple of 64 works for short test windows. A
window continues the run only when its tag is the previous tag plus the
previous window's length. Every other window, and the first, starts a new
run. The settling offsets count from the run start and do not change with
`W`.

The envelopes of a window's last 15 items need the next window's cleaned
samples. `process_window` returns them computed with zeros in their place
and marked unsettled. When the next window continues the run, the model
rewrites those items of the previous `WindowResult` in place (`hilbert_q`,
`envelopes`, `antenna_sums`, `beams` and both settled flags), so keep the
result object and read it again after the next call. A window that starts a
new run leaves them unsettled. The last 15 beam items are recomputed with
the delays that the window ran with.

Settings are applied at window boundaries. A register write therefore
belongs between two calls of `process_window`, and the testbench must write
the RTL's settings at a matching point.

| Method | Effect |
|---|---|
| `process_window(tag, samples)` | Runs one window and returns a `WindowResult` |
| `write_register(index, value)` | Core block write, with the clear command |
| `read_register(index)` | Setting, `WINDOWS`, `RUNS`, `RFI_FRAMES`, `FLAG_COUNT` or `INTEGRATED`, else `None` |
| `clear_counters()` | Same as the clear command |

## Window result

Bin arrays are indexed (channel, hop, bin) and sample arrays (channel,
item). Item `n` of a sample array is synthesis output `P = run_offset + n`,
which is run sample `s = run_offset + n - 192`. Channels `2a` and `2a+1`
are the H and V polarizations of antenna `a`.

| Field | Shape | Contents |
|---|---|---|
| `tag`, `run_offset`, `new_run`, `length` | | Window tag, first sample of the window from the run start, run start flag, `W` |
| `hops`, `hop_settled` | H | Run hop index `m` of each hop, settled when `m >= 3` |
| `bins_re`, `bins_im`, `bins_bad` | 8 × H × 64 | Requantized bins and bad flags |
| `clean_re`, `clean_im`, `zero` | 8 × H × 64 | Bins after the flagger and the zero decisions |
| `frames`, `frame_flags` | | `Frame` records of every frame that ended in the window, and a dict from (channel, frame) to the flag |
| `sample_index` | W | Run sample `s` of each item |
| `cleaned`, `clean_settled` | 8 × W, W | Cleaned samples `c[s]`, settled for `s >= 192` |
| `hilbert_q`, `envelopes`, `envelope_settled` | 8 × W, W | Hilbert output `Q`, envelope `e` |
| `antenna_sums` | 4 × W | `E_a` |
| `beams`, `beam_settled` | 8 × W | `S_b` and its settled flag per beam |
| `flag_count`, `integrated`, `rfi_frames` | | Counters after the window |

The step checkpoints are in `result.analysis` (`u`, `first_products`, `y`,
`y_twiddled`, `second_products`, `z`, `two`, `re`, `im`, `bad`),
`result.flagger` (`power`, `median`, `outlier`, `broadband`, `zero`, `re`,
`im`, `frames`) and `result.synthesis` (`zs`, `first_products`, `y`,
`y_twiddled`, `second_products`, `z`, `samples`). Complex values are (re, im)
pairs of arrays. Each step is also a function of its own:
`analysis.filter_frames`, `analysis.forward_fft`, `analysis.separate`,
`analysis.requantize`, `synthesis.restore`, `synthesis.pack`,
`synthesis.inverse_fft`, `synthesis.overlap_add`, `envelope.hilbert`,
`envelope.envelope` and `envelope.beam_sums`.

`synthesis.restore_shifts` gives the restore shifts `r = q_max - q` of each
channel from its requantization shifts. `synthesis.group_responses` and
`synthesis.group_gains` rebuild a spectrum group by group without rounding
and fit the gain of each group in an output, which the restore tests use.

The FFT checkpoints of both banks follow the steps of the specification.

| Checkpoint | Shape per antenna and hop | Index | Contents |
|---|---|---|---|
| `first_products` | 8 × 4 × 4 | `[n2][b][c]` | `B`, rounded constant products of the first pass |
| `y` | 8 × 16 | `[n2][k1]` | First pass output `Y`, clipped in the IFFT |
| `y_twiddled` | 8 × 16 | `[n2][k1]` | `Y'` after the twiddle |
| `second_products` | 16 × 4 × 2 | `[k1][f][g]` | `D`, rounded constant products of the second pass |
| `z` | 128 | `[k1 + 16 k2]` | Output `Z` (analysis) or `z` (synthesis) |

`analysis.forward_steps` and `synthesis.inverse_steps` return the five
checkpoints of a block of frames, and `fft.first_pass_steps` and
`fft.second_pass_steps` also return the exact sums `A` and `C` of each pass.

Unsettled items are not defined in the RTL, because its memories are not
cleared, so compare settled items only. The model is deterministic
anyway.

## Readings of the specification

The model takes these readings where the specification leaves a choice.

| Case | Model |
|---|---|
| Outlier test on the hop that seeds the median tracker | Compares with the seeded value `max(p, F)` |
| Requantization shift field of 0 or 9 to 15 | Clamped to 1 and 8 |
| Envelope of the last 15 items of a window | Computed with zeros for the next window's samples and marked unsettled. When the next window continues the run, the items and the beam sums that use them are corrected and settled in the previous result |
| Beam `b` settled | `s >= 207 + max_a(A_a + D_(b,a))`, and every envelope it adds is settled |
| Integration period | Counts settled hops from reset or the clear command and ends when the count reaches `2^N` with the current `N` |
| Clear command | Clears flag counters, integrated power, the period count and the flagged-frame counts |
| Median tracker, integration and slow power | Kept across runs, seeded once after reset |
| Frame sums and the previous frame power | Restart with every run |
| Register values | Held masked to their defined fields |
| Veto timing | A complete trace waits until the last frame it overlaps is decided, then freezes or is vetoed. Frames 0 and 1 of a run are never decided, so a trace that ends in them does not wait. A run that ends first decides the trace with the flags known by then |
| Quarter turns `(-j)^(a c)`, `(-j)^(b d)` and `(-j)^(f h)` of the IFFT | Conjugated to `(+j)^(...)` along with `K16*` and `T*`, because only then is the IFFT the conjugate transform |

## Coefficients

`coeffs.py` reads `coeffs/analysis_taps.txt`, `coeffs/synthesis_taps.txt`
and `coeffs/hilbert_taps.txt` and computes `K16` and the twiddles from
their definitions. Set `STATION_COEFFS` to a folder to read other tables,
for example to see a check fail on a changed table.

`coeffs/gen_coeffs.py` designs the tables and writes them with
`rtl/core/station_coeffs_pkg.sv`. `make test-coeffs` regenerates them into
the build folder and fails on any difference, and `coeffs/figures.py`
prints the filter bank figures. The linear programs of the design run in
scipy's HiGHS solver, so a different scipy release can move a tap by one
LSB. Regenerate and review the figures when that happens.
