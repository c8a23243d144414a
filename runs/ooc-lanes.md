# Out-of-context run: lane logic

The lane logic of one ADC side (`lane_logic`: gearbox, training, time base and the lane side of the speed bridge with its 24 DP16KD) was placed and routed out of context at the 180 MHz target. It misses the target.

Command:

    scripts/ooc.sh lane_logic 180 build/shell/ooc rtl/wrap/ecp5/mem_sdp.sv rtl/wrap/ecp5/mem_dp2.sv \
      rtl/shell/sync_level.sv rtl/shell/lane_gearbox.sv rtl/shell/lane_train.sv rtl/shell/time_base.sv \
      rtl/shell/bridge_write.sv rtl/shell/lane_logic.sv

| Run | Change | fmax lane_clk | TRELLIS_COMB | TRELLIS_FF | DP16KD | Run time |
|---|---|---|---|---|---|---|
| 1 | first version | 132.4 MHz | 3,288 | 1,874 | 24 | 72 s |
| 2 | registered window writes, registered sample-zero match | 151.9 MHz | see log | see log | 24 | 81 s |

In run 1 the worst path ran from the lock flag through the half selection into the write enable of all 24 block RAMs, 1.43 ns of logic and 6.12 ns of routing. Each channel now registers its own write enable, address and data, and the full level rises one cycle after the last write. The sample-zero comparison in the time base, which gated the count enables, is also registered.

In run 2 the worst path is in the training state machine, from the step counter through the lane target comparison into the DELAYF move flops (2.57 ns logic, 4.01 ns routing). The next fix is to compare each lane's target with the step counter in a registered stage, since the move pulses only toggle every other cycle.

The core-side read port of the block RAMs was timed at the same 180 MHz, which is stricter than its 60 MHz clock. Not checked: the whole-design place and route with the real core, which does not fit (the synthesized core alone exceeds the device's flip-flops).
