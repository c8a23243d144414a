# Attempt 19, place and route summary

This file was written by `pnr/summary.py` from the nextpnr logs and reports of attempt 19 (`runs/pnr-full.md`), on the netlist, LPF and crossing bounds of commit 856dc95 and the seeds of `pnr/seeds.txt` as they were named after the run, and is kept as it printed it apart from this paragraph and the title. Seeds 11 and 18 were stopped with 28,379 and 39,405 arcs left and have no timing report.

| Seed | Result | Run time (s) | Slowest clock against target | Checks failed |
|---|---|---|---|---|
| 3 | FAIL | 15965 | host_clk 68.2 of 125.0 MHz | 1 |
| 5 | FAIL | 16987 | host_clk 60.1 of 125.0 MHz | 2 |
| 11 | FAIL | - | no timing report | 1 |
| 18 | FAIL | - | no timing report | 1 |

Release rule (the committed seed 3 and one of seeds 5, 11, 18 meet every clock, hold, clock check, crossing bound and reset bound, all four reported): not met.

## Seed 3

Result: FAIL, 15965 s of run time.

Routed report, clock, crossing and reset checks: 1 failed.

- FAIL: crossing host_clk -> adc0_dco_p is 9.26 ns, over its bound of 8.00 ns

```
ERROR: Max frequency for clock        '$glbnet$lane_left': 85.87 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock       '$glbnet$lane_right': 82.01 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock   '$glbnet$sdram_clk_core': 99.71 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock         '$glbnet$host_clk': 68.18 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         '$glbnet$core_clk': 47.76 MHz (FAIL at 60.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| adc0_dco_p | 341.6 | 270.1 | PASS |
| adc1_dco_p | 447.4 | 270.1 | PASS |
| core_clk | 47.8 | 60.0 | FAIL |
| host_clk | 68.2 | 125.0 | FAIL |
| host_clk_txc | 534.2 | 125.0 | PASS |
| lane_left | 85.9 | 135.0 | FAIL |
| lane_right | 82.0 | 135.0 | FAIL |
| rgmii_rxc | 145.1 | 125.0 | PASS |
| sdram_clk_core | 99.7 | 100.0 | FAIL |
| sdram_clk_pin | 445.2 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,805 | 83,640 |
| TRELLIS_COMB | 64,618 | 83,640 |
| TRELLIS_RAMW | 966 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.pin_rst_n_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.56 | 1.69 |
| host_clk_txc | u_host.pins.txc_rst_n_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.56 | 1.31 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_1_B_ | u_host.receiver.rx_ctl_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_ | 1.29 | 5.60 |
| lane_left | u_lane_left_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_left.u_logic.u_time_base.table_slot_TRELLIS_FF_Q_5 | 1.02 | 10.62 |
| lane_right | u_lane_right_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_right.u_logic.u_time_base.ignored_TRELLIS_FF_Q_8 | 1.02 | 11.17 |
| sdram_clk_core | u_capture.generation_TRELLIS_FF_Q_2 | u_capture.lost_TRELLIS_FF_Q | 1.50 | 8.53 |
| adc1_dco_p | adc1_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_right_LUT4_B_C_TRELLIS_FF_Q | 1.40 | 0.83 |
| adc0_dco_p | adc0_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_left_TRELLIS_FF_Q | 1.54 | 1.39 |
| host_clk | u_host.registers.pending_addr_TRELLIS_FF_Q_1 | u_host.registers.write_trim_TRELLIS_FF_Q_10 | 1.08 | 13.58 |
| core_clk | u_host.bridge.reg_addr_TRELLIS_FF_Q_5 | u_core.registers.band_mask_TRELLIS_FF_Q_299 | 1.50 | 19.44 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 9.27 | 15.00 |
| core_clk | lane_left | 1.75 | 13.80 |
| core_clk | lane_right | 2.16 | 13.80 |
| core_clk | sdram_clk_core | 2.23 | 15.70 |
| host_clk | core_clk | 8.14 | 32.30 |
| host_clk | host_clk_txc | 3.65 | 15.00 |
| host_clk | lane_left | 4.65 | 13.80 |
| host_clk | lane_right | 7.04 | 13.80 |
| host_clk | rgmii_rxc | 3.37 | 7.00 |
| host_clk | sdram_clk_core | 6.24 | 19.00 |
| host_clk | adc0_dco_p | 9.26 | 8.00 |
| host_clk | adc1_dco_p | 6.71 | 8.00 |
| lane_left | core_clk | 8.46 | 32.30 |
| lane_left | host_clk | 7.18 | 15.00 |
| lane_left | lane_right | 2.31 | 13.80 |
| lane_right | core_clk | 8.23 | 32.30 |
| lane_right | host_clk | 3.53 | 15.00 |
| rgmii_rxc | host_clk | 1.43 | 7.00 |
| sdram_clk_core | core_clk | 4.54 | 9.00 |
| sdram_clk_core | host_clk | 4.68 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 2.41 | 19.00 |
| adc0_dco_p | host_clk | 1.34 | 15.00 |
| adc1_dco_p | host_clk | 1.41 | 15.00 |

Reset release into the DDR registers of the IOLOGIC (routed nets, plus the LUTs and the clock-to-output of the releasing flip-flop):

| IOLOGIC | Clock | Released by | Routing (ns) | LUTs | Path (ns) | Bound (ns) |
|---|---|---|---|---|---|---|

36 IOLOGIC resets of other modes (IDDRX2F, registers) are listed in iologic-resets-3.txt and not bounded here.

## Seed 5

Result: FAIL, 16987 s of run time.

Routed report, clock, crossing and reset checks: 2 failed.

- FAIL: crossing host_clk -> adc0_dco_p is 14.40 ns, over its bound of 8.00 ns
- FAIL: crossing host_clk -> adc1_dco_p is 10.06 ns, over its bound of 8.00 ns

```
ERROR: Max frequency for clock        '$glbnet$lane_left': 109.05 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock       '$glbnet$lane_right': 84.15 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock         '$glbnet$host_clk': 60.13 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock         '$glbnet$core_clk': 57.04 MHz (FAIL at 60.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| adc0_dco_p | 735.3 | 270.1 | PASS |
| adc1_dco_p | 472.6 | 270.1 | PASS |
| core_clk | 57.0 | 60.0 | FAIL |
| host_clk | 60.1 | 125.0 | FAIL |
| host_clk_txc | 215.2 | 125.0 | PASS |
| lane_left | 109.0 | 135.0 | FAIL |
| lane_right | 84.2 | 135.0 | FAIL |
| rgmii_rxc | 156.2 | 125.0 | PASS |
| sdram_clk_core | 102.9 | 100.0 | PASS |
| sdram_clk_pin | 525.2 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,805 | 83,640 |
| TRELLIS_COMB | 64,618 | 83,640 |
| TRELLIS_RAMW | 966 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.pin_rst_n_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.56 | 1.34 |
| host_clk_txc | u_host.pins.txc_rst_n_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.56 | 4.09 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_Z_1_D_ | u_host.receiver.rx_ctl_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_ | 1.29 | 5.11 |
| lane_left | u_lane_left_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_left.filled_LUT4_Z_D_LUT4_B_D_CCU2C_B1_S1_LUT4_D_Z_LUT4_Z_ | 1.02 | 8.15 |
| lane_right | u_lane_right_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_right.u_logic.u_time_base.running_LUT4_D_Z_LUT4_D_Z_TRELLI | 1.02 | 10.86 |
| sdram_clk_core | u_capture.u_request.meta_TRELLIS_FF_DI | sdram_rst_n_LUT4_C_D_LUT4_Z_A_LUT4_C_D_LUT4_D_Z_TRELLIS_FF_D | 2.33 | 7.38 |
| adc1_dco_p | adc1_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_right_TRELLIS_FF_Q | 0.81 | 1.31 |
| adc0_dco_p | adc0_dco_p_TRELLIS_FF_CLK | u_clocks.dco_beat_left_TRELLIS_FF_Q | 0.67 | 0.69 |
| host_clk | u_host_reset.g_leaf[0].chain_TRELLIS_FF_DI | u_status_right.take_TRELLIS_FF_CE_79 | 1.02 | 15.61 |
| core_clk | u_host.bridge.reg_addr_TRELLIS_FF_Q_8 | u_core.registers.beam_delay_TRELLIS_FF_Q_29_CE_TRELLIS_FF_CE | 1.50 | 16.03 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 8.35 | 15.00 |
| core_clk | lane_left | 1.30 | 13.80 |
| core_clk | lane_right | 1.92 | 13.80 |
| core_clk | sdram_clk_core | 2.98 | 15.70 |
| host_clk | core_clk | 7.03 | 32.30 |
| host_clk | host_clk_txc | 4.58 | 15.00 |
| host_clk | lane_left | 5.72 | 13.80 |
| host_clk | lane_right | 8.00 | 13.80 |
| host_clk | rgmii_rxc | 4.67 | 7.00 |
| host_clk | sdram_clk_core | 7.31 | 19.00 |
| host_clk | adc0_dco_p | 14.40 | 8.00 |
| host_clk | adc1_dco_p | 10.06 | 8.00 |
| lane_left | core_clk | 8.05 | 32.30 |
| lane_left | host_clk | 4.90 | 15.00 |
| lane_left | lane_right | 1.60 | 13.80 |
| lane_right | core_clk | 7.83 | 32.30 |
| lane_right | host_clk | 6.15 | 15.00 |
| rgmii_rxc | host_clk | 1.99 | 7.00 |
| sdram_clk_core | core_clk | 6.04 | 9.00 |
| sdram_clk_core | host_clk | 6.65 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 3.00 | 19.00 |
| adc0_dco_p | host_clk | 1.53 | 15.00 |
| adc1_dco_p | host_clk | 1.60 | 15.00 |

Reset release into the DDR registers of the IOLOGIC (routed nets, plus the LUTs and the clock-to-output of the releasing flip-flop):

| IOLOGIC | Clock | Released by | Routing (ns) | LUTs | Path (ns) | Bound (ns) |
|---|---|---|---|---|---|---|

36 IOLOGIC resets of other modes (IDDRX2F, registers) are listed in iologic-resets-5.txt and not bounded here.

## Seed 11

Result: FAIL, 16000 s of run time.

Routed report, clock, crossing and reset checks: 1 failed.

- FAIL: no routed timing report: the log has no timing section after routing

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,805 | 83,640 |
| TRELLIS_COMB | 64,618 | 83,640 |
| TRELLIS_RAMW | 966 | 10,455 |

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

## Seed 18

Result: FAIL, 16000 s of run time.

Routed report, clock, crossing and reset checks: 1 failed.

- FAIL: no routed timing report: the log has no timing section after routing

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 61,805 | 83,640 |
| TRELLIS_COMB | 64,618 | 83,640 |
| TRELLIS_RAMW | 966 | 10,455 |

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

