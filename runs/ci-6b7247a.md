# CI run on commit 6b7247a

`.ci/run` in a clean clone of commit 6b7247a with an empty HOME
(`env -i HOME=<empty folder> PATH=$PATH TERM=dumb CI_JOBS=12 .ci/run`),
with twelve make jobs on an otherwise idle machine. It started at
04:17 UTC on 2026-12-25 and passed in 580 s (9 min 40 s). The last lines
of its log:

```
test-top: 197 s, 0 known failures listed in tb/top/known_failures.txt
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
rc=0 seconds=580
```
