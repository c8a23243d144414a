# Attempt 12, place and route summary

This file was written by `pnr/summary.py` from the nextpnr logs and reports of attempt 12 (`runs/pnr-full.md`) and is kept as it printed it, apart from this paragraph and the title. The release-rule line takes the first seed listed as the committed one.

Attempt 12 was routed from placed netlists, which timed every clock at 12 MHz, so every clock reads PASS against 12 MHz and every seed fails the clock check against the LPF.

| Seed | Result | Run time (s) | Slowest clock against target | Checks failed |
|---|---|---|---|---|
| 2 | FAIL | 6068 | core_clk 49.6 of 12.0 MHz | 8 |
| 9 | FAIL | 8721 | core_clk 48.6 of 12.0 MHz | 8 |
| 13 | FAIL | 9036 | core_clk 50.4 of 12.0 MHz | 8 |
| 4 | FAIL | - | no timing report | 0 |

Release rule (seed 2 and one other meet every clock, hold, clock check and crossing bound): not met.

## Seed 2

Result: FAIL, 6068 s of run time.

Clock and crossing checks against the LPF and the bounds: 8 failed.

- FAIL: clock core_clk is timed at 12.00 MHz, the LPF gives 60.00 MHz
- FAIL: clock host_clk is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock host_clk_txc is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock lane_left is timed at 12.00 MHz, the LPF gives 135.00 MHz
- FAIL: clock lane_right is timed at 12.00 MHz, the LPF gives 135.00 MHz
- FAIL: clock rgmii_rxc is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock sdram_clk_core is timed at 12.00 MHz, the LPF gives 100.00 MHz
- FAIL: clock sdram_clk_pin is timed at 12.00 MHz, the LPF gives 100.00 MHz

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 49.6 | 12.0 | PASS |
| host_clk | 77.4 | 12.0 | PASS |
| host_clk_txc | 524.7 | 12.0 | PASS |
| lane_left | 98.2 | 12.0 | PASS |
| lane_right | 94.6 | 12.0 | PASS |
| rgmii_rxc | 175.2 | 12.0 | PASS |
| sdram_clk_core | 91.9 | 12.0 | PASS |
| sdram_clk_pin | 310.9 | 12.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,179 | 83,640 |
| TRELLIS_COMB | 61,820 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_pin_reset.chain_TRELLIS_FF_Q | u_sdram_pins.u_pin_reset.chain_TRELLIS_FF_Q_1 | 0.46 | 2.76 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | 2.54 | 8.34 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.14 |
| rgmii_rxc | u_host.pins.in_first_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q_2 | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | 1.29 | 4.42 |
| lane_left | u_left.u_logic.u_time_base.edge_late_TRELLIS_FF_Q_DI_LUT4_D_ | u_left.u_logic.u_time_base.moved_TRELLIS_FF_Q_29 | 0.67 | 9.52 |
| lane_right | u_lane_right_status_reset.chain_TRELLIS_FF_DI | u_right.u_logic.u_train.frame_error_TRELLIS_FF_Q_DI_LUT4_D_Z | 1.02 | 9.54 |
| core_clk | u_core.analysis.fft.stage_e.kernel.truncated_blocks.pair1_TR | u_core.analysis.fft.stage_e.kernel.truncated_blocks.lane[2]. | 5.83 | 14.34 |
| host_clk | u_host.engine.bus_req_TRELLIS_FF_CE | u_host.registers.write_trim_TRELLIS_FF_Q_24 | 1.50 | 11.42 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 11.11 | 15.00 |
| core_clk | lane_left | 1.29 | 13.80 |
| core_clk | lane_right | 1.83 | 13.80 |
| core_clk | sdram_clk_core | 1.53 | 15.70 |
| host_clk | core_clk | 6.16 | 32.30 |
| host_clk | host_clk_txc | 4.75 | 15.00 |
| host_clk | lane_left | 5.85 | 13.80 |
| host_clk | lane_right | 7.81 | 13.80 |
| host_clk | rgmii_rxc | 4.75 | 7.00 |
| host_clk | sdram_clk_core | 6.01 | 19.00 |
| lane_left | core_clk | 10.59 | 32.30 |
| lane_left | host_clk | 4.08 | 15.00 |
| lane_left | lane_right | 5.45 | 13.80 |
| lane_right | core_clk | 9.30 | 32.30 |
| lane_right | host_clk | 4.21 | 15.00 |
| rgmii_rxc | host_clk | 1.59 | 7.00 |
| sdram_clk_core | core_clk | 2.45 | 9.00 |
| sdram_clk_core | host_clk | 5.34 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 3.73 | 19.00 |

## Seed 9

Result: FAIL, 8721 s of run time.

Clock and crossing checks against the LPF and the bounds: 8 failed.

- FAIL: clock core_clk is timed at 12.00 MHz, the LPF gives 60.00 MHz
- FAIL: clock host_clk is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock host_clk_txc is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock lane_left is timed at 12.00 MHz, the LPF gives 135.00 MHz
- FAIL: clock lane_right is timed at 12.00 MHz, the LPF gives 135.00 MHz
- FAIL: clock rgmii_rxc is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock sdram_clk_core is timed at 12.00 MHz, the LPF gives 100.00 MHz
- FAIL: clock sdram_clk_pin is timed at 12.00 MHz, the LPF gives 100.00 MHz

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 48.6 | 12.0 | PASS |
| host_clk | 71.5 | 12.0 | PASS |
| host_clk_txc | 573.7 | 12.0 | PASS |
| lane_left | 90.9 | 12.0 | PASS |
| lane_right | 87.6 | 12.0 | PASS |
| rgmii_rxc | 180.9 | 12.0 | PASS |
| sdram_clk_core | 87.0 | 12.0 | PASS |
| sdram_clk_pin | 553.7 | 12.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,179 | 83,640 |
| TRELLIS_COMB | 61,820 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.04 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.u_controller.command_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_ | 2.33 | 9.16 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 0.98 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | u_host.receiver.fifo_wdata_TRELLIS_FF_Q_8 | 1.29 | 4.24 |
| lane_left | u_left.u_logic.u_time_base.edge_late_TRELLIS_FF_Q_DI_LUT4_D_ | u_left.u_logic.u_time_base.moved_TRELLIS_FF_Q_8 | 0.67 | 10.34 |
| lane_right | u_right.u_logic.u_train.frame_error_TRELLIS_FF_Q_DI_LUT4_D_Z | u_right.u_logic.u_train.frame_error_TRELLIS_FF_Q_DI_LUT4_D_Z | 1.50 | 9.92 |
| core_clk | u_core.synthesis.filter[3].z_h[0]_TRELLIS_FF_Q_13 | u_core.synthesis.filter[3].product_h[0]_TRELLIS_FF_Q_28 | 3.96 | 16.64 |
| host_clk | u_settings_right.u_ack_sync.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_ | u_settings_left.held_TRELLIS_FF_Q_73 | 0.67 | 13.32 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 12.18 | 15.00 |
| core_clk | lane_left | 1.76 | 13.80 |
| core_clk | lane_right | 1.38 | 13.80 |
| core_clk | sdram_clk_core | 2.62 | 15.70 |
| host_clk | core_clk | 5.33 | 32.30 |
| host_clk | host_clk_txc | 5.33 | 15.00 |
| host_clk | lane_left | 4.94 | 13.80 |
| host_clk | lane_right | 5.59 | 13.80 |
| host_clk | rgmii_rxc | 5.33 | 7.00 |
| host_clk | sdram_clk_core | 5.50 | 19.00 |
| lane_left | core_clk | 9.16 | 32.30 |
| lane_left | host_clk | 4.39 | 15.00 |
| lane_left | lane_right | 6.22 | 13.80 |
| lane_right | core_clk | 7.93 | 32.30 |
| lane_right | host_clk | 3.93 | 15.00 |
| rgmii_rxc | host_clk | 1.39 | 7.00 |
| sdram_clk_core | core_clk | 3.36 | 9.00 |
| sdram_clk_core | host_clk | 5.80 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 2.52 | 19.00 |

## Seed 13

Result: FAIL, 9036 s of run time.

Clock and crossing checks against the LPF and the bounds: 8 failed.

- FAIL: clock core_clk is timed at 12.00 MHz, the LPF gives 60.00 MHz
- FAIL: clock host_clk is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock host_clk_txc is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock lane_left is timed at 12.00 MHz, the LPF gives 135.00 MHz
- FAIL: clock lane_right is timed at 12.00 MHz, the LPF gives 135.00 MHz
- FAIL: clock rgmii_rxc is timed at 12.00 MHz, the LPF gives 125.00 MHz
- FAIL: clock sdram_clk_core is timed at 12.00 MHz, the LPF gives 100.00 MHz
- FAIL: clock sdram_clk_pin is timed at 12.00 MHz, the LPF gives 100.00 MHz

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 50.4 | 12.0 | PASS |
| host_clk | 84.3 | 12.0 | PASS |
| host_clk_txc | 404.0 | 12.0 | PASS |
| lane_left | 116.6 | 12.0 | PASS |
| lane_right | 95.0 | 12.0 | PASS |
| rgmii_rxc | 187.9 | 12.0 | PASS |
| sdram_clk_core | 86.3 | 12.0 | PASS |
| sdram_clk_pin | 452.1 | 12.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,179 | 83,640 |
| TRELLIS_COMB | 61,820 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.44 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.staged_TRELLIS_FF_Q_55 | 1.71 | 9.88 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.71 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | 1.29 | 4.03 |
| lane_left | u_left.u_logic.u_bridge.u_flush_sync.meta_TRELLIS_FF_DI_Q_TR | u_left.u_logic.u_bridge.overruns_TRELLIS_FF_Q_31 | 1.08 | 7.49 |
| lane_right | u_settings_right.dst_data_TRELLIS_FF_Q_17 | u_right.u_logic.u_train.delay_move_TRELLIS_FF_Q_2_DI_LUT4_Z_ | 2.12 | 8.41 |
| core_clk | u_core.analysis.fft.stage_e.kernel.truncated_blocks.pair1_TR | u_core.analysis.fft.stage_e.kernel.truncated_blocks.lane[1]. | 5.83 | 14.02 |
| host_clk | u_host.engine.bus_continued_TRELLIS_FF_DI_Q_TRELLIS_FF_Q | u_host.control.train_left_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_C_ | 1.29 | 10.56 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 12.22 | 15.00 |
| core_clk | lane_left | 2.25 | 13.80 |
| core_clk | lane_right | 1.87 | 13.80 |
| core_clk | sdram_clk_core | 1.86 | 15.70 |
| host_clk | core_clk | 5.32 | 32.30 |
| host_clk | host_clk_txc | 4.80 | 15.00 |
| host_clk | lane_left | 4.79 | 13.80 |
| host_clk | lane_right | 6.40 | 13.80 |
| host_clk | rgmii_rxc | 4.80 | 7.00 |
| host_clk | sdram_clk_core | 6.00 | 19.00 |
| lane_left | core_clk | 8.56 | 32.30 |
| lane_left | host_clk | 4.34 | 15.00 |
| lane_left | lane_right | 6.18 | 13.80 |
| lane_right | core_clk | 10.42 | 32.30 |
| lane_right | host_clk | 5.91 | 15.00 |
| rgmii_rxc | host_clk | 1.66 | 7.00 |
| sdram_clk_core | core_clk | 4.12 | 9.00 |
| sdram_clk_core | host_clk | 8.11 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 3.29 | 19.00 |

## Seed 4

Result: FAIL, no result ([Errno 2] No such file or directory: '/var/cache/omani-proto/a12-all/nextpnr-4.log').

