# CI run on commit 856dc95

`.ci/run` in a clean clone of commit 856dc95 with an empty HOME
(`env -i HOME=<empty folder> PATH=$PATH TERM=dumb CI_JOBS=3 nice -n 5 .ci/run`),
with three make jobs beside twelve nextpnr runs of attempt 19. It started
at 06:49 UTC on 2026-12-25 and passed; its log was last written at 07:29,
about 40 minutes later (the run printed no total of its own).
`test-recovery` passed its 14 cases in 638 s, S13 among them. The last
lines of the log:

```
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
rc=0
```
