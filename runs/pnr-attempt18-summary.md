# Attempt 18, place and route summary

This file was written by `pnr/summary.py` from the nextpnr logs and reports of attempt 18 (`runs/pnr-full.md`), seeds 11 and 5 from its first run and seed 18 from the second, with the LPF and crossing bounds of commit 5a49e12 and the seeds of `pnr/seeds.txt` as they were named after the second run, and is kept as it printed it apart from this paragraph and the title. Seed 3 was stopped with 39,366 arcs left and has no timing report.

| Seed | Result | Run time (s) | Slowest clock against target | Checks failed |
|---|---|---|---|---|
| 11 | FAIL | 15194 | host_clk 55.0 of 125.0 MHz | 2 |
| 5 | FAIL | 12686 | host_clk 84.4 of 125.0 MHz | 2 |
| 18 | FAIL | 16703 | host_clk 78.8 of 125.0 MHz | 1 |
| 3 | FAIL | - | no timing report | 0 |

Release rule (the committed seed 11 and one of seeds 5, 18, 3 meet every clock, hold, clock check, crossing bound and reset bound, all four reported): not met.

## Seed 11

Result: FAIL, 15194 s of run time.

Routed report, clock, crossing and reset checks: 2 failed.

- FAIL: crossing host_clk -> adc0_dco_p is 15.14 ns, over its bound of 8.00 ns
- FAIL: crossing host_clk -> adc1_dco_p is 8.57 ns, over its bound of 8.00 ns

```
ERROR: Max frequency for clock       '$glbnet$lane_right': 112.78 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock        '$glbnet$lane_left': 112.92 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock         '$glbnet$host_clk': 55.03 MHz (FAIL at 125.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| adc0_dco_p | 515.5 | 270.1 | PASS |
| adc1_dco_p | 484.0 | 270.1 | PASS |
| core_clk | 60.5 | 60.0 | PASS |
| host_clk | 55.0 | 125.0 | FAIL |
| host_clk_txc | 690.6 | 125.0 | PASS |
| lane_left | 112.9 | 135.0 | FAIL |
| lane_right | 112.8 | 135.0 | FAIL |
| rgmii_rxc | 180.8 | 125.0 | PASS |
| sdram_clk_core | 107.5 | 100.0 | PASS |
| sdram_clk_pin | 672.0 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,686 | 83,640 |
| TRELLIS_COMB | 64,368 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.pin_rst_n_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.56 | 0.93 |
| host_clk_txc | u_host.pins.txc_rst_n_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.56 | 0.89 |
| rgmii_rxc | u_host.pins.in_first_TRELLIS_FF_DI_1_Q_LUT4_Z_C_TRELLIS_FF_Q | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_D_LU | 1.29 | 4.24 |
| lane_right | u_lane_right_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_right.u_logic.u_time_base.moved_TRELLIS_FF_Q_6 | 1.02 | 7.84 |
| lane_left | u_left.u_logic.u_time_base.running_TRELLIS_FF_Q_CE_LUT4_Z_C_ | u_left.u_logic.u_time_base.out_take_TRELLIS_FF_Q_CE_TRELLIS_ | 1.29 | 7.56 |
| sdram_clk_core | u_capture.u_request.meta_TRELLIS_FF_DI | sdram_rst_n_LUT4_C_D_LUT4_Z_D_LUT4_A_Z_LUT4_Z_3_D_LUT4_Z_D_L | 2.33 | 6.97 |
| adc1_dco_p | adc1_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_right_TRELLIS_FF_Q | 0.82 | 1.25 |
| adc0_dco_p | adc0_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_left_TRELLIS_FF_Q | 0.91 | 1.03 |
| host_clk | u_host_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_status_left.dst_data_TRELLIS_FF_Q_95 | 1.02 | 17.15 |
| core_clk | u_core.synthesis.ifft.stage_e.sum_re_TRELLIS_FF_Q_53 | u_core.synthesis.ifft.twiddle_upper.lane[1].multiply_k1.bloc | 2.75 | 13.77 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 8.60 | 15.00 |
| core_clk | lane_left | 1.07 | 13.80 |
| core_clk | lane_right | 1.29 | 13.80 |
| core_clk | sdram_clk_core | 2.72 | 15.70 |
| host_clk | core_clk | 8.07 | 32.30 |
| host_clk | host_clk_txc | 3.61 | 15.00 |
| host_clk | lane_left | 5.52 | 13.80 |
| host_clk | lane_right | 9.75 | 13.80 |
| host_clk | rgmii_rxc | 3.23 | 7.00 |
| host_clk | sdram_clk_core | 9.59 | 19.00 |
| host_clk | adc0_dco_p | 15.14 | 8.00 |
| host_clk | adc1_dco_p | 8.57 | 8.00 |
| lane_left | core_clk | 7.90 | 32.30 |
| lane_left | host_clk | 6.18 | 15.00 |
| lane_left | lane_right | 6.86 | 13.80 |
| lane_right | core_clk | 7.98 | 32.30 |
| lane_right | host_clk | 4.00 | 15.00 |
| rgmii_rxc | host_clk | 1.58 | 7.00 |
| sdram_clk_core | core_clk | 7.07 | 9.00 |
| sdram_clk_core | host_clk | 6.73 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 1.52 | 19.00 |
| adc0_dco_p | host_clk | 1.38 | 15.00 |
| adc1_dco_p | host_clk | 1.17 | 15.00 |

Reset release into the DDR registers of the IOLOGIC (routed nets, plus the LUTs and the clock-to-output of the releasing flip-flop):

| IOLOGIC | Clock | Released by | Routing (ns) | LUTs | Path (ns) | Bound (ns) |
|---|---|---|---|---|---|---|

36 IOLOGIC resets of other modes (IDDRX2F, registers) are listed in iologic-resets-11.txt and not bounded here.

## Seed 5

Result: FAIL, 12686 s of run time.

Routed report, clock, crossing and reset checks: 2 failed.

- FAIL: crossing host_clk -> adc0_dco_p is 11.08 ns, over its bound of 8.00 ns
- FAIL: crossing host_clk -> adc1_dco_p is 8.70 ns, over its bound of 8.00 ns

```
ERROR: Max frequency for clock       '$glbnet$lane_right': 114.98 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock        '$glbnet$lane_left': 104.10 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock         '$glbnet$host_clk': 84.44 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         '$glbnet$core_clk': 57.67 MHz (FAIL at 60.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| adc0_dco_p | 395.4 | 270.1 | PASS |
| adc1_dco_p | 421.6 | 270.1 | PASS |
| core_clk | 57.7 | 60.0 | FAIL |
| host_clk | 84.4 | 125.0 | FAIL |
| host_clk_txc | 208.6 | 125.0 | PASS |
| lane_left | 104.1 | 135.0 | FAIL |
| lane_right | 115.0 | 135.0 | FAIL |
| rgmii_rxc | 141.6 | 125.0 | PASS |
| sdram_clk_core | 101.8 | 100.0 | PASS |
| sdram_clk_pin | 642.7 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,686 | 83,640 |
| TRELLIS_COMB | 64,368 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.pin_rst_n_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.56 | 1.00 |
| host_clk_txc | u_host.pins.txc_reset_chain_TRELLIS_FF_Q | u_host.pins.txc_reset_chain_TRELLIS_FF_Q_1 | 0.46 | 4.34 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_D_LU | u_host.receiver.rx_ctl_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_B_ | 1.50 | 5.56 |
| lane_right | u_right.u_logic.pps_delay_TRELLIS_FF_Q_1 | u_right.u_logic.u_train.delay_direction_TRELLIS_FF_Q_DI_LUT4 | 1.71 | 6.99 |
| lane_left | u_left.u_logic.u_time_base.out_valid_TRELLIS_FF_Q | u_left.u_logic.u_time_base.out_valid_LUT4_C_Z_TRELLIS_FF_CE_ | 0.67 | 8.94 |
| sdram_clk_core | u_capture.u_controller.port_valid_LUT4_A_Z_TRELLIS_FF_DI_Q_T | u_capture.staged_TRELLIS_FF_Q_14 | 1.29 | 8.53 |
| adc1_dco_p | u_clocks.dco_beat_right_LUT4_B_D_TRELLIS_FF_Q | u_clocks.dco_beat_right_TRELLIS_FF_Q | 1.41 | 0.97 |
| adc0_dco_p | adc0_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_left_TRELLIS_FF_Q | 1.42 | 1.11 |
| host_clk | u_host_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_status_right.take_TRELLIS_FF_CE_89 | 1.02 | 10.82 |
| core_clk | u_core.synthesis.filter[2].history_back1.free.store.0.0 | u_core.synthesis.filter[2].tap[1].multiply_h.block | 5.32 | 12.02 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 6.95 | 15.00 |
| core_clk | lane_left | 1.29 | 13.80 |
| core_clk | lane_right | 1.79 | 13.80 |
| core_clk | sdram_clk_core | 1.86 | 15.70 |
| host_clk | core_clk | 7.28 | 32.30 |
| host_clk | host_clk_txc | 4.39 | 15.00 |
| host_clk | lane_left | 4.70 | 13.80 |
| host_clk | lane_right | 10.07 | 13.80 |
| host_clk | rgmii_rxc | 3.30 | 7.00 |
| host_clk | sdram_clk_core | 6.82 | 19.00 |
| host_clk | adc0_dco_p | 11.08 | 8.00 |
| host_clk | adc1_dco_p | 8.70 | 8.00 |
| lane_left | core_clk | 8.16 | 32.30 |
| lane_left | host_clk | 5.77 | 15.00 |
| lane_left | lane_right | 7.11 | 13.80 |
| lane_right | core_clk | 7.39 | 32.30 |
| lane_right | host_clk | 4.92 | 15.00 |
| rgmii_rxc | host_clk | 1.58 | 7.00 |
| sdram_clk_core | core_clk | 3.98 | 9.00 |
| sdram_clk_core | host_clk | 6.34 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 1.99 | 19.00 |
| adc0_dco_p | host_clk | 1.40 | 15.00 |
| adc1_dco_p | host_clk | 1.77 | 15.00 |

Reset release into the DDR registers of the IOLOGIC (routed nets, plus the LUTs and the clock-to-output of the releasing flip-flop):

| IOLOGIC | Clock | Released by | Routing (ns) | LUTs | Path (ns) | Bound (ns) |
|---|---|---|---|---|---|---|

36 IOLOGIC resets of other modes (IDDRX2F, registers) are listed in iologic-resets-5.txt and not bounded here.

## Seed 18

Result: FAIL, 16703 s of run time.

Routed report, clock, crossing and reset checks: 1 failed.

- FAIL: crossing host_clk -> adc1_dco_p is 12.23 ns, over its bound of 8.00 ns

```
ERROR: Max frequency for clock       '$glbnet$lane_right': 105.93 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock        '$glbnet$lane_left': 87.95 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock         '$glbnet$host_clk': 78.85 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         '$glbnet$core_clk': 59.28 MHz (FAIL at 60.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| adc0_dco_p | 458.5 | 270.1 | PASS |
| adc1_dco_p | 634.1 | 270.1 | PASS |
| core_clk | 59.3 | 60.0 | FAIL |
| host_clk | 78.8 | 125.0 | FAIL |
| host_clk_txc | 541.7 | 125.0 | PASS |
| lane_left | 88.0 | 135.0 | FAIL |
| lane_right | 105.9 | 135.0 | FAIL |
| rgmii_rxc | 152.4 | 125.0 | PASS |
| sdram_clk_core | 111.6 | 100.0 | PASS |
| sdram_clk_pin | 532.2 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,686 | 83,640 |
| TRELLIS_COMB | 64,368 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.pin_rst_n_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.56 | 1.32 |
| host_clk_txc | u_host.pins.txc_rst_n_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.56 | 1.29 |
| rgmii_rxc | u_host.pins.in_first_TRELLIS_FF_DI_1_Q_LUT4_Z_C_TRELLIS_FF_Q | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_D_LU | 1.29 | 5.27 |
| lane_right | u_lane_right_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_right.u_logic.lane_trim_TRELLIS_FF_Q_8 | 1.02 | 8.42 |
| lane_left | u_left.u_logic.u_train.delay_direction_TRELLIS_FF_Q_DI_LUT4_ | u_left.u_logic.u_train.delay_direction_TRELLIS_FF_Q_DI_LUT4_ | 1.29 | 10.08 |
| sdram_clk_core | u_capture.u_request.meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q | u_capture.u_controller.port_valid_LUT4_A_Z_TRELLIS_FF_DI_Q_T | 2.33 | 6.63 |
| adc1_dco_p | adc1_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_right_TRELLIS_FF_Q | -0.05 | 1.62 |
| adc0_dco_p | adc0_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_left_TRELLIS_FF_Q | 1.00 | 1.18 |
| host_clk | u_host_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_status_right.take_TRELLIS_FF_CE_9 | 1.02 | 11.66 |
| core_clk | u_core.analysis.fft.select_leaf[1].select_copy_TRELLIS_FF_Q | u_core.analysis.fft.stage_e.kernel.truncated_blocks.lane[1]. | 3.21 | 13.66 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 11.28 | 15.00 |
| core_clk | lane_left | 1.58 | 13.80 |
| core_clk | lane_right | 1.41 | 13.80 |
| core_clk | sdram_clk_core | 2.07 | 15.70 |
| host_clk | core_clk | 6.65 | 32.30 |
| host_clk | host_clk_txc | 4.10 | 15.00 |
| host_clk | lane_left | 5.55 | 13.80 |
| host_clk | lane_right | 6.59 | 13.80 |
| host_clk | rgmii_rxc | 3.90 | 7.00 |
| host_clk | sdram_clk_core | 6.36 | 19.00 |
| host_clk | adc0_dco_p | 5.51 | 8.00 |
| host_clk | adc1_dco_p | 12.23 | 8.00 |
| lane_left | core_clk | 6.41 | 32.30 |
| lane_left | host_clk | 4.55 | 15.00 |
| lane_left | lane_right | 4.75 | 13.80 |
| lane_right | core_clk | 7.57 | 32.30 |
| lane_right | host_clk | 6.38 | 15.00 |
| rgmii_rxc | host_clk | 1.89 | 7.00 |
| sdram_clk_core | core_clk | 5.31 | 9.00 |
| sdram_clk_core | host_clk | 6.35 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 2.26 | 19.00 |
| adc0_dco_p | host_clk | 2.23 | 15.00 |
| adc1_dco_p | host_clk | 1.76 | 15.00 |

Reset release into the DDR registers of the IOLOGIC (routed nets, plus the LUTs and the clock-to-output of the releasing flip-flop):

| IOLOGIC | Clock | Released by | Routing (ns) | LUTs | Path (ns) | Bound (ns) |
|---|---|---|---|---|---|---|

36 IOLOGIC resets of other modes (IDDRX2F, registers) are listed in iologic-resets-18.txt and not bounded here.

## Seed 3

Result: FAIL, no result ([Errno 2] No such file or directory: 'build/shell/pnr/report-3.json').

