# First full-chip place and route

The whole design at commit 28e48ac was synthesized with `flow/synth.sh`
(Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) and placed and routed
with nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554, speed 8, with
`constraints/aoip.lpf` and no allow-fail or allow-unconstrained option:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json aoip.json --lpf constraints/aoip.lpf \
  --placer heap --seed 1 --report report.json --detailed-timing-report --write routed.json
```

The run routed completely in 3,490 s (placement 859 s). It meets every
clock but the transmit clock, with no hold violation, so nextpnr exited
with status 1.

| Clock | Achieved | Target | Result |
|---|---|---|---|
| `clk_core` | 59.24 MHz | 50 MHz | pass |
| `clk_tx` | 102.08 MHz | 125 MHz | fail |
| `clk_audio` | 160.36 MHz | 24.576 MHz | pass |
| `clk_rx0` | 332.56 MHz | 125 MHz | pass |
| `clk_rx1` | 353.98 MHz | 125 MHz | pass |
| hold violations | 0 | | |

`clk_tx90` clocks only the TXC output cells and `clk_hram` has no load yet
(the HyperRAM controller is not built), so nextpnr reports neither.

| Resource | Used | Device |
|---|---|---|
| LUT4 sites (logic and carry halves) | 43,983 | 83,640 |
| LUT4 in logic, after packing | 42,068 | 83,640 |
| FF | 24,164 | 83,640 |
| EBR (DP16KD and PDPW16KD) | 102 | 208 |
| DSP (MULT18X18D) | 4 | 156 |
| I/O | 94 | 365 |
| PLL | 2 | 4 |

The scheduler holds 28,706 of the packed cells, more than the four
engines together (18,015), against an estimate of 7,000 LUTs for the flow
tables, calendar and heaps. Its per-flow state in flops with wide read
multiplexers is the main cause of the congestion below.

## Critical paths

`clk_core`, 16.89 ns (7.51 ns logic, 9.38 ns routing): the read port of
heap level 4 (4.26 ns clock-to-out of the block RAM), across the chip to
the compare of the two children, into the next level's write data.

`clk_tx`, 9.80 ns (3.20 ns logic, 6.59 ns routing): in the port 1
transmit bridge, from the synchronized write pointer through a gray
decode of five LUT levels, the subtraction of the read count, the
non-zero test and the read enable, into the clock enables of the read
side. Commit 43b6d5a takes `rd_valid` from a direct gray compare and
decodes the counts in a register stage of their own, which removes the
decode and the subtraction from this path. It has not been routed in the
full chip yet. Out of context (`flow/synth.sh tx_bridge`, then
`flow/ooc.sh` at 125 MHz on seeds 1 to 3), the transmit bridge alone
moved as below, about 1.3 ns on its worst path. The full-chip path had
6.59 ns of routing, so whether 8 ns now holds there is open.

| `cdc_fifo` | `clk_tx`, seeds 1, 2, 3 |
|---|---|
| 28e48ac | 180.41, 187.76, 176.37 MHz |
| 43b6d5a | 226.09, 244.44, 234.14 MHz |

A full-chip run of 43b6d5a (HeAP, seed 1) was placed but had not finished
routing when this record was written: its placer estimate was 151.45 MHz
for `clk_tx` and 47.34 MHz for `clk_core`, against 102.43 and 46.68 MHz
for 28e48ac, whose route then reached 59.24 MHz on `clk_core`. With
32,349 connections left after 1,734 s of routing it is not a result.

## Runs that did not finish

The static placer, which used less wire (about 305,000 against 430,000
after placement), left the router congested, and no static run finished
routing:

| Netlist | Placer, router | Stopped after | Left to route | Placer estimate, `clk_core` / `clk_tx` |
|---|---|---|---|---|
| 8ecb470 | static, router1, seed 1 | 4,373 s of routing | 33,380 | 59.97 / 107.12 MHz |
| 8ecb470 | static, router1, seed 2 | 3,140 s | 44,914 | 48.00 / 102.43 MHz |
| 28e48ac | static, router1, seed 1 | 4,034 s | 23,856 | 54.03 / 121.67 MHz |
| 28e48ac | heap, router2, seed 1 | 16 iterations | 13,796 overused wires | 46.68 / 102.43 MHz |
| 28e48ac | heap with density 0.6, router2 | 6 iterations | 15,318 overused wires | |

An earlier netlist (scheduler before its timing work, 2ed81c3 working
tree) estimated `clk_core` at 25.79 MHz after placement, with paths of
about 40 ns through the calendar's wheel read and the dispatcher's
remaining-time sum. Those were pipelined before 8ecb470.

## Not checked

- One seed only. The release needs the committed seed and one of three
  others to meet every clock.
- The crossings are not bounded in the routed delays: nextpnr does not
  time paths between clocks.
- The bitstream was not packed (`ecppack`), because timing is not met.
