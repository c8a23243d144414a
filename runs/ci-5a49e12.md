# CI run on commit 5a49e12

`.ci/run` in a clean clone of commit 5a49e12 with an empty HOME
(`env -i HOME=<empty folder> PATH=$PATH TERM=dumb CI_JOBS=3 .ci/run`),
with three make jobs while twelve, and from 18:58 eight, nextpnr runs of
attempt 18 used the other cores. It started at 18:41 UTC on 2026-12-24
and passed in 1,921 s (32 min 1 s); synthesis took 314 s of it. The last
lines of its log:

```
test-top: 242 s, 0 known failures listed in tb/top/known_failures.txt
15 passed, 0 failed
all test targets finished: test-backend test-event-copies test-model-revision-planted test-banks-rev
ision-planted test-banks-vectors-revised test-banks-vectors-negative-revised test-banks test-banks-d
sp-merged test-capture-flag test-coeffs test-model-selfcheck coverage-check-negative test-docs test-
events-model test-flagger test-host test-mdio test-mdio-negative test-top-phy test-memory-styles tes
t-model test-mult18x18d test-four-state test-four-state-broken test-constraints test-planted test-ba
nks-products test-banks-products-planted test-banks-products-proof test-banks-products-proof-planted
 test-recovery test-rearm test-resets test-reset-copies test-sdram test-sdram-checks test-sdram-mode
l test-shell test-pnr-summary test-io-timing synth pack test-alu-map test-global-buffers test-synth-
abc-abort test-top test-gearing test-capture
real	32m0.768s
```

The packed netlist of this commit, from the `pack` target:

```
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     144/    156    92%
Info: 	          TRELLIS_FF:   61686/  83640    73%
Info: 	        TRELLIS_COMB:   64368/  83640    76%
```
