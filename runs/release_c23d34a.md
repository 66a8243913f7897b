# Release 1.0, c23d34a: `make results` from a clean clone

c23d34a holds two RTL changes on top of 21bec75, whose routes had not
finished after 9,400 s:

- The sample store's response path (47b5611). Each engine's sample was an
  AND-OR of all 32 bank ports, fed from a fabric read register at each
  bank, and a router2 congestion map of 21bec75 seed 1 put the crossbar's
  select bits at the top of the congested nets. The block outputs are now
  taken unregistered, each group of four banks selects its engines' words
  into a group register, and the response register ORs the four groups.
  `XBAR_READ_LATENCY` stays 4, so the engines and the window arithmetic are
  unchanged. FF count 32,360 to 31,953.
- MOSI's input register on the falling core edge (a9cda10). MOSI was taken
  a full core period before SCLK was seen high, so SPI timing's 20 ns of
  setup sat exactly at the design's limit and `test-host-metastable`
  failed five 21 ns reads. Its sampling instant now lies within 10 ns of
  the SCLK rise.

3077390 and c23d34a change only the crossing check, its bad inputs, the
store mutants, `flow/io_budget.py` and documents: an independent review of
47b5611 and a9cda10 found that the check's synchronizer depth compared the
clock edge, so MOSI's falling first stage ended its chain at depth 1 and
every route would have failed, and the first run of the new bad inputs on
seed 2's route crashed on a missing figure (a traceback, not the expected
message). Both were fixed before the route chain reached its checks.

We cloned a9cda10 at 04:41 and ran `make results`, its five chains side by
side. The checkout was fast-forwarded to 3077390 at 05:17 and to c23d34a
at 07:09. No step had yet read a file that those commits change (the
completed steps were out-of-context units, `model-test`, `pin-table`,
`windows-check`, `test-metastable` and `test-host-metastable`; the routes
were running), and they change no input of synthesis or place and route, so
the stamps of the routes are those of c23d34a. The route processes ran at
nice -5 beside the other chains.

## Complete chip on four seeds

Synthesis: 39,395 LUT4, 8,056 CCU2C, 31,956 FF, 57 DP16KD, 81 PDPW16KD.
Packed: 62,608 of 83,640 LUT4 sites (74 %), 31,953 FF, 138 of 208 EBR,
94 of 365 I/O, 22 IOLOGIC and 14 SIOLOGIC, 2 of 4 PLLs, 8 DCCA. HeAP and
router1 as `flow/pnr.sh` sets them, committed LPF, no allow option.

| Clock (MHz) | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50 | 62.54 | 56.12 | 61.64 | 60.28 |
| `clk_tx` | 125 | 131.61 | 132.45 | 134.19 | 132.71 |
| `clk_rx0` | 125 | 193.84 | 172.41 | 164.04 | 182.75 |
| `clk_rx1` | 125 | 176.74 | 159.52 | 159.49 | 169.18 |
| `clk_audio` | 24.576 | 141.52 | 159.13 | 172.41 | 150.01 |
| `clk_hram` | 100 | 124.58 | 115.87 | 121.20 | 119.82 |
| `clk_hram90` | 100 | 272.33 | 271.30 | 267.52 | 246.43 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every seed met every clock, setup and hold. `clk_tx90` clocks only the TXC
output registers and has no timed path; its constraint is checked.

| Seed | HeAP | SA | Router1 | Iterations |
|---|---|---|---|---|
| 1 | 361 s | 751 s | 7,685 s | 738,670 |
| 2 | 316 s | 1,058 s | 6,303 s | 689,721 |
| 3 | 508 s | 925 s | 6,981 s | 822,047 |
| 4 | 277 s | 721 s | 7,122 s | 728,774 |

```
Info:     738670 |   215269     513427 |   87   482 |         0|       5.69    7684.68|
Info: Max frequency for clock   'clk_core': 62.54 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock     'clk_tx': 131.61 MHz (PASS at 125.00 MHz)
```

Arcs left, against 21bec75 (`runs/release_21bec75.md`):

| Iterations | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 21bec75, four seeds |
|---|---|---|---|---|---|
| 201,000 | 166,080 | 146,033 | 178,461 | 147,616 | 159,997 to 166,347 |
| 401,000 | 95,854 | 78,644 | 106,202 | 77,788 | 87,207 to 102,662 |
| 601,000 | 45,384 | 34,903 | 58,757 | 38,113 | 47,081 to 63,879 |
| end | 0 at 738,670 | 0 at 689,721 | 0 at 822,047 | 0 at 728,774 | 45,090 left at 728,000 (seed 1) |

The first 600,000 iterations look like 21bec75's; the tail no longer
stalls. Placement picture of the committed seed:

![placement, c23d34a seed 1](pnr_release_c23d34a_seed1.png)

`make bitstream` packed seed 1's route with `ecppack` (2,247,609 bytes,
not committed).

## Congestion before and after

Seed 1's placement of 3077390 (the same netlist) was made again with
`--no-route` (the same checksum as the release run's seed 1) and routed
with router2, 6 threads and `--router2-heatmap`, beside the release run:

| router2 iteration | 21bec75 overuse | 3077390 overuse |
|---|---|---|
| 1 | 105,905 | 103,381 |
| 7 | 18,666 | 13,789 |
| 10 | 16,634 | 10,998 |
| 17 | not run | 12,430 |

At the seventh iteration the bottom-right corner (X 95, Y 48 to the far
corner) holds 27.6 % of the overused wires against 39.4 %. By net, the
crossbar's count fell from 5,082 to 1,611 and the store's own nets from
4,865 to 2,867; the engines are now the most congested (7,582 of 27,956,
mostly the frame builders' and frame buffers' nets).

![router2 congestion, 3077390 seed 1, iteration 7](router2_congestion_3077390_seed1.png)

router2 does not converge on either netlist (its overuse rose again after
the eleventh iteration here), and `--router2-alt-weights` stood at 14,533
after 18 iterations. Both were stopped. The flow keeps router1, which
finished every seed.

## Crossings, I/O budgets, floorplan

- `check-crossings-seeds`: every listed crossing found and within its
  bound on all four seeds, no unlisted crossing, PLL phases as the Clocks
  table (90° on `clk_tx90` and `clk_hram90`), the specification's table in
  agreement with the list. SPI SCLK 4.50 ns of 7 (fixed), MOSI's lead
  0.37 ns of 2 (fixed).
- `check-crossings-bad` on seed 1: all twelve bad inputs rejected, among
  them the three new ones (SCLK's first stage out of its input register,
  MOSI listed on the rising edge, MOSI's half-cycle path 10 ns late:
  "takes 11.23 ns with setup, more than half the period").
- `io-budget`: status 2, because the RGMII receive hold is -1.75 ns on
  paper (assumed RXC insertion of 1.0 to 3.0 ns), unchanged from df45b07
  and listed. The other worst margins: RGMII transmit 0.47 ns, SPI 9.63 ns
  (MOSI setup), MDIO 44.80 ns, HyperRAM 0.80 ns, TDM 9.79 ns. The tables
  are in the specification's I/O timing section.
- `floorplan`: the unit and block RAM tables of `doc/floorplan.rst`.

## Everything else

| Step | Result |
|---|---|
| `sim-long` | 20 of 20, the same figures as 21bec75. `stated`, `one_bank`: 47,935 frames a port, margin 3.710 µs; `slip` 3.530 µs; `full` 48,715 frames a port, none late, margin 1.134 µs, 12,719 trace records within ±2 ns, 335 and 462 timestamps within 4 ns, transit 2,506 and 2,528 forwarded; `full_size_transit` 0.2562 a tick; `host_full_size` head dropped after 25,002 cycles; `link_down_worst` 3.710 µs; `overload` other port 1.126 µs; `jump_transit` `SLIP_COUNT` 0 after six jumps |
| `sim-bad`, `sim-metastable` | 34 of 34 bad inputs caught; 14 of 14 |
| `four-state`, `four-state-bad` | 106 passed, 0 failed over 448 µs; all five bad cases detected |
| `coverage` | 93.4 % (3,882 of 4,155 lines) from the top-level cases, 98.6 % merged |
| `netlist-smoke` | `host_frames` on the synthesized netlist: pass, 1,925 frames a port, none late, missing or mismatched, margins 1.114 and 1.130 µs, every host and PTP frame byte for byte, 403 and 373 transit frames forwarded, 11 transmit and 14 receive timestamps within their limits; 2,365 s for 20,179 µs on one thread |
| Out of context, worst seed | scheduler 74.68, gate 81.83, switch 77.08, trace capture 83.38, host frames 115.73, store 115.71 MHz at 67; `rx_path` 190.99, `mac_rx` 212.18, `tx_side` (HeAP) 181.62, `tx_bridge` 205.80, `mac_tx` 226.04 MHz at 167; HyperRAM controller 182.65 MHz at 133; timebase 100.09 MHz at 67 |
| `test-host-metastable` | 302 passed, 0 failed (new in `make results`) |
| Unit bad targets, `test-metastable`, `windows-check`, `pin-table`, `model-test` | all pass; `test-store-mutants` all six mutants detected, the two new ones of the response path with 294,478 and 179,866 failures |

The target ran from 04:41 to 07:56 (3 h 15 min). Its summary line reads
"results at a9cda10: 56 passed, 1 failed" and names `io-budget`; make
expanded the commit into the recipe when the target started, before the two
fast-forwards.

## Step logs lost

At 07:33, with every step done but `netlist-smoke`, a `make -n -p
results` in the clone (to list the steps) ran the step lines, which start
with `+` and so run under `-n`, and their dry-run sub-makes replaced every
step's log in `build/results` and wrote a status of 0 for every step,
`io-budget` and the running `netlist-smoke` included. The routes, reports,
bitstream, simulation logs, coverage data, out-of-context reports and
crossing outputs live in their own folders and were not touched, and the
figures above are read from them. The statuses had been read at 07:29 and
07:31, before the dry run (all 0 but `io-budget` 2, `netlist-smoke`
running), and were put back from that reading: `io-budget` set to 2 and
`netlist-smoke`'s removed so that its own chain writes it. 219f958 makes a
dry run of `make results` write nothing.
