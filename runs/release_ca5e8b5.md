# Complete chip at ca5e8b5 on four seeds

We synthesized ca5e8b5 from a clean clone (`make synth`: 39,470 LUT4, 32,353
FF, 57 DP16KD and 81 PDPW16KD) and placed and routed it with `make pnr-seeds
FLOW_JOBS=4` on the committed LPF, HeAP and router1, seeds 1 to 4 side by
side on an otherwise lightly loaded machine (load 3 to 6). No allow-fail or
allow-unconstrained option. Every route ran to its end, and every seed met
every clock, setup and hold (`flow/report.py --mode pnr`):

| Seed | clk_core | clk_tx | clk_rx0 | clk_rx1 | clk_audio | clk_hram | clk_hram90 | Hold | HeAP | SA | Router1 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 59.78 | 126.98 | 159.03 | 154.54 | 151.56 | 125.33 | 272.33 | 0 | 301 s | 317 s | 5,279 s |
| 2 | 56.35 | 129.60 | 150.69 | 141.72 | 152.02 | 128.29 | 232.02 | 0 | 179 s | 437 s | 9,661 s |
| 3 | 62.48 | 131.15 | 138.62 | 134.73 | 149.99 | 127.75 | 232.23 | 0 | 223 s | 422 s | 7,550 s |
| 4 | 59.49 | 132.07 | 159.82 | 145.50 | 161.06 | 133.12 | 296.74 | 0 | 227 s | 427 s | 10,355 s |

Targets in MHz: 50, 125, 125, 125, 24.576, 100, 100. `clk_tx90` has no
timed path (it clocks only the TXC output cells).

| Resource | Used | Device |
|---|---|---|
| LUT4 sites | 62,657 | 83,640 |
| FF | 32,353 | 83,640 |
| EBR | 138 | 208 |
| I/O | 94 | 365 |
| PLL | 2 | 4 |

`clk_tx` on the committed seed has 1.98 MHz of margin, the thinnest of any
clock. The placer's estimates before routing were far below the routed
figures (seed 1: `clk_core` 45.73 MHz, `clk_hram` 86.30 MHz), so an estimate
below target is no reason to stop a route here. `make bitstream` packed seed
1's configuration into 2,247,609 bytes; the bitstream is not committed.

![placement, seed 1](pnr_release_ca5e8b5_seed1.png)

## Long cases on the same commit

`make sim-long SIM_JOBS=5` on the same clean clone: 19 of 20 cases passed.
`stated`, `one_bank` and `slip` ran 211.6 ms with 47,935 frames a port, none
late, missing or mismatched, smallest margins 3.710, 3.710 and 3.530 µs.
`full` (200 ms with full-size transit, PTP, host traffic and a 50 ms trace)
passed with 48,715 frames a port, smallest margin 1.134 µs, 2,506 and 2,528
transit frames forwarded. `full_size_transit` forwarded 492 full-size frames
a port in 1,920 ticks (0.2562 a tick). `jump_transit` failed as before
(`SLIP_COUNT reads 00000001, expected 00000000`), listed in the README.

## I/O budgets

`flow/io_budget.py` on seed 1's report: RGMII transmit 0.47 ns, RGMII
receive hold -1.75 ns (not met on paper, assumed RXC insertion), SPI 0.99 ns
of its 7 ns, MDIO 44.98 ns, HyperRAM 0.80 ns, TDM 9.27 ns. The tables are in
the specification (I/O timing).

## Not run on this route

The crossing check (`make check-crossings`) was not run on these routes, so
the specification's crossing table still holds the ef52864 figures and its
rows marked not yet measured. `make results` was not run as one target;
its parts above ran by hand. Coverage and the netlist smoke test were not
rerun on this commit.
