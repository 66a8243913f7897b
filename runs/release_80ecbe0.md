# Release 1.1, 80ecbe0: `make results` from a clean clone

80ecbe0 is the first route of the per-flow VLAN tags and priority (RTL of
8bc272b to 80ea6f0) and holds two mends on top of it:

- Egress gate: a void head sample (taken while the queue's own frame was in
  progress, or in the cycle of a decision, drop or strobe on the queue) was
  taken for an empty queue, so a later class started in the first idle cycle
  after each frame and in the two cycles after each drop. Under a backlog
  PTP and host frames, and high and low transit frames, alternated. A
  void sample, and a head being dropped, now hold back the later classes.
- Receive counts: an overflowed runt counted in `RX_RUNTS` and in
  `RX_OVERFLOW` (the receive bridge's runt, oversize and `RX_ER` events did
  not exclude status bit 27), and the switch ingress counted an overflowed
  frame in its status error counters beside `RX_CUT`. Both now count it
  once.

We cloned 80ecbe0 at 04:38 and ran `make results`, its five chains side by
side. The routes ended between 06:15 and 06:46, and every other chain
before the last route. Then the committed seed was moved from 1 to 3 (5fe7204, below), the
checkout was fast-forwarded to 8a2814e, which changes no input of synthesis
or place and route, and `pnr`, `bitstream`, `check-crossings`,
`check-crossings-bad`, `io-budget` and `floorplan` were run again on seed 3.
Three failures of other chains were testbench faults and were mended and
run again on later commits (last section).

## Complete chip on four seeds

Synthesis: 41,816 LUT4, 33,756 FF, 58 DP16KD, 90 PDPW16KD. Packed: 66,975 of
83,640 LUT4 sites (80 %), 33,753 FF, 148 of 208 EBR, 94 of 365 I/O, 2 of 4
PLLs. HeAP and router1 as `flow/pnr.sh` sets them, committed LPF, no allow
option, `flow/report.py --mode pnr`:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50 | 59.97 | 59.76 | 62.74 | 54.22 |
| `clk_tx` | 125 | **117.74** | 133.83 | 133.26 | **119.03** |
| `clk_rx0` | 125 | 168.12 | 174.49 | 182.55 | 167.98 |
| `clk_rx1` | 125 | 161.76 | 186.36 | 166.06 | 174.83 |
| `clk_audio` | 24.576 | 152.44 | 152.93 | 171.06 | 145.79 |
| `clk_hram` | 100 | 118.65 | 122.77 | 114.05 | 119.08 |
| `clk_hram90` | 100 | 249.63 | 257.47 | 264.97 | 265.67 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

| Seed | HeAP | SA | Router1 |
|---|---|---|---|
| 1 | 322 s | 688 s | 4,598 s |
| 2 | 194 s | 862 s | 4,471 s |
| 3 | 320 s | 641 s | 6,339 s |
| 4 | 367 s | 744 s | 5,947 s |

Seeds 2 and 3 meet every clock, setup and hold. Seeds 1 and 4 miss
`clk_tx` on the same path of port 1's transmit bridge:

```
Info: Critical path report for clock 'clk_tx' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_core.g_port[1].u_bridge.u_fifo.read_gray_TRELLIS_FF_Q_5.Q
...
Info: 2.19 ns logic, 6.21 ns routing
```

It runs from the read side of the bridge's `cdc_fifo` (read gray pointer,
`rd_valid`), through the distributed RAM word to the MAC's `in_ready` and
`read_accept`, into the clock enable of the read counter: 12 LUT levels,
2.19 ns of logic and 6.2 to 6.3 ns of routing against 8 ns. At release 1.0
the same path met 131.61 to 134.19 MHz on every seed; the chip now fills
80 % of the LUT4 sites, and the path's cells on seed 1 lie in columns 6 to
9 of rows 74 to 78. The fix at the cause is a registered read stage in
the transmit bridge (one `clk_tx` cycle more latency in the bridge, which
the wire-start and timestamp figures would have to take in), or a region
that holds each port's transmit side near its pins. Neither was made,
because either needs a new route of all four seeds.

The release bar (the committed seed and one other meet every clock) is met
with seed 3 committed and seed 2. Until 80ecbe0 the committed seed was 1,
which here misses `clk_tx`. 5fe7204 makes seed 3 the committed seed, as the
seed of the two that meet with the larger `clk_core` margin. All four seeds
are reported above.

![placement, 80ecbe0 seed 3](pnr_release_80ecbe0_seed3.png)

`make bitstream` packed seed 3's route with `ecppack` (2,270,789 bytes, not
committed).

## Crossings, I/O budgets, floorplan

- `check-crossings-seeds`: every listed crossing found and within its bound
  on all four seeds, no unlisted crossing, PLL phases as the Clocks table
  (90° on `clk_tx90` and `clk_hram90`). On seed 3: SPI SCLK 4.50 ns of 7
  (fixed), MOSI's lead 0.37 ns of 2 (fixed), least settling time of a first
  stage 6.37 ns (tx stamp read pointer), the specification's table in
  agreement with the list.
- `check-crossings-bad` on seeds 1 and 3: every bad input rejected.
- `io-budget` on seed 3: status 3 (make reports 2), because the RGMII
  receive margins are negative on paper: setup -0.03 ns and hold -0.77 ns
  with 39 taps of input delay, the assumed 25 ps a tap and the assumed RXC
  insertion of 1.0 to 3.0 ns (listed). The other worst margins: RGMII
  transmit 0.47 ns at our pins, SPI 9.63 ns (MOSI setup), MDIO 44.55 ns,
  HyperRAM 0.80 ns, TDM 10.74 ns. The tables are in the specification's
  I/O timing section.
- `floorplan` on seed 3: the tables of `doc/floorplan.rst`.

## Everything else

| Step | Result at 80ecbe0 |
|---|---|
| out of context, 27 steps (26 units on three seeds, the packet engine, the audio egress and the timebase) | every seed of every unit met its target; scheduler 74.79, switch 80.32, gate 85.32 MHz worst at 67; receive path 211.10, receive MAC 212.18 MHz at 167 |
| `sim-long` | 25 of 28 passed; `overload`, `link_loss` and `membership` failed (below) |
| `sim-bad`, `sim-metastable` | 40 of 40 bad inputs caught; 14 of 14 |
| `four-state`, `four-state-bad` | failed (below) |
| `coverage` | failed: `tb_gate_classes` run but not built with coverage (below) |
| `netlist-smoke` | `host_frames` on the synthesized netlist: pass, 1,930 frames a port, none late, missing or mismatched, margins 1.114 and 1.130 µs, 11 transmit and 14 receive timestamps within their limits; 971 s |
| `windows-check` | 14 tables, 0 problems |
| `test-engine-bad`, `test-sched-bad`, `test-gate-bad`, `test-gate-rtl-bad`, `test-switch-bad`, `test-switch-rtl-bad`, `test-rx-bad`, `test-hram-bad`, `test-store-mutants`, `test-audio-bad`, `test-mac-inject`, `test-metastable`, `test-host-metastable`, `test-rx-wrap`, `model-test`, `pin-table` | passed |

Long cases that passed: `stated`, `one_bank` 47,935 frames a port, margin
3.710 µs; `slip` 3.530 µs; `full` 48,721 frames a port, none late, margin
1.134 µs, 12,719 trace records equal to the pins within ±2 ns, 335 and 462
timestamps within 4 ns, 2,506 and 2,528 transit frames forwarded;
`vlan_full` 48,780 frames a port, margins 1.222 and 1.394 µs, 12,640 trace
records; `full_size_transit` 492 full-size frames a port in 1,920 ticks,
0.2562 a tick; `link_down_worst` 3.710 µs on the other port.

## Failures of the run and what followed

| Step | Failure | Cause | Fix, and the run after it |
|---|---|---|---|
| `pnr-seeds`, `pnr`, `bitstream` | seeds 1 and 4 miss `clk_tx` (117.74, 119.03 MHz); `pnr` and `bitstream` read seed 1 | the transmit bridge path above | committed seed 3 (5fe7204); `pnr` and `bitstream` on seed 3 passed |
| `sim-long` `overload` | 2,607 good transit frames missing against 2,606 counted drops | the top-level sum left out `TRANSIT_UNFIT` outside the VLAN cases; one low-class head was dropped as unfit | 8ade46b counts both classes' unfit heads in every case; `overload` long passed |
| `sim-long` `membership` | a must-forward frame missing at port 0; look-ahead entry 0 above zero for one period | the frame was dropped by port 0's full low-class queue (counted), which the case's line-rate low-class stream keeps full; the period was cut short at 463 cycles by the jump pulse of the time set | 25b13c2 sends the must-forward frames in the high class and leaves a period ended by a jump pulse unjudged; long and short forms passed |
| `sim-long` `link_loss` | four packets missing after the 100 ms outage, resume 2,041.7 µs after the return | `rgmii_rx` reads the link status only between frames and the PHY model started a 1,268-byte frame as the link came back, so the chip saw the link 10.3 µs later, while the testbench allowed 10 µs from 8 µs before | 577c49e settles 24 µs; long form passed, latest resume 1,044.6 µs |
| `four-state`, `four-state-bad` | `commit_error_event` unknown 213.83 µs into the run | the four-state testbench wrote 10 shadow words a flow, so `FLOW_VLAN` (no reset value) was unknown at the commit check | 577c49e writes offset 10; `four-state` 111 passed, 0 failed |
| `coverage` | `tb_gate_classes` exit 127 | `COV_UNIT_RUNS` ran it, `COV_UNIT_BINS` did not build it | 0b790a3; `make coverage` on a clean clone of 0b790a3: 94.6 % top level (35 cases), 98.6 % merged, every run passed |

Three of the long failures were present before 80ecbe0: `overload`,
`membership` and `link_loss` failed in the same way on 5614f5a, whose
egress gate and receive counters are the old ones. The long cases after the
testbench mends were run again on a clean clone of 5fe7204, whose RTL is
80ecbe0's:

| Step | Result at 5fe7204 |
|---|---|
| `sim-long` | 28 of 28 passed; `link_loss` latest resume 1,044.6 µs; `full` 48,737 frames a port, margin 1.134 µs; `vlan_full` pass |
| `four-state` | 111 passed, 0 failed, vvp 85 s |
| `four-state-bad` | the good run passed and all five bad cases (`mdc`, `queued`, `preamble`, `fcs`, `hram`) were detected |

CI (`.ci/run` with an empty environment) on a clean clone of 8a2814e, beside
that run: 19 of 19 stages, `sim-short` 35 of 35, about 12.5 minutes.
