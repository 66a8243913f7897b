# Complete chip, first full routes (ef52864)

The complete chip at ef52864, the first commit with the port queues, was
synthesized from a clean worktree (`make synth`, 10 minutes) and placed
and routed on the LFE5U-85F, CABGA554, speed 8, with the committed LPF and
no allow-fail or allow-unconstrained option. Four HeAP runs (`make
pnr-seeds`, seeds 1 to 4, the flow's placer then) and one static-placer
run on seed 1 by hand went side by side.

The committed seed routed with every clock met, setup and hold, and so did
seed 4. `flow/report.py --mode pnr` on the two:

```
seed1      clk_audio                           148.10   24.580  PASS
seed1      clk_core                             56.69   50.000  PASS
seed1      clk_hram                            137.38  100.000  PASS
seed1      clk_hram90                          300.84  100.000  PASS
seed1      clk_rx0                             163.96  125.000  PASS
seed1      clk_rx1                             165.18  125.000  PASS
seed1      clk_tx                              126.14  125.000  PASS
seed1      hold violations                          0
seed4      clk_audio                           157.21   24.580  PASS
seed4      clk_core                             57.59   50.000  PASS
seed4      clk_hram                            136.57  100.000  PASS
seed4      clk_hram90                          299.22  100.000  PASS
seed4      clk_rx0                             146.03  125.000  PASS
seed4      clk_rx1                             156.32  125.000  PASS
seed4      clk_tx                              132.78  125.000  PASS
seed4      hold violations                          0
seed1: met
seed4: met
```

| Seed | HeAP | SA refinement | Router1 | Result |
|---|---|---|---|---|
| 1 | 487 s | 1,361 s | 5,994 s | every clock met |
| 2 | | | stopped after about 40 minutes, 60,000 arcs left | not routed |
| 3 | | | stopped after about 40 minutes, 61,000 arcs left | not routed |
| 4 | | | 6,330 s | every clock met |

The slowest `clk_core` path of seed 1 (17.64 ns) ran through the port
queue's 64-way summary encoder into the bucket map's address, which
5f2119b rebuilt as a tree. `clk_tx` (126.14 MHz on seed 1) runs inside the
transmit bridge's read side. `ecppack` packed seed 1's configuration into a
bitstream of 2,226,747 bytes in 3 s; the bitstream is not committed.

![placement, HeAP, seed 1](pnr_complete_ef52864_heap_seed1.png)

| Resource | Used | Device |
|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 57,891 | 83,640 |
| FF | 30,608 | 83,640 |
| EBR | 129 | 208 |
| distributed RAM write ports | 538 | 10,455 |
| DSP | 0 | 156 |
| I/O | 94 | 365 |
| PLL | 2 | 4 |

At 82a7e48, with the pipelined heaps, the same chip took 70,095 LUT4
sites and 163 EBR (`runs/pnr_complete_99267bc_82a7e48.md`).

## Static placer, seed 1: routed, clk_core missed

Placement took about 21 minutes and router1 2,560 s, 64 minutes in all on
a loaded machine. `flow/report.py --mode pnr`:

```
static     clk_audio                           162.47   24.580  PASS
static     clk_core                             46.58   50.000  FAIL
static     clk_hram                            149.86  100.000  PASS
static     clk_hram90                          290.53  100.000  PASS
static     clk_rx0                             157.13  125.000  PASS
static     clk_rx1                             166.09  125.000  PASS
static     clk_tx                              128.60  125.000  PASS
static     hold violations                          0
```

`clk_core` missed. Its critical path (21.5 ns, 3.4 ns of it logic) ran
from the transmit bridge's write-side ready of port 0 through the audio
egress's accept and the bridge's write accept into the gate's line
estimate and late remainder, 17- and 20-bit updates that took the
accepted word as an operand:

```
clk-to-q 0.40 u_core.g_port[0].u_bridge.u_fifo.write_up_TRELLIS_FF_Q
routing  3.31 -> u_core.g_port[0].u_egress.read_issue_...
routing  2.67 u_core.g_port[0].u_bridge.u_fifo.write_accept_LUT4_Z -> ...wr_mark_...
routing  1.93 u_core.g_port[0].u_egress.accept_first_LUT4_Z -> u_core.g_port[0].u_gate....
ERROR: Max frequency for clock   'clk_core': 46.58 MHz (FAIL at 50.00 MHz)
```

The placement below shows why the routing is long: port 0's cells
(bridge, egress, gate, MAC) lie in several patches across the die.

![placement, static placer](pnr_complete_ef52864_static.png)

## Placer

HeAP's placements had a fifth more wire than the static one (legalized
600,000 to 690,000 against about 411,000 after refinement) and took two
and a half times as long to route, but kept each port's units together,
and `clk_core` routed 10 MHz faster. ec66e59 moved the flow to the static
placer when only the static run had finished; e4d8593 moved it back once
seeds 1 and 4 had routed and met.

## Fixes that followed

ec66e59 forms the gate's three line-estimate outcomes and its worn-down
late remainder from registers, so the accepted word only selects between
them (cycle for cycle the same; `make test-gate` passes every run with its
old counts). The static placer's route of ec66e59 then met `clk_core` on
seed 2 only, at 50.11 MHz, through the trace tap into the wire-time sum,
and 602426a registers the tap with the wallclock. The routes of the later
commits are in their own records.
