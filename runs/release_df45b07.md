# Release candidate df45b07: `make results` from a clean clone

df45b07 holds two RTL fixes on top of ca5e8b5: the HyperRAM CK flops get a
release flop of their own (the shared hram reset reached them in 7.55 ns
against 7.50 ns on ca5e8b5 seed 1), and the TDM front end holds a slip for
eight audio cycles so that a time set is not counted as one. We ran
`make results` on a clean clone of df45b07 at 18:24, its five chains side by
side. Every step outside the route chain had ended by 20:30. The four
routes ran on with HeAP and router1, as `flow/pnr.sh` sets them, and at
landing the committed seed had not finished.

## Complete chip on four seeds

Synthesis: 39,524 LUT4, 32,358 FF, 57 DP16KD and 81 PDPW16KD. Packed:
62,709 of 83,640 LUT4 sites (74 %), 138 of 208 EBR, 94 of 365 I/O, 2 of 4
PLLs. `flow/report.py --mode pnr` on each finished route, committed LPF, no
allow-fail or allow-unconstrained option:

| Seed | clk_core | clk_tx | clk_rx0 | clk_rx1 | clk_audio | clk_hram | clk_hram90 | Hold | HeAP | SA | Router1 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | not finished | | | | | | | | 584 s | 561 s | not finished, 12,979 s at landing |
| 2 | 59.05 | 135.67 | **120.70** | 152.91 | 148.26 | 124.18 | 234.30 | 0 | 746 s | 572 s | 8,657 s |
| 3 | 59.34 | 137.91 | 144.20 | 139.65 | 141.94 | 122.64 | 248.39 | 0 | 703 s | 675 s | 10,395 s |
| 4 | 56.43 | 143.39 | **122.91** | 126.25 | 162.23 | 123.98 | 260.15 | 0 | 710 s | 542 s | 12,831 s |

Targets in MHz: 50, 125, 125, 125, 24.576, 100, 100. Seed 3 meets every
clock, setup and hold. Seed 2 misses `clk_rx0` by 4.3 MHz and seed 4 by
2.1 MHz, and seed 4's `clk_rx1` keeps only 1.25 MHz. The release bar
(the committed seed and one other) is not met, because the committed seed's
route had not finished.

```
Info:     735000 |   240300     488092 |  472   528 |     33180|     155.19   12979.39|
```

Router1 on seed 1 slowed from about 20 s to between 50 and 350 s per 1,000
iterations after 5,000 s, with the arcs left falling by about 1,000 every
500 s. At ca5e8b5 the same flow finished all four seeds in 5,279 to
10,355 s, so the committed seed's placement of df45b07 is far more
congested than its neighbours. To see whether the router or the placement
sets the time, the same placement (seed 1, identical HeAP and SA figures)
was routed with router2 and 6 threads beside the release run:
router2's overuse fell from 103,906 wires at its first iteration to
20,546 at the sixth and then by about 2 % an iteration (15,920 at the
eleventh), and rose again to 18,112 at the fifteenth, the same flat tail that router2 showed at
82a7e48. So router2 gives no evidence of a faster finish here, and the flow
keeps router1.

Seeds 2 and 4 fail on the same cone. Seed 2's failing path runs from the
receive FIFO's `write_alive` flop
(`wr_up` of `cdc_fifo`) through `mac_rx`'s offer and cut logic into the
runt and status word register: ten LUT levels, 2.19 ns of logic and
6.09 ns of routing, 8.28 ns in all. The MAC was placed across tiles 5 to 16
of row 87. `rx_path` alone meets 207.73 MHz at 167 MHz out of context, so
the full chip's routing turns a deep cone into a miss. Seed 4's
`clk_rx0` path starts at the same `write_alive` (10 LUT levels, 5.94 ns of
routing), and its `clk_rx1` path at port 1's `write_echo` (5.73 ns). The
fix is at the
cause: register the up and ready terms the MAC takes from the bridge, or
move the status word's cone behind a register. Not made, because it needs
a new route of all four seeds.

`ecppack` packed seed 3's configuration into 2,247,609 bytes. `make
bitstream` packs the committed seed only and so did not run. Neither
bitstream is committed.

![placement, seed 3](pnr_df45b07_seed3.png)

## Crossings

`make check-crossings` on seed 3: every listed crossing found, synchronized
and within its bound, no unlisted crossing, PLL phases 90° on `clk_tx90` and
`clk_hram90`, the specification's table in agreement with the list. The CK
reset, which failed on ca5e8b5 seed 1 at 7.55 ns, takes 1.71 ns (1.66 ns on
seed 2). SPI SCLK 5.80 ns of its 7 ns, the least settling time of a first
stage 6.43 ns. `make check-crossings-bad` on seed 3: all ten bad inputs
rejected. On seeds 2 and 4 every bound held but one: SPI SCLK 7.01 and
7.22 ns against 7 ns, the SCLK input and MISO output paths sharing 7 ns (listed in the
README with the fix, registers in the I/O cells).

## I/O budgets

`flow/io_budget.py` on seed 3 (exit status 3 for the negative margin):
RGMII transmit 0.47 ns at our pins and 0.57 ns at the PHY, RGMII receive
setup 0.94 ns and hold -1.75 ns (not met on paper, assumed RXC insertion),
SPI 1.20 ns of its 7 ns and 28.20 ns at the host, MDIO 44.63 ns, HyperRAM
0.80 ns, TDM 9.75 ns. The tables are in the specification (I/O timing).
## The other chains

All ran in the same `make results` on the same clean clone, side by side with
the routes (load average 12 to 25 while every chain ran).

| Step | Result |
|---|---|
| `sim-long` | 20 of 20 cases passed |
| `sim-bad` | 34 of 34 bad inputs caught |
| `sim-metastable` | 14 of 14 passed |
| `four-state` | 106 passed, 0 failed, vvp 185 s |
| `four-state-bad` | the `mdc` case detected (the register, frame and HyperRAM cases came after, at c15b2d1) |
| `coverage` | top level 93.4 %, merged 98.6 %, bar of 90 % met (26 cases, 61 unit runs, all passing) |
| `netlist-smoke` | failed at its build, see below |
| `test-sched-bad` | failed, see below |
| out of context: 26 units on three seeds (`store_bare` two), the packet engine, the audio egress and the timebase | every seed of every unit met its target |
| `windows-check` | 9 tables checked, 0 problems |
| `test-metastable`, `test-mac-inject`, `test-rx-bad`, `test-rx-wrap`, `test-switch-bad`, `test-gate-bad`, `test-hram-bad`, `test-store-mutants`, `test-engine-bad`, `model-test`, `pin-table` | passed |

Long cases: `stated`, `one_bank` and `slip` ran 211.6 ms with 47,935 frames
a port, none late, missing or mismatched, smallest margins 3.710, 3.710 and
3.530 µs. `full` (200 ms of the stated load under line-rate transit with
full-size frames in its mix, PTP and host traffic and a 50 ms trace) passed
with 48,715 frames a port byte for byte, smallest margin 1.134 µs, 2,506 and
2,528 transit frames forwarded and every other good frame dropped and
counted, 12,719 trace records equal to the pins with wire start within
±2 ns, and 335 transmit and 462 receive timestamps within 4 ns.
`full_size_transit` forwarded 492 full-size frames a port in 1,920 ticks,
0.2562 a tick (477 to 520 allowed), smallest margin 1.134 µs.
`host_full_size` dropped the full-size host head as unfit 25,002 cycles
after it became the head, smallest audio margin 1.286 µs.
`link_down_worst` dropped 128 entries and kept the other port's margin at
3.710 µs. `jump_transit` now passes its long form: `SLIP_COUNT` reads 0
after each of its six jumps (it read 1 at ca5e8b5), smallest margin
1.131 µs. `overload`: the other port's smallest margin 1.126 µs.

## Two failures and their fixes

`netlist-smoke` failed at its Verilator build. `tb/top/full_size_cases.svh`
reads twelve core nets by hierarchical name for the full-size cases, and
the synthesized netlist keeps none of them. The netlist build now defines
`AOIP_NETLIST`, which ties those probes off, and a full-size case run
without them fails with `design probes of the full-size cases absent`
(seen on an RTL build with `AOIP_NETLIST`, `jump_transit` short). The
netlist is that of df45b07, and the smoke test was run again from ccf8b3f.

`test-sched-bad` failed on one of its expectations: the planted fault
`stale_seq` (a stale drop that requests a sequence number) failed
`FLOW_SEQ_STATE`, but every flow's later jobs were still numbered on by one
in all sixteen phases, so the numbering check did not fail with it. The
fault leaves its flow one frame in flight, and the next start with nothing
in flight resets the next number from the sent one. The numbering check got
a fault of its own (`seq_skip`, 546 gaps), and `test-sched-bad` passes at
ccf8b3f with all 18 faults.

## Not run or not met

- The committed seed's route did not finish before landing, and the
  session's stop ends it. The release bar is not met.
- `make bitstream`, and the route chain's crossing, I/O and floorplan
  steps, wait for all four routes; they ran by hand on seeds 2, 3 and 4.
- CI (`.ci/run`) on a clean clone of df45b07 passed 19 of 19 stages in about
  21 minutes while `make results` ran beside it, and on a clean clone of
  c097bdc in about 14 minutes while the routes ran.
