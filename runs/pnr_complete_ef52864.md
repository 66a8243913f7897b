# Complete chip, first full route (ef52864)

The complete chip at ef52864, the first commit with the port queues, was
synthesized from a clean worktree (`make synth`, 10 minutes) and placed
and routed on the LFE5U-85F, CABGA554, speed 8, with the committed LPF and
no allow-fail or allow-unconstrained option. Four HeAP runs (`make
pnr-seeds`, seeds 1 to 4, the flow's placer then) and one static-placer
run on seed 1 by hand went side by side.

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

## Static placer, seed 1: routed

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

![placement](pnr_complete_ef52864_placement.png)

## HeAP, seeds 1 to 4: not routed

HeAP's placements estimated `clk_core` at 46.83 MHz (seed 1) and had a
fifth more wire than the static one (legalized 600,000 to 690,000 against
about 411,000 after refinement). Router1 had 52,000 to 61,000 arcs left on
each seed after 40 minutes, when the static run had finished; seeds 2 and
3 were stopped then, seeds 1 and 4 went on in the background.

## Fix

ec66e59 forms the gate's three line-estimate outcomes and its worn-down
late remainder from registers, so the accepted word only selects between
them (cycle for cycle the same; `make test-gate` passes every run with its
old counts), and the flow now places with the static placer. The next
complete run is on ec66e59 and later commits.
