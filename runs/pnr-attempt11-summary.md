# Attempt 11, place and route summary

This file was written by `pnr/summary.py` from the nextpnr logs and reports of attempt 11 (`runs/pnr-full.md`) and is kept as it printed it, apart from this paragraph and the title. The release-rule line takes the first seed listed as the committed one.

| Seed | Result | Run time (s) | Slowest clock against target | Checks failed |
|---|---|---|---|---|
| 2 | FAIL | 5378 | host_clk 70.8 of 125.0 MHz | 0 |
| 3 | FAIL | 15164 | lane_right 80.4 of 135.0 MHz | 0 |
| 6 | FAIL | 7353 | host_clk 63.8 of 125.0 MHz | 0 |
| 12 | FAIL | 9625 | host_clk 65.7 of 125.0 MHz | 0 |
| 13 | FAIL | 13578 | lane_left 65.8 of 135.0 MHz | 0 |

Release rule (seed 2 and one other meet every clock, hold, clock check and crossing bound): not met.

## Seed 2

Result: FAIL, 5378 s of run time.

```
ERROR: Max frequency for clock     '$glbnet$lane_right': 90.82 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock      '$glbnet$lane_left': 97.51 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock '$glbnet$sdram_clk_core': 65.32 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 43.66 MHz (FAIL at 60.00 MHz)
ERROR: Max frequency for clock       '$glbnet$host_clk': 70.80 MHz (FAIL at 125.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 43.7 | 60.0 | FAIL |
| host_clk | 70.8 | 125.0 | FAIL |
| host_clk_txc | 415.8 | 125.0 | PASS |
| lane_left | 97.5 | 135.0 | FAIL |
| lane_right | 90.8 | 135.0 | FAIL |
| rgmii_rxc | 169.1 | 125.0 | PASS |
| sdram_clk_core | 65.3 | 100.0 | FAIL |
| sdram_clk_pin | 471.0 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 60,978 | 83,640 |
| TRELLIS_COMB | 61,733 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.36 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | u_host.receiver.rx_ctl_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_ | 1.29 | 4.62 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.64 |
| lane_right | u_right.u_logic.u_gearbox.pair_TRELLIS_FF_Q_8 | u_right.u_logic.u_train.fco_errors_TRELLIS_FF_Q_2 | 1.08 | 9.93 |
| lane_left | u_lane_left_reset.chain_TRELLIS_FF_DI | u_settings_left.dst_data_TRELLIS_FF_Q_7 | 1.02 | 9.23 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.trigger_stopped_TRELLIS_FF_Q | 2.54 | 12.77 |
| core_clk | u_core.registers.status_1_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_ | u_core.probe_TRELLIS_FF_Q_27 | 1.92 | 20.99 |
| host_clk | u_host.registers.to_sdram_LUT4_A_1_Z_LUT4_D_Z_LUT4_D_Z_TRELL | u_host.registers.pps_delay_TRELLIS_FF_Q_1 | 0.88 | 13.25 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 12.19 | 15.00 |
| core_clk | lane_left | 1.12 | 13.80 |
| core_clk | lane_right | 1.58 | 13.80 |
| core_clk | sdram_clk_core | 2.53 | 15.70 |
| host_clk | core_clk | 7.34 | 32.30 |
| host_clk | host_clk_txc | 6.32 | 15.00 |
| host_clk | lane_left | 6.70 | 13.80 |
| host_clk | lane_right | 6.05 | 13.80 |
| host_clk | rgmii_rxc | 6.32 | 7.00 |
| host_clk | sdram_clk_core | 7.64 | 19.00 |
| lane_left | core_clk | 7.87 | 32.30 |
| lane_left | host_clk | 4.72 | 15.00 |
| lane_left | lane_right | 5.21 | 13.80 |
| lane_right | core_clk | 7.88 | 32.30 |
| lane_right | host_clk | 3.46 | 15.00 |
| rgmii_rxc | host_clk | 1.75 | 7.00 |
| sdram_clk_core | core_clk | 6.30 | 9.00 |
| sdram_clk_core | host_clk | 6.05 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 2.72 | 19.00 |

## Seed 3

Result: FAIL, 15164 s of run time.

```
ERROR: Max frequency for clock     '$glbnet$lane_right': 80.36 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock      '$glbnet$lane_left': 111.91 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock '$glbnet$sdram_clk_core': 71.98 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 42.23 MHz (FAIL at 60.00 MHz)
ERROR: Max frequency for clock       '$glbnet$host_clk': 78.25 MHz (FAIL at 125.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 42.2 | 60.0 | FAIL |
| host_clk | 78.2 | 125.0 | FAIL |
| host_clk_txc | 484.3 | 125.0 | PASS |
| lane_left | 111.9 | 135.0 | FAIL |
| lane_right | 80.4 | 135.0 | FAIL |
| rgmii_rxc | 157.4 | 125.0 | PASS |
| sdram_clk_core | 72.0 | 100.0 | FAIL |
| sdram_clk_pin | 425.2 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 60,978 | 83,640 |
| TRELLIS_COMB | 61,733 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.58 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | u_host.receiver.rx_ctl_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_ | 1.29 | 5.06 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.30 |
| lane_right | u_lane_right_reset.chain_TRELLIS_FF_DI | u_settings_right.dst_data_TRELLIS_FF_Q_71 | 1.02 | 11.42 |
| lane_left | u_lane_left_reset.chain_TRELLIS_FF_DI | u_left.u_logic.u_time_base.moved_TRELLIS_FF_Q_9 | 1.02 | 7.91 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.staged_TRELLIS_FF_Q_40 | 1.92 | 11.98 |
| core_clk | u_core.registers.status_1_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_Z_ | u_core.probe_TRELLIS_FF_Q_24 | 1.92 | 21.76 |
| host_clk | u_host.registers.to_sdram_LUT4_A_1_Z_LUT4_D_Z_LUT4_D_Z_TRELL | u_host.registers.lane_trim_TRELLIS_FF_Q_123 | 0.88 | 11.90 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 12.46 | 15.00 |
| core_clk | lane_left | 1.58 | 13.80 |
| core_clk | lane_right | 1.66 | 13.80 |
| core_clk | sdram_clk_core | 2.49 | 15.70 |
| host_clk | core_clk | 7.55 | 32.30 |
| host_clk | host_clk_txc | 5.41 | 15.00 |
| host_clk | lane_left | 3.80 | 13.80 |
| host_clk | lane_right | 4.91 | 13.80 |
| host_clk | rgmii_rxc | 5.41 | 7.00 |
| host_clk | sdram_clk_core | 5.72 | 19.00 |
| lane_left | core_clk | 9.14 | 32.30 |
| lane_left | host_clk | 4.46 | 15.00 |
| lane_left | lane_right | 6.19 | 13.80 |
| lane_right | core_clk | 8.29 | 32.30 |
| lane_right | host_clk | 5.00 | 15.00 |
| rgmii_rxc | host_clk | 1.85 | 7.00 |
| sdram_clk_core | core_clk | 4.30 | 9.00 |
| sdram_clk_core | host_clk | 5.76 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 4.49 | 19.00 |

## Seed 6

Result: FAIL, 7353 s of run time.

```
ERROR: Max frequency for clock     '$glbnet$lane_right': 107.56 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock      '$glbnet$lane_left': 85.63 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock '$glbnet$sdram_clk_core': 74.59 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 45.98 MHz (FAIL at 60.00 MHz)
ERROR: Max frequency for clock       '$glbnet$host_clk': 63.80 MHz (FAIL at 125.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 46.0 | 60.0 | FAIL |
| host_clk | 63.8 | 125.0 | FAIL |
| host_clk_txc | 502.0 | 125.0 | PASS |
| lane_left | 85.6 | 135.0 | FAIL |
| lane_right | 107.6 | 135.0 | FAIL |
| rgmii_rxc | 176.3 | 125.0 | PASS |
| sdram_clk_core | 74.6 | 100.0 | FAIL |
| sdram_clk_pin | 448.8 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 60,978 | 83,640 |
| TRELLIS_COMB | 61,733 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.46 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | 1.29 | 4.38 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.22 |
| lane_right | u_right.u_logic.u_bridge.u_flush_sync.meta_TRELLIS_FF_DI_Q_T | u_right.u_logic.u_bridge.overruns_TRELLIS_FF_Q_8 | 1.08 | 8.21 |
| lane_left | u_lane_left_reset.chain_TRELLIS_FF_DI | adc0_lane_p[15]$tr_io$IOL | 0.77 | 10.91 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.staged_TRELLIS_FF_Q_42 | 1.92 | 11.49 |
| core_clk | u_core.synthesis.tap_2[1]_TRELLIS_FF_Q_14 | u_core.synthesis.filter[1].product_h[1]_TRELLIS_FF_Q_34 | 3.96 | 17.79 |
| host_clk | u_host.registers.pending_addr_TRELLIS_FF_Q_10 | u_host.registers.write_trim_TRELLIS_FF_Q_28 | 1.08 | 14.59 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 13.89 | 15.00 |
| core_clk | lane_left | 1.11 | 13.80 |
| core_clk | lane_right | 1.76 | 13.80 |
| core_clk | sdram_clk_core | 1.98 | 15.70 |
| host_clk | core_clk | 6.69 | 32.30 |
| host_clk | host_clk_txc | 6.00 | 15.00 |
| host_clk | lane_left | 7.15 | 13.80 |
| host_clk | lane_right | 7.16 | 13.80 |
| host_clk | rgmii_rxc | 6.00 | 7.00 |
| host_clk | sdram_clk_core | 6.49 | 19.00 |
| lane_left | core_clk | 8.03 | 32.30 |
| lane_left | host_clk | 4.88 | 15.00 |
| lane_left | lane_right | 4.07 | 13.80 |
| lane_right | core_clk | 7.76 | 32.30 |
| lane_right | host_clk | 2.83 | 15.00 |
| rgmii_rxc | host_clk | 2.04 | 7.00 |
| sdram_clk_core | core_clk | 5.84 | 9.00 |
| sdram_clk_core | host_clk | 6.36 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 3.45 | 19.00 |

## Seed 12

Result: FAIL, 9625 s of run time.

```
ERROR: Max frequency for clock     '$glbnet$lane_right': 102.65 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock      '$glbnet$lane_left': 85.51 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock '$glbnet$sdram_clk_core': 61.74 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 46.82 MHz (FAIL at 60.00 MHz)
ERROR: Max frequency for clock       '$glbnet$host_clk': 65.72 MHz (FAIL at 125.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 46.8 | 60.0 | FAIL |
| host_clk | 65.7 | 125.0 | FAIL |
| host_clk_txc | 439.6 | 125.0 | PASS |
| lane_left | 85.5 | 135.0 | FAIL |
| lane_right | 102.7 | 135.0 | FAIL |
| rgmii_rxc | 163.3 | 125.0 | PASS |
| sdram_clk_core | 61.7 | 100.0 | FAIL |
| sdram_clk_pin | 465.3 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 60,978 | 83,640 |
| TRELLIS_COMB | 61,733 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.38 |
| rgmii_rxc | u_host.receiver.state_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_1_D_ | u_host.receiver.rx_ctl_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_ | 1.29 | 4.83 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.51 |
| lane_right | u_lane_right_reset.chain_TRELLIS_FF_DI | u_right.u_logic.u_time_base.pair_index_TRELLIS_FF_Q | 1.02 | 8.72 |
| lane_left | u_left.u_logic.u_time_base.edge_late_TRELLIS_FF_Q_DI_LUT4_D_ | u_left.u_logic.u_time_base.moved_TRELLIS_FF_Q_21 | 0.67 | 11.03 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | 2.54 | 13.66 |
| core_clk | u_core.flagger[0].flagger.pulse_detector.running_TRELLIS_FF_ | u_core.flagger[0].flagger.pulse_detector.lane[5].power_now_T | 1.08 | 20.27 |
| host_clk | u_host.registers.pending_addr_TRELLIS_FF_Q | u_host.registers.write_trim_TRELLIS_FF_Q_28 | 1.08 | 14.13 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 13.52 | 15.00 |
| core_clk | lane_left | 1.29 | 13.80 |
| core_clk | lane_right | 1.35 | 13.80 |
| core_clk | sdram_clk_core | 2.55 | 15.70 |
| host_clk | core_clk | 6.93 | 32.30 |
| host_clk | host_clk_txc | 6.61 | 15.00 |
| host_clk | lane_left | 5.84 | 13.80 |
| host_clk | lane_right | 8.56 | 13.80 |
| host_clk | rgmii_rxc | 6.61 | 7.00 |
| host_clk | sdram_clk_core | 7.83 | 19.00 |
| lane_left | core_clk | 8.34 | 32.30 |
| lane_left | host_clk | 5.86 | 15.00 |
| lane_left | lane_right | 2.04 | 13.80 |
| lane_right | core_clk | 6.78 | 32.30 |
| lane_right | host_clk | 3.34 | 15.00 |
| rgmii_rxc | host_clk | 2.18 | 7.00 |
| sdram_clk_core | core_clk | 6.17 | 9.00 |
| sdram_clk_core | host_clk | 6.45 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 2.54 | 19.00 |

## Seed 13

Result: FAIL, 13578 s of run time.

```
ERROR: Max frequency for clock     '$glbnet$lane_right': 126.77 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock      '$glbnet$lane_left': 65.85 MHz (FAIL at 135.01 MHz)
ERROR: Max frequency for clock '$glbnet$sdram_clk_core': 72.67 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 49.32 MHz (FAIL at 60.00 MHz)
ERROR: Max frequency for clock       '$glbnet$host_clk': 64.08 MHz (FAIL at 125.00 MHz)
```

| Clock | fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| core_clk | 49.3 | 60.0 | FAIL |
| host_clk | 64.1 | 125.0 | FAIL |
| host_clk_txc | 534.2 | 125.0 | PASS |
| lane_left | 65.8 | 135.0 | FAIL |
| lane_right | 126.8 | 135.0 | FAIL |
| rgmii_rxc | 166.3 | 125.0 | PASS |
| sdram_clk_core | 72.7 | 100.0 | FAIL |
| sdram_clk_pin | 558.4 | 100.0 | PASS |

| Resource | Used | Available |
|---|---|---|
| DP16KD | 206 | 208 |
| MULT18X18D | 144 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_FF | 60,978 | 83,640 |
| TRELLIS_COMB | 61,733 | 83,640 |
| TRELLIS_RAMW | 962 | 10,455 |

Hold: no violation reported (nextpnr prints hold violations only when there are some)

Worst path of each clock after routing:

| Clock | From | To | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| sdram_clk_pin | u_sdram_pins.u_clock_RST_LUT4_Z_D_TRELLIS_FF_Q | sdram_clk$tr_io$IOL | 0.77 | 1.02 |
| rgmii_rxc | u_host.receiver.rx_ctl_rise_TRELLIS_FF_DI | u_host.receiver.fifo_wdata_TRELLIS_FF_Q_8 | 1.29 | 4.72 |
| host_clk_txc | u_host.pins.g_ecp5.txc_ddr_RST_LUT4_Z_D_TRELLIS_FF_Q | rgmii_txc$tr_io$IOL | 0.77 | 1.10 |
| lane_right | u_right.u_logic.u_train.longer_LUT4_C_Z_TRELLIS_FF_Q | u_right.u_logic.u_train.fco_errors_TRELLIS_FF_Q_4 | 1.08 | 6.80 |
| lane_left | u_left.u_logic.u_gearbox.pair_TRELLIS_FF_Q_5 | u_left.u_logic.u_train.fco_errors_TRELLIS_FF_Q_30 | 1.29 | 13.89 |
| sdram_clk_core | u_capture.trigger_stopped_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_D_ | u_capture.trigger_stopped_TRELLIS_FF_Q | 2.54 | 11.22 |
| core_clk | u_core.synthesis.tap_2[3]_TRELLIS_FF_Q_11 | u_core.synthesis.filter[2].product_h[3]_TRELLIS_FF_Q_2 | 3.96 | 16.32 |
| host_clk | u_host.registers.core_copy_LUT4_D_Z_TRELLIS_FF_Q | u_host.registers.write_trim_TRELLIS_FF_Q_22 | 1.50 | 14.10 |

Routed clock crossings (longest path from one clock to the other):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| core_clk | host_clk | 12.16 | 15.00 |
| core_clk | lane_left | 1.32 | 13.80 |
| core_clk | lane_right | 2.37 | 13.80 |
| core_clk | sdram_clk_core | 2.35 | 15.70 |
| host_clk | core_clk | 4.69 | 32.30 |
| host_clk | host_clk_txc | 2.82 | 15.00 |
| host_clk | lane_left | 10.35 | 13.80 |
| host_clk | lane_right | 5.84 | 13.80 |
| host_clk | rgmii_rxc | 2.82 | 7.00 |
| host_clk | sdram_clk_core | 7.10 | 19.00 |
| lane_left | core_clk | 7.35 | 32.30 |
| lane_left | host_clk | 8.43 | 15.00 |
| lane_left | lane_right | 5.68 | 13.80 |
| lane_right | core_clk | 7.08 | 32.30 |
| lane_right | host_clk | 4.11 | 15.00 |
| rgmii_rxc | host_clk | 1.36 | 7.00 |
| sdram_clk_core | core_clk | 2.93 | 9.00 |
| sdram_clk_core | host_clk | 4.69 | 15.00 |
| sdram_clk_core | sdram_clk_pin | 2.73 | 19.00 |

