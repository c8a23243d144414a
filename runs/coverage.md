# Line coverage of the RTL

`make coverage` builds every testbench a second time with Verilator line
coverage, in its own folders under `build/coverage`, so the normal builds are
left alone. It then runs the same cases as CI, merges the data files with
`verilator_coverage` and checks the figure with `scripts/coverage_summary.py`.
The release needs at least 90% of the RTL lines. The target is in `make full`,
because a cold run takes 22 to 28 minutes on three cores.

The target runs its steps one at a time, even under `make -j`, and gives
Verilator and the case runners three jobs each.

## How it is measured

Each bench is built through `tb/coverage/verilator`, which adds
`--coverage-line` and `tb/coverage/rtl_only.vlt` (no points in testbench
files) and puts a small script in place of the executable. The script gives
every run its own data file under `build/coverage/data/<bench>` and lists it
in `runs.txt` there. The recovery runner reads the simulator image for its
outage options, so it gets the real executable, and the data file that each
case leaves in its own folder is copied into the data folder as its run.

| Bench | Runner | Runs |
|---|---|---|
| top | `tb/top/run_top.py`, the 15 CI cases, with the 100 us PPS build | 15 |
| resets | `tb/top/run_resets.py`, the CI set | 11 |
| recovery | `tb/top/run_recovery.py` | 7 |
| capture | `tb/top/run_capture.py` | 2 |
| phy | `tb/top/run_phy_modes.py`, with the aligned RXC build | 7 |
| core | `tb/top/run_core.py` | 2 |
| banks | FFT engines, analysis and synthesis banks | 13 |
| flagger | `tb/unit/flagger/run_flagger.py` | 17 |
| backend | `tb/unit/backend/test_backend.py` | 22 |
| host | host bench with both I/O styles, short second count, memory wrappers | 4 |
| memories | `tb/unit/memory_styles`, the ECP5 wrappers in every style | 1 |
| mdio | `tb/unit/mdio` | 1 |
| sdram | `tb/unit/sdram`, three cases | 3 |
| shell | bridge, time base (three cases), lanes | 5 |

The checker fails when a bench has no runs, when a listed run left no data
file, when a data file or the merged lcov file has a line it cannot parse,
when the merge lacks a file that the runs name, when a file that synthesis
reads (`TOP_SYN_SRC`) has no line points, and when the total is below 90%.
A line counts when Verilator placed a point on it, and it is covered when one
of its points was reached in any run. The two scaled PPS copies of
`time_base.sv` and `second_counter.sv` keep the line numbers of their
sources and count for them.

Note that Verilator places no line points in packages, in modules without
procedural code (such as `host_side.sv` and `lane_side.sv`) or in generate
branches that no bench elaborates. The checker reports the first two as
`package` and `structural` and leaves them out of the figure. The third
cannot be seen in the data, and it hid the ECP5 memory wrappers (see below).
The ECP5 simulation models in `rtl/ecp5_models` are reported on their own
and are not in the figure.

## Result

The run was made on commit 6a8cfa0, whose `rtl/` is that of commit ae60b2d.
`time make coverage` from an empty `build/coverage` took 22 min 14 s of wall
time (46 min of CPU) and passed. An earlier cold run on a busier machine took
28 min 7 s. Every case passed, apart from the four reset
cases listed in `tb/top/known_reset_failures.txt`, which still leave their
data.

```
coverage: 110 runs of 14 benches merged
coverage: PASS, 93.3% of the design RTL lines (4316 of 4625), at least 90% required
```

| File | Covered | Lines | % |
|---|---|---|---|
| rtl/core/analysis_bank.sv | 186 | 202 | 92.1 |
| rtl/core/beam_delay.sv | 5 | 5 | 100.0 |
| rtl/core/core_regs.sv | 91 | 91 | 100.0 |
| rtl/core/envelope_beamformer.sv | 109 | 109 | 100.0 |
| rtl/core/envelope_channel.sv | 41 | 119 | 34.5 |
| rtl/core/event_ownership.sv | 15 | 15 | 100.0 |
| rtl/core/fft_butterfly.sv | 15 | 15 | 100.0 |
| rtl/core/fft_delay.sv | 6 | 6 | 100.0 |
| rtl/core/fft_engine.sv | 61 | 67 | 91.0 |
| rtl/core/fft_k16_multiplier.sv | 85 | 85 | 100.0 |
| rtl/core/fft_twiddle.sv | 22 | 42 | 52.4 |
| rtl/core/rfi_counters.sv | 71 | 71 | 100.0 |
| rtl/core/rfi_flagger.sv | 186 | 186 | 100.0 |
| rtl/core/rfi_pulse_detector.sv | 85 | 85 | 100.0 |
| rtl/core/rfi_ratio_product.sv | 12 | 12 | 100.0 |
| rtl/core/station_coeffs_pkg.sv | | | package |
| rtl/core/station_core.sv | 39 | 50 | 78.0 |
| rtl/core/station_pkg.sv | | | package |
| rtl/core/synthesis_bank.sv | 153 | 162 | 94.4 |
| rtl/core/trigger_events.sv | 227 | 227 | 100.0 |
| rtl/host/async_fifo.sv | 60 | 60 | 100.0 |
| rtl/host/core_bridge.sv | 91 | 98 | 92.9 |
| rtl/host/event_streamer.sv | 264 | 267 | 98.9 |
| rtl/host/frame_builder.sv | 196 | 231 | 84.8 |
| rtl/host/host_pkg.sv | | | package |
| rtl/host/host_side.sv | | | structural |
| rtl/host/mac_rx.sv | 50 | 52 | 96.2 |
| rtl/host/mac_tx.sv | 62 | 63 | 98.4 |
| rtl/host/mdio_control.sv | 87 | 88 | 98.9 |
| rtl/host/mdio_master.sv | 50 | 50 | 100.0 |
| rtl/host/packet_engine.sv | 426 | 466 | 91.4 |
| rtl/host/reg_bus.sv | 294 | 344 | 85.5 |
| rtl/host/rgmii_io.sv | 38 | 38 | 100.0 |
| rtl/host/second_counter.sv | 109 | 109 | 100.0 |
| rtl/host/station_control.sv | 167 | 187 | 89.3 |
| rtl/host/sync_bits.sv | 7 | 7 | 100.0 |
| rtl/shell/bridge_read.sv | 112 | 112 | 100.0 |
| rtl/shell/bridge_write.sv | 47 | 47 | 100.0 |
| rtl/shell/cdc_snapshot.sv | 20 | 20 | 100.0 |
| rtl/shell/clock_gen.sv | | | structural |
| rtl/shell/lane_gearbox.sv | 22 | 22 | 100.0 |
| rtl/shell/lane_io.sv | | | structural |
| rtl/shell/lane_logic.sv | 22 | 22 | 100.0 |
| rtl/shell/lane_side.sv | | | structural |
| rtl/shell/lane_train.sv | 114 | 115 | 99.1 |
| rtl/shell/sdram_controller.sv | 128 | 129 | 99.2 |
| rtl/shell/sdram_pins.sv | 8 | 8 | 100.0 |
| rtl/shell/shell_reset_sync.sv | 3 | 3 | 100.0 |
| rtl/shell/sync_level.sv | 7 | 7 | 100.0 |
| rtl/shell/time_base.sv | 295 | 302 | 97.7 |
| rtl/shell/trace_capture.sv | 149 | 150 | 99.3 |
| rtl/top/station_top.sv | 55 | 55 | 100.0 |
| rtl/wrap/ecp5/ebr_block.sv | 1 | 1 | 100.0 |
| rtl/wrap/ecp5/mem_dp2.sv | 5 | 5 | 100.0 |
| rtl/wrap/ecp5/mem_sdp.sv | 7 | 7 | 100.0 |
| rtl/wrap/generic/mem_dp2.sv | 5 | 5 | 100.0 |
| rtl/wrap/generic/mem_sdp.sv | 6 | 6 | 100.0 |
| Total | 4316 | 4625 | 93.3 |

| Folder | Covered | Lines | % |
|---|---|---|---|
| rtl/core | 1409 | 1549 | 91.0 |
| rtl/host | 1901 | 2060 | 92.3 |
| rtl/shell | 927 | 937 | 98.9 |
| rtl/top | 55 | 55 | 100.0 |
| rtl/wrap | 24 | 24 | 100.0 |
| ECP5 models, not in the total | 126 | 150 | 84.0 |

`build/coverage/report` holds the merged data, the lcov file, the annotated
sources and `gaps.txt`, the list of lines never reached.

## Lines never reached

Of the 309 lines never reached, 242 are lines that Verilator counts but that
cannot be reached in a simulation:

| Kind | Lines | Where |
|---|---|---|
| Constant functions that build tables and digit sets at elaboration | 221 | `envelope_channel.sv` (78), `packet_engine.sv` (39), `reg_bus.sv` (37), `frame_builder.sv` (34), `fft_twiddle.sv` (17), both banks' `build_taps` (6 each), `time_base.sv` (4) |
| `return` in an `if` chain of a function that is called | 21 | clip and shift functions of both banks, `fft_engine.sv` and `fft_twiddle.sv` |
| `default` arms of state machines | 13 | one per machine |

Verilator 5.046 counts neither kind of function line. A four-line function
that returns from both branches of an `if` shows both lines at 0 after ten
calls. Without the two function kinds the figure would be 98.5% (4316 of
4383), but the checker keeps them in, so the 93.3% is a lower bound.

The 54 lines left are behaviour that no case reaches:

| Lines | What | Test that would reach them |
|---|---|---|
| `station_control.sv` 217-219, 239-240, 249-251, 281-282, 298-306 | the held state with `AUTO_RECOVERY` off, a host command from it, a loss during training | a recovery case with automatic recovery off, then a retrain command |
| `station_core.sv` 410-419 | probe selections 8 to 14 (beams, trigger state, bins) | a capture case that steps `PROBE_SELECT` through 8 to 14 |
| `reg_bus.sv` 247-255 | reads of `PPS_MISSING`, `PPS_IGNORED`, `PPS_REACQUIRED`, `PPS_INTERVAL`, `FCO_ERRORS_LEFT` and `FCO_ERRORS_RIGHT` | a top-level read of every host register after arming |
| `reg_bus.sv` 466-468, 559-561 | a core write refused outside a burst while the core is held, a replay that fails | a register write during a lane retrain, a replay cut by a second core reset |
| `core_bridge.sv` 104-105, 113-116 | a request refused, or timed out, when the core is not ready | the same write during a retrain |
| `event_streamer.sv` 372-373 | `EVENTS_SENT` and `EVENTS_LOST` cleared by `CONTROL` bit 4 | a write of `CONTROL` bit 4 after events |
| `time_base.sv` 96-97 | the right side's skew register beyond its limit | a skew write above the limit |
| `analysis_bank.sv` 99 | a run start on the cycle that ends a hop | a bank case with runs of every length |
| `lane_train.sv` 208 | a rescan after 12 slips without the frame pattern | a lane case with a frame clock that never matches |
| `mac_rx.sv` 65 | RX_DV falling within the preamble | a host case with a cut preamble |

Because the total is above 90%, no further tests were added for these.

## Causes and fixes

With line points in every file, 11 of the 15 top-level cases of the first
run failed (no trigger, `FLAG_COUNT` 0, arming late), while the same build
without coverage passed them. Builds with points only in chosen files showed that
the points in `tb/top/adc_model.sv` alone made the cases fail. Its initial
block zeroed the sample memory and the lane skews, while `tb_top.sv` loads
both at time 0, so the outcome depended on which initial block ran first,
and the covered build ran the zeroing second. The model now clears both in
their declarations, which take effect before any initial block, and the
cases pass with points in every bench file. The bench files still carry no
points, because only the RTL is counted.

The first complete measurement reported `rtl/wrap/ecp5/mem_sdp.sv` and
`mem_dp2.sv` without coverage data. The host bench builds them only with the
block RAM output register, so the LUT RAM, inferred block RAM and fabric
output register branches, which synthesis uses in most memories of the
design, had never been simulated. `tb/unit/memory_styles` now checks nine
configurations against a reference (`make test-memory-styles`, in CI). The
same run also flagged the three packages and the four structural modules,
which carry no line points in any build, so the checker now reports them as
such when their source holds no procedural block, function or task.

The recovery cases first failed at once ("the simulator lacks
+adc0_stop_us"), because the runner searched the wrapper script for the
outage options. They now run on the executable itself. Their data files were
then checked but not merged, because the merge took only the files found in
`build/coverage/data`, and the first version of this record gave 93.2%
(4311 lines). The files are now copied into the data folder, and the merge
takes exactly the runs that `runs.txt` lists.

| File | Before | After |
|---|---|---|
| rtl/wrap/ecp5/mem_sdp.sv | no data | 7 of 7 |
| rtl/wrap/ecp5/mem_dp2.sv | no data | 5 of 5 |
| rtl/host/rgmii_io.sv | 35 of 35 | 38 of 38, with the aligned RXC build |
| rtl/host/station_control.sv | 164 of 187 | 167 of 187, with the recovery runs merged |
| Top-level cases passing with line points in the bench | 4 of 15 | 15 of 15 |

## Checks seen to fail

On the data of this run with every record of `rtl/host/mac_rx.sv` removed
from the data files and the merge, the checker stopped with:

```
| rtl/host/mac_rx.sv              |       0 |     0 |    no data |
coverage: FAIL, rtl/host/mac_rx.sv is read by synthesis and has no coverage data
```

`make coverage-check-negative` (in CI) runs the checker on the small case in
`tests/cases/coverage`, which must pass, and on four broken copies of it,
each of which must fail with its own message: a file removed from the data,
a missing data file, a garbled record and a figure of 81.2%. The first
complete `make coverage` run also failed, as it must, on the two ECP5
wrappers without data. `make test-memory-styles` requires
the memory bench to fail when its reference drops one write.

## Not run or not checked

- `tb/unit/core/run_core.py` (`make test-core`, outside CI) does not build on
  this commit, covered or not, because `station_core` gained the port
  `probe_trigger`, which its bench does not declare. Its RTL is covered by
  `tb/top/tb_core.sv`.
- The SDRAM model bench (`tb/unit/sdram_model`) tests only `tb/top/sdram_model.sv`
  and is left out. The longer runs of `make full` (`sim-top-full`,
  `sim-resets-full`, `sim-rates`, `test-netlist`) are not included.
- Toggle, branch and expression coverage were not measured.
- Code in generate branches that no bench elaborates is not counted, so the
  figure says nothing about parameter settings that no bench builds.
- A package or structural module is recognized by a keyword scan of its
  source, and nothing shows that a bench elaborated it.
- The DCCA and MULT18X18D models are used by no RTL bench, so they have no
  data. Both are outside the figure.

## Rerun on the revised banks

`make coverage` was run again on commit 7c62f80, whose RTL is that of
commit 3bb8895 with the revised bank arithmetic, the host area pass and
the flagger and beamformer pass, and with the reset cases all passing.
It passed:

```
coverage: 111 runs of 14 benches merged
coverage: PASS, 93.0% of the design RTL lines (4387 of 4718), at least 90% required
```

| Folder | Covered | Lines | % |
|---|---|---|---|
| rtl/core | 1,425 | 1,581 | 90.1 |
| rtl/host | 1,956 | 2,121 | 92.2 |
| rtl/shell | 927 | 937 | 98.9 |
| rtl/top | 55 | 55 | 100.0 |
| rtl/wrap/ecp5 | 13 | 13 | 100.0 |
| rtl/wrap/generic | 11 | 11 | 100.0 |

The new kernel butterfly is covered in full, the FFT engine at 90.5% and
the kernel multiplier at 92.3%. The core folder fell from 91.0% to
90.1%, just above the target; which lines account for the drop was not
analysed.
