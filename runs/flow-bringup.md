# FPGA flow bring-up

The flow was first run while `aoip_core` was still a placeholder, then on
the connected core. Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1,
LFE5U-85F-8BG554.

## Placeholder core

With the placeholder core, `make synth pack` (base commit 213bb03 and the
flow files uncommitted) gave a netlist of 11 tri-state buffers and 13 COMB,
and packing placed all 94 ports from `constraints/aoip.lpf`. The PLLs
were removed because nothing used their outputs. The run showed that the
LPF names match the ports of `aoip_top` and that the tri-state pins pack.

## Connected core

`make synth pack` on the working tree with every unit connected in
`aoip_core` took 5 min 10 s. The commit under that tree was not recorded. The netlist still held five
`$check` cells from immediate assertions in the scheduler:

```
aoip_top u_core.u_scheduler.heap[0].queue.next_empty_..._$check_A rtl/sched/port_heap.sv:315.19-315.69 assert
```

Packing accepted them without a message, so nothing downstream would have
caught them. `flow/synth.sh` now runs `chformal -remove` before synthesis
and fails when any generic cell other than `$_TBUF_` is left. The check
was seen to fail on `tests/cases/synth_leftover.sv`, whose `$display`
leaves a `$print` cell.

| Figure | Before the fix | After the fix |
|---|---|---|
| `$check` cells in the netlist | 5 | 0 |
| COMB (pack) | 43,921 | 44,070 |
| FF (pack) | 23,621 | 23,627 |
| EBR (DP16KD sites) | 102 | 102 |
| DSP | 2 | 2 |
| IO | 94 | 94 |
| PLL | 2 | 2 |

The two columns are not the same RTL. Other units changed between the
two runs, so only the `$check` row shows the effect of the fix.

## Place and route, seed 1

`make pnr` was started on the netlist synthesized from the working tree
on commit 2ed81c3 with uncommitted changes of several units (synthesis hash `d862d129957e3072`, 43,706 COMB, 23,970
FF, 102 EBR, 4 MULT18X18D, 2 PLL, 94 IO). nextpnr derived every PLL output
from the PLL settings, so the LPF constrains only the four clock pins:

```
Info:     Derived frequency constraint of 50.0 MHz for net clk_core
Info:     Derived frequency constraint of 125.0 MHz for net clk_tx90
Info:     Derived frequency constraint of 100.0 MHz for net u_clock_reset.pll_hram_hram
```

After placement, before routing, two clocks missed their targets:

```
Info: Max frequency for clock    'clk_tx': 111.57 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  'clk_core': 43.70 MHz (FAIL at 50.00 MHz)
```

The run was stopped after 12,232 s of routing with 24,492 of 176,245 arcs
still to route, and the last thousand iterations had cut that by 20 arcs.
A trial with router2 on the same netlist and seed estimated `clk_core` at
47.99 MHz after placement. Its overuse stopped falling (15,887 overused
wires at iteration 9, 16,613 at iteration 14), and it was stopped after
97 minutes. The placement picture of this seed shows the scheduler, at
28,659 cells, filling the lower half of the device. The full chip is now
placed with HeAP (see the record of the first full-chip place and route).

## Report parser on a full-chip run

`flow/report.py` was run on the HeAP run of 28e48ac recorded in
`runs/pnr_28e48ac.md`, with the five timed clocks and the three untimed
PLL outputs of `mk/flow.mk`. It read every clock line, the derived
constraints of `clk_tx90` and both HyperRAM PLL outputs, no hold
violation, and the utilisation, and returned 1 because `clk_tx` fails
(102.08 MHz against 125). Its figures agree with that record.

## Not run

- `make pnr-seeds` has not been run on the full chip. Its parts (`flow/pnr.sh`
  and `flow/report.py`) have, but the four-seed make target only with
  `make -n`.
- `ecppack` was not run, because no run meets timing.
