# Full-size place and route

The whole design, at full size, was synthesized with `make synth`
(yosys `synth_ecp5 -nowidelut`) and packed with `make pack`
(nextpnr-ecp5 `--pack-only`). It does not fit the LFE5U-85F, so no
placement, no routed timing and no placement picture exist yet.

## Attempt 1

The netlist came from the working tree at commit c1d9bfd (the shell's
bridge and lane changes), with the analysis and synthesis banks as of
commit 851fbc6. nextpnr-ecp5 ran with `--85k --package CABGA554 --speed 7
--placer static --seed 1` and the committed LPF, without
`--timing-allow-fail` or `--lpf-allow-unconstrained`, under a 20-minute
time-out.

```
Info: 	        TRELLIS_COMB:  103726/  83640   124%
Info: 	          TRELLIS_FF:   64901/  83640    77%
Info: 	        TRELLIS_RAMW:    1721/  10455    16%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     136/    156    87%
Info: 	          TRELLIS_IO:     122/    365    33%
Info: 	             EHXPLLL:       3/      4    75%
Info: overlap: COMB=24.9%, FF=5.2%, RAM=0.0%, MUL=0.0%
```

The static placer spread the block RAMs and multipliers but left about a
quarter of the logic cells overlapping for 1,600 iterations, and the run
was stopped by the time-out. The cause is plain capacity: the design needs
124% of the device's logic cells.

## Pack at commit 3fb242a

After the area work on every unit, `make synth pack` from a clean clone
of commit 3fb242a (the CI run of that commit, synthesis 474 s) gives:

```
Info: 	        TRELLIS_COMB:   95073/  83640   113%
Info: 	          TRELLIS_FF:   64900/  83640    77%
Info: 	        TRELLIS_RAMW:    1385/  10455    13%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     136/    156    87%
```

yosys reports 42,197 LUT4, 18,149 CCU2C and 1,385 DPR16X4. The design
still needs 113% of the logic cells, so place and route was not tried
again.

| Pack | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| Attempt 1 netlist (working tree at c1d9bfd) | 103,726 | 64,901 | 1,721 |
| Commit 3fb242a | 95,073 | 64,900 | 1,385 |
| Commit 8f487fa (CI run, synthesis 546 s, one ABC abort) | 96,410 | 64,940 | 1,385 |

## Where the logic goes

A hierarchical synthesis (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`) of the working tree just after commit 851fbc6, with
the flagger partly reworked and an hour before
attempt 1, split the cells by unit. It totals 89,036 COMB, 68,273 FF and
1,676 LUT RAM blocks. COMB counts LUT4 plus
two per CCU2C and leaves out LUT RAM.

| Unit | Count | COMB | FF | DP16KD | DSP | Estimate (LUTs) |
|---|---|---|---|---|---|---|
| Synthesis bank | 4 | 27,012 | 18,160 | 40 | 56 | 14,400 |
| Analysis bank | 4 | 22,907 | 15,728 | 28 | 56 | 14,400 |
| RFI flagger | 8 | 11,376 | 8,328 | 32 | 24 | 7,200 |
| Envelope beamformer | 1 | 8,599 | 11,371 | 4 | 0 | 7,000 |
| Lane logic and bridge writer | 2 | 5,393 | 4,066 | 48 | 0 | 3,600 |
| Host side | 1 | 8,243 | 4,673 | 6 | 0 | 2,600 |
| Trigger, events, core registers | 1 | 4,606 | 3,009 | 48 | 0 | 1,800 |

Since that tree, out-of-context runs of the changed units give these
figures per instance (each unit's record in `runs/` has the details):

| Unit | COMB then | COMB now |
|---|---|---|
| Analysis bank | 7,122 | 6,787 |
| Synthesis bank | 7,699 | 7,427 |
| RFI flagger | 2,339 | 1,507 |
| Envelope beamformer | 13,377 | 10,216 |
| Core registers | about 2,150 | 856 |
| Host side | 8,231 | 7,628 |

The exact fixed-point arithmetic of the banks (17 to 20-bit words through
two FFT passes, three shift-add constant multipliers per lane) and of the
flagger (24-bit tracker, 30-bit integration, 33-bit frame sums) costs about
twice the logic that the estimates allow. Block RAM is at 206 of 208, so
logic cannot be traded for memory either.

## What comes next

At commit 8f487fa, after the bridge, station-control and time-base
fixes, the pack grew to 96,410 cells (115%). In that synthesis one
yosys-abc run aborted in its `&mfs` pass after writing its mapping
(`Assertion 'Lit >= 0' failed`), and yosys used the mapping without that
pass, which may account for part of the growth. The design must lose about
13,000 logic cells to fit at all, more to
leave the placer room, and about 41,000 to reach two-thirds of the
device. The largest single items are the
first-pass constant multipliers of the banks, the eight Hilbert filters,
the per-channel pulse detector (which one shared, serial detector could
replace) and the host's byte-wide header handling.
