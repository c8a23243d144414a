<!-- Written by pnr/endpoints.py from the detailed reports of seeds 11, 5 and 18 of attempt 18 (runs/pnr-full.md); kept as printed. -->

# Seed 11


Written by `pnr/endpoints.py` from the detailed nextpnr report. The slack of each endpoint is its arrival time less the clock's insertion delay, taken from the clock's critical path, so the worst estimate equals nextpnr's own figure (compared in the first table).

| Clock | Target (ns) | Worst estimate (ns) | nextpnr worst (ns) | Failing endpoints |
|---|---|---|---|---|
| adc0_dco_p | 3.70 | met | 1.76 | 0 |
| adc1_dco_p | 3.70 | met | 1.64 | 0 |
| core_clk | 16.67 | met | 0.15 | 0 |
| host_clk | 8.00 | -10.17 | -10.17 | 1700 |
| host_clk_txc | 8.00 | met | 6.55 | 0 |
| lane_left | 7.41 | -1.45 | -1.45 | 109 |
| lane_right | 7.41 | -1.46 | -1.46 | 66 |
| rgmii_rxc | 8.00 | met | 2.47 | 0 |
| sdram_clk_core | 10.00 | met | 0.70 | 0 |
| sdram_clk_pin | 10.00 | met | 8.51 | 0 |

### host_clk

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_host_reset.g_leaf | u_host.registers | register LSR | 232 | -10.17 |
| u_host_reset.g_leaf | u_status_left | register LSR | 284 | -10.17 |
| u_host_reset.g_leaf | u_status_left.u_req_sync | register LSR | 2 | -9.47 |
| u_host_reset.g_leaf | u_host.control | register LSR | 38 | -7.49 |
| u_host_reset.g_leaf | u_left_gearing | register LSR | 34 | -7.49 |
| u_host_reset.g_leaf | u_host_reset.g_leaf | register LSR | 2 | -7.47 |
| u_host_reset.g_leaf | u_left_gearing.u_sync | register LSR | 3 | -7.34 |
| u_host_reset.g_leaf | (top) | register LSR | 68 | -7.06 |
| u_host_reset.g_leaf | u_status_right | register LSR | 285 | -6.06 |
| u_host_reset.g_leaf | u_status_core | register LSR | 35 | -5.06 |
| u_host_reset.g_leaf | u_host_levels | register LSR | 11 | -5.01 |
| u_host_reset.g_leaf | u_status_core.u_req_sync | register LSR | 2 | -4.54 |
| u_host_reset.g_leaf | u_host | register LSR | 1 | -3.89 |
| u_host.registers | u_host.registers | register | 100 | -3.15 |
| u_host_reset.g_leaf | u_status_right.u_req_sync | register LSR | 2 | -2.28 |
| u_host.rx_fifo | u_host.rx_fifo | register CE | 23 | -1.90 |
| u_host.rx_fifo | u_host.rx_fifo | block RAM | 1 | -1.74 |
| u_host_reset.g_leaf | u_host.seconds | register LSR | 442 | -1.64 |
| u_core.events | u_core.events | register | 45 | -1.62 |
| u_host.streamer | u_host.streamer | register | 32 | -1.32 |
| u_host.streamer | u_host.streamer | register CE | 20 | -1.24 |
| u_core.events | u_core.events | block RAM | 3 | -0.92 |
| u_host.engine | u_host.engine | register | 1 | -0.81 |
| u_right_gearing | u_right_gearing | register CE | 1 | -0.70 |
| u_host_reset.g_leaf | u_right_gearing.u_sync | register LSR | 1 | -0.57 |
| u_host_reset.g_leaf | u_right_gearing | register LSR | 14 | -0.57 |
| u_capture | u_capture | register | 11 | -0.37 |
| u_host_reset.g_leaf | u_host.g_settings | register LSR | 1 | -0.32 |
| u_host_reset.g_leaf | u_host_reset.g_leaf | register CE | 2 | -0.31 |
| u_left_gearing | u_left_gearing | register CE | 1 | -0.17 |
| u_host.control | u_host.control | register CE | 1 | -0.15 |
| u_status_left | u_status_left | register CE | 1 | -0.02 |
| u_host_reset.g_leaf | u_host.settings_ack_sync | register LSR | 1 | -0.00 |

Register-driven nets longer than 50% of the period (9, longest first, at most 15):

| Net | Clock edge to endpoint (ns) |
|---|---|
| `u_host.registers.lane_wdata[5]` | 8.98 |
| `u_host.registers.lane_wdata[0]` | 8.75 |
| `u_host.registers.lane_wdata[4]` | 8.62 |
| `u_core.events.channel[0].read_address[6]` | 8.57 |
| `u_host.registers.lane_wdata[7]` | 7.96 |
| `u_host.registers.lane_wdata[3]` | 7.88 |
| `u_host.registers.lane_wdata[1]` | 7.82 |
| `u_host.registers.lane_wdata[2]` | 7.69 |
| `u_status_left.take` | 7.67 |

### lane_left

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_left.u_logic | u_left.u_logic | register CE | 55 | -1.45 |
| u_left.u_logic | u_left.u_logic | register | 7 | -1.19 |
| u_left.u_logic | u_left.u_logic | register LSR | 47 | -0.81 |

### lane_right

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_lane_right_reset.g_leaf | u_right.u_logic | register LSR | 32 | -1.46 |
| u_right.u_logic | u_right.u_logic | register CE | 8 | -0.70 |
| u_right.u_logic | u_right.u_logic | register | 3 | -0.57 |
| u_status_right | u_status_right | register CE | 22 | -0.28 |
| u_left_decision | u_left_decision | register CE | 1 | -0.07 |

Register-driven nets longer than 50% of the period (1, longest first, at most 15):

| Net | Clock edge to endpoint (ns) |
|---|---|
| `u_status_right.load` | 7.33 |

# Seed 5


Written by `pnr/endpoints.py` from the detailed nextpnr report. The slack of each endpoint is its arrival time less the clock's insertion delay, taken from the clock's critical path, so the worst estimate equals nextpnr's own figure (compared in the first table).

| Clock | Target (ns) | Worst estimate (ns) | nextpnr worst (ns) | Failing endpoints |
|---|---|---|---|---|
| adc0_dco_p | 3.70 | met | 1.17 | 0 |
| adc1_dco_p | 3.70 | met | 1.33 | 0 |
| core_clk | 16.67 | -0.67 | -0.67 | 8 |
| host_clk | 8.00 | -4.04 | -3.84 | 1148 |
| host_clk_txc | 8.00 | met | 3.20 | 0 |
| lane_left | 7.41 | -2.20 | -2.20 | 149 |
| lane_right | 7.41 | -1.29 | -1.29 | 31 |
| rgmii_rxc | 8.00 | met | 0.94 | 0 |
| sdram_clk_core | 10.00 | met | 0.18 | 0 |
| sdram_clk_pin | 10.00 | met | 8.44 | 0 |

### core_clk

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_core.synthesis | u_core.synthesis | multiplier | 4 | -0.67 |
| u_core.analysis | u_core.analysis | multiplier | 3 | -0.41 |
| u_core.analysis | u_core.analysis | register | 1 | -0.03 |

### host_clk

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_host.registers | u_host.registers | register | 169 | -4.04 |
| u_host_reset.g_leaf | u_status_right | register LSR | 283 | -3.84 |
| u_host_reset.g_leaf | u_host.registers | register LSR | 259 | -3.63 |
| u_host_reset.g_leaf | u_left_gearing | register LSR | 34 | -3.32 |
| u_host_reset.g_leaf | u_status_left | register LSR | 138 | -3.05 |
| u_host_reset.g_leaf | u_host.control | register LSR | 27 | -3.05 |
| u_host_reset.g_leaf | u_left_gearing.u_sync | register LSR | 3 | -3.05 |
| u_host_reset.g_leaf | u_status_left.u_req_sync | register LSR | 2 | -3.02 |
| u_host_reset.g_leaf | (top) | register LSR | 41 | -2.88 |
| u_host_reset.g_leaf | u_host_reset.g_leaf | register LSR | 2 | -2.86 |
| u_host_reset.g_leaf | u_host.settings_ack_sync | register LSR | 1 | -2.79 |
| u_host_reset.g_leaf | u_status_right.u_req_sync | register LSR | 2 | -2.57 |
| u_host_reset.g_leaf | u_right_gearing | register LSR | 13 | -2.35 |
| u_host.streamer | u_host.streamer | register CE | 21 | -1.91 |
| u_host_reset.g_leaf | u_host.g_settings | register LSR | 3 | -1.79 |
| u_left_gearing | u_left_gearing | register CE | 1 | -1.77 |
| u_left_gearing | u_left_gearing | register | 17 | -1.45 |
| u_core.events | u_core.events | register | 44 | -1.43 |
| u_core.events | u_core.events | block RAM | 10 | -1.25 |
| u_host_reset.g_leaf | u_host_reset.g_leaf | register CE | 1 | -1.25 |
| u_host_reset.g_leaf | u_host_levels | register LSR | 8 | -1.16 |
| u_host_reset.g_leaf | u_host.seconds | register LSR | 1 | -1.10 |
| u_host_reset.g_leaf | u_status_core | register LSR | 12 | -1.09 |
| u_host_reset.g_leaf | u_right_gearing.u_sync | register LSR | 1 | -0.78 |
| u_host.streamer | u_host.streamer | register | 32 | -0.75 |
| u_host.engine | u_host.engine | register | 1 | -0.48 |
| u_host.seconds | u_host.seconds | register | 14 | -0.47 |
| u_host_reset.g_leaf | u_status_core.u_req_sync | register LSR | 2 | -0.45 |
| u_host.builder | u_host.builder | register | 4 | -0.42 |
| u_host.engine | u_host.engine | block RAM | 1 | -0.09 |
| (top) | (top) | register CE | 1 | -0.08 |

Register-driven nets longer than 50% of the period (18, longest first, at most 15):

| Net | Clock edge to endpoint (ns) |
|---|---|
| `u_host.registers.lane_wdata[5]` | 10.57 |
| `u_host.registers.lane_wdata[7]` | 10.44 |
| `u_host.registers.lane_wdata[1]` | 10.36 |
| `u_host.registers.lane_wdata[3]` | 10.34 |
| `u_host.registers.lane_wdata[4]` | 10.34 |
| `u_host.registers.lane_wdata[2]` | 10.28 |
| `u_host.registers.lane_wdata[6]` | 9.34 |
| `u_host.registers.lane_wdata[0]` | 9.32 |
| `u_core.events.channel[7].read_address[8]` | 8.90 |
| `u_core.events.channel[7].read_address[10]` | 8.63 |
| `u_core.events.channel[7].read_address[5]` | 8.33 |
| `u_core.events.channel[7].read_address[6]` | 8.28 |
| `u_core.events.channel[7].read_address[3]` | 8.24 |
| `u_core.events.channel[7].read_address[0]` | 8.09 |
| `u_core.events.channel[7].read_address[11]` | 8.04 |

### lane_left

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_left.u_logic | u_left.u_logic | register CE | 54 | -2.20 |
| u_left.u_logic | u_left.u_logic | register | 7 | -1.86 |
| u_left.u_logic | u_left.u_logic | register LSR | 47 | -1.45 |
| u_left.u_logic | u_left.u_logic | block RAM | 21 | -0.90 |
| u_lane_left_reset.g_leaf | u_left.u_logic | register LSR | 20 | -0.59 |

Register-driven nets longer than 50% of the period (6, longest first, at most 15):

| Net | Clock edge to endpoint (ns) |
|---|---|
| `u_left.u_logic.u_bridge.g_channel[0].channel_address[8]` | 8.31 |
| `u_left.u_logic.u_bridge.g_channel[0].channel_address[5]` | 8.21 |
| `u_left.u_logic.u_bridge.g_channel[0].channel_address[6]` | 8.04 |
| `u_left.u_logic.u_bridge.g_channel[0].channel_address[3]` | 7.85 |
| `u_left.u_logic.u_bridge.g_channel[0].channel_address[0]` | 7.82 |
| `u_left.u_logic.u_bridge.g_channel[0].channel_address[9]` | 7.58 |

### lane_right

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_right.u_logic | u_right.u_logic | register CE | 11 | -1.29 |
| u_right.u_logic | u_right.u_logic | register | 10 | -0.97 |
| u_right.u_logic | u_left_edge | register CE | 2 | -0.22 |
| u_right.u_logic | u_left_decision | register CE | 8 | -0.22 |

# Seed 18

Written by `pnr/endpoints.py` from the detailed nextpnr report. The slack of each endpoint is its arrival time less the clock's insertion delay, taken from the clock's critical path, so the worst estimate equals nextpnr's own figure (compared in the first table).

| Clock | Target (ns) | Worst estimate (ns) | nextpnr worst (ns) | Failing endpoints |
|---|---|---|---|---|
| adc0_dco_p | 3.70 | met | 1.52 | 0 |
| adc1_dco_p | 3.70 | met | 2.13 | 0 |
| core_clk | 16.67 | -0.20 | -0.20 | 2 |
| host_clk | 8.00 | -4.68 | -4.68 | 1327 |
| host_clk_txc | 8.00 | met | 6.15 | 0 |
| lane_left | 7.41 | -3.96 | -3.96 | 261 |
| lane_right | 7.41 | -2.03 | -2.03 | 120 |
| rgmii_rxc | 8.00 | met | 1.44 | 0 |
| sdram_clk_core | 10.00 | met | 1.04 | 0 |
| sdram_clk_pin | 10.00 | met | 8.12 | 0 |

### core_clk

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_core.analysis | u_core.analysis | multiplier | 2 | -0.20 |

### host_clk

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_host_reset.g_leaf | u_status_right | register LSR | 201 | -4.68 |
| u_host_reset.g_leaf | u_right_gearing | register LSR | 14 | -3.98 |
| u_host_reset.g_leaf | u_host.control | register LSR | 17 | -3.96 |
| u_host_reset.g_leaf | u_right_gearing.u_sync | register LSR | 1 | -3.96 |
| u_host_reset.g_leaf | u_host_reset.g_leaf | register LSR | 1 | -3.79 |
| u_host.registers | u_host.registers | register | 90 | -3.73 |
| u_core.events | u_core.events | register | 134 | -3.64 |
| u_host_reset.g_leaf | u_host.seconds | register LSR | 497 | -3.41 |
| u_right_gearing | u_right_gearing | register CE | 1 | -3.15 |
| u_host_reset.g_leaf | u_host_reset.g_leaf | register CE | 1 | -2.98 |
| u_host_reset.g_leaf | u_host.settings_ack_sync | register LSR | 1 | -2.81 |
| u_host_reset.g_leaf | u_host.g_settings | register LSR | 3 | -2.81 |
| u_host.streamer | u_host.streamer | register | 32 | -2.65 |
| u_host_reset.g_leaf | u_host_levels | register LSR | 4 | -2.62 |
| u_right_gearing | u_host.control | register | 3 | -2.61 |
| u_right_gearing | u_right_gearing | register | 8 | -2.10 |
| u_host.streamer | u_host.streamer | register CE | 16 | -2.07 |
| u_host.registers | u_host.registers | block RAM | 1 | -1.53 |
| u_right_gearing | u_host_reset.g_leaf | register | 1 | -1.37 |
| u_host_reset.g_leaf | u_host.registers | register LSR | 180 | -1.30 |
| u_host_reset.g_leaf | u_status_left | register LSR | 36 | -1.30 |
| u_capture | u_capture | register | 55 | -1.08 |
| u_host.seconds | u_host.seconds | register | 5 | -0.99 |
| u_host | u_host.engine | block RAM | 3 | -0.92 |
| u_host.engine | u_host.engine | block RAM | 4 | -0.85 |
| u_host.engine | u_host.engine | register CE | 1 | -0.79 |
| u_host.engine | u_host.builder | register CE | 7 | -0.79 |
| u_host.engine | u_host.engine | register | 3 | -0.67 |
| u_host.control | u_host.control | register | 1 | -0.52 |
| u_capture | u_capture | register LSR | 1 | -0.51 |
| u_host.engine | u_host.engine | register LSR | 1 | -0.49 |
| u_host.builder | u_host.builder | register | 2 | -0.23 |
| u_host_reset.g_leaf | u_host | register LSR | 1 | -0.05 |
| u_status_left | u_status_left | register CE | 1 | -0.05 |

Register-driven nets longer than 50% of the period (3, longest first, at most 15):

| Net | Clock edge to endpoint (ns) |
|---|---|
| `u_host.registers.lane_wdata[5]` | 9.09 |
| `train_right` | 8.16 |
| `u_status_left.take` | 7.69 |

### lane_left

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_left.u_logic | u_left.u_logic | register CE | 62 | -3.96 |
| u_lane_left_reset.g_leaf | u_left.u_logic | register LSR | 133 | -1.06 |
| u_left.u_logic | u_left.u_logic | register | 10 | -0.95 |
| u_lane_left_reset.g_leaf | u_left | register LSR | 9 | -0.89 |
| u_left.u_logic | u_left.u_logic | register LSR | 46 | -0.15 |
| u_lane_left_reset.g_leaf | u_left_commands | register LSR | 1 | -0.05 |

### lane_right

| Driver unit | Endpoint unit | Endpoint kind | Endpoints | Worst slack (ns) |
|---|---|---|---|---|
| u_lane_right_reset.g_leaf | u_right.u_logic | register LSR | 112 | -2.03 |
| u_right.u_logic | u_right.u_logic | register | 3 | -1.46 |
| u_lane_right_reset.g_leaf | u_left_edge | register LSR | 3 | -0.33 |
| u_right.u_logic | u_right.u_logic | register CE | 2 | -0.15 |
