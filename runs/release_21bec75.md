# Release candidate 21bec75: `make results` from a clean clone

21bec75 holds two RTL fixes on top of df45b07, each for a miss of the
df45b07 release routes:

- `mac_rx` (6ea463f) reads the receive FIFO's `wr_up` directly only at an
  SFD and a registered copy everywhere else, and forms the lost count's sum
  from registers with the status word's copy selected last. On df45b07
  seeds 2 and 4 `clk_rx0` missed at 120.70 and 122.91 MHz through ten LUT
  levels from `write_alive` into the lost count. In the synthesized chip
  the deepest `mac_rx` cone falls from 10 to 7 LUT levels (the body-byte
  data path now). Out of context `rx_path` meets 190.99 MHz and `mac_rx`
  212.18 MHz at 167 MHz (worst of three seeds).
- The SPI SCLK and MOSI synchronizers take their first stage in the pins'
  input registers and MISO leaves from its pin's output register (21bec75),
  so the SPI crossing bound no longer depends on placement (4.50 ns of
  7 ns, lead 0.37 ns of 2 ns, Trellis database figures). The pack log puts
  all three flops in SIOLOGIC (14 SIOLOGIC against 11).

We ran `make results` on a clean clone of 21bec75 at 00:55, its five chains
side by side. Every step outside the route chain passed (49 of the 56
steps, all with status 0). The four routes did not finish.

## Complete chip on four seeds

Synthesis: 39,470 LUT4, 8,045 CCU2C, 32,360 FF, 57 DP16KD and 81 PDPW16KD.
Packed: 62,661 of 83,640 LUT4 sites (74 %), 138 of 208 EBR, 94 of 365 I/O,
22 IOLOGIC and 14 SIOLOGIC, 2 of 4 PLLs. HeAP and router1 as `flow/pnr.sh`
sets them, committed LPF, no allow option.

| Seed | HeAP | SA | Router1 at landing | Arcs left |
|---|---|---|---|---|
| 1 (committed) | 420 s | 636 s | not finished, 9,521 s | 45,090 |
| 2 | 473 s | 674 s | not finished, 9,435 s | 50,404 |
| 3 | 444 s | 691 s | not finished, 9,412 s | 53,288 |
| 4 | 515 s | 770 s | not finished, 9,259 s | 35,558 |

Arcs left every 100,000 iterations:

| Iterations | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1,000 | 251,638 | 251,518 | 251,485 | 251,594 |
| 201,000 | 166,347 | 160,471 | 161,380 | 159,997 |
| 401,000 | 102,662 | 94,454 | 94,496 | 87,207 |
| 601,000 | 62,837 | 61,904 | 63,879 | 47,081 |

The routes of df45b07 finished seeds 2, 3 and 4 in 8,657 to 12,831 s, and
at ca5e8b5 all four finished in 5,279 to 10,355 s. At about 9,400 s these
four had 35,000 to 54,000 arcs left and were taking 40 to 95 s per 1,000
iterations. No clock of 21bec75's complete chip is shown met, so the
release bar is not met. Placement estimates before routing gave `clk_rx0`
139.16 to 149.48 MHz and `clk_rx1` 149.48 to 181.46 MHz, against 123.21 to
160.64 and 126.21 to 156.76 MHz for df45b07, but only a finished route can
show the `mac_rx` fix.

```
Info:     728000 |   222281     500542 |  542   458 |     45090|      54.33    9520.58|
```

## Where the router fights

To see where the routes stall we placed seed 1 again with `--no-route`
(the same HeAP and SA figures as the release run's seed 1) and routed that
placement with router2, 8 threads and `--router2-heatmap`. A placed
netlist keeps the placing run's `router` setting, which overrides the
command line, so the setting was changed to router2 in a copy. Router2's
overuse fell from 105,905 wires at its first iteration to 18,666 at the
seventh and 16,634 at the tenth, when it was stopped: the same slow tail as
on earlier netlists.

The congestion map of its seventh iteration
(`flow/congestion_png.py`, red is 12 or more overused wires in a tile):

![router2 congestion, 21bec75 seed 1, iteration 7](router2_congestion_21bec75_seed1.png)

39.4 % of the 36,958 overused wires lie in the corner from X 95, Y 48 to the
bottom right, about an eighth of the die. That is where the sample store
(X 104 to 121, Y 51 to 86, its 48 block RAMs), the TDM front end and two of
the engines sit. By net, the store's nets carry 12,594 of 38,094 counts and
the engines' 6,341. The most congested store nets are the crossbar's
`data_select` bits (42 to 51 each): every engine's 24-bit response is an
AND-OR of all 32 bank ports, so 768 bank data wires and 128 select lines,
each with a fan-out of 24, meet in the block RAM columns.

![placement, 21bec75 seed 1](pnr_21bec75_seed1_placed.png)

The fix is in the crossbar's response path: select per group of banks
next to their block RAMs and register the result, so that only four 24-bit
words per group cross to the engines. That adds a read cycle, which
`XBAR_READ_LATENCY`, the engines' gather timing and the window arithmetic
must take. Not made here, because it needs the engine and window tests
rerun and a new route.

## Placer settings tried

On df45b07's netlist beside this work:

- `--placer-heap-beta 0.75` on seed 1 gave a router log identical to the
  default's for the first 100,000 iterations, so it did not change the
  placement. Stopped.
- The static placer on seeds 1 to 4: ahead of HeAP early (about 58,000
  arcs left at 2,400 s against 71,000 to 75,000) but not in the tail:
  41,000 to 44,000 arcs left at 5,500 s, where HeAP's seeds had 39,000 to
  50,000. Its `clk_core` on earlier netlists was 46.58 and 50.11 MHz against
  HeAP's 56 to 59 MHz. The flow keeps HeAP. Stopped unfinished.

## Everything else

| Step | Result |
|---|---|
| `sim-long` | 20 of 20. `stated`, `one_bank`: 47,935 frames a port, margin 3.710 µs; `slip` 3.530 µs; `full` 48,715 frames a port, none late, margin 1.134 µs, 12,719 trace records within ±2 ns, 335 and 462 timestamps within 4 ns; `full_size_transit` 492 full-size frames in 1,920 ticks (0.2562 a tick); `host_full_size` head dropped after 25,002 cycles, 1.286 µs; `link_down_worst` 3.710 µs; `overload` other port 1.126 µs; `jump_transit` `SLIP_COUNT` 0 after six jumps, 1.131 µs |
| `sim-bad`, `sim-metastable` | 34 of 34 bad inputs caught; 14 of 14 |
| `four-state`, `four-state-bad` | 106 passed, 0 failed; all five bad cases detected |
| `coverage` | 93.4 % from the top-level cases, 98.6 % merged |
| Out of context, worst seed | scheduler 74.68, gate 81.83, switch 77.08, trace capture 83.38, host frames 115.73, store 125.82 MHz at 67; `rx_path` 190.99, `mac_rx` 212.18, `tx_side` (HeAP) 181.62, `tx_bridge` 205.80, `mac_tx` 226.04 MHz at 167; HyperRAM controller 182.65 MHz at 133 |
| Unit bad targets, `test-metastable`, `windows-check`, `pin-table`, `model-test` | all pass |

The long-case figures equal df45b07's, as expected of two changes that
move no frame.

Not run at landing: `pnr` (waits for the routes), `bitstream`,
`check-crossings-seeds`, `check-crossings-bad`, `io-budget`, `floorplan`.
`make check-crossings` with the new list was shown failing on df45b07
seed 3's route, whose SPI flops are in the fabric: both first stages named
as fabric flops and MISO as driven from the fabric. It has not yet passed
on a route of 21bec75.
