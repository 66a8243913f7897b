# Transmit side out of context

The transmit bridge and the MAC of one port were placed and routed alone
with `make ooc-tx_side ooc-tx_bridge ooc-mac_tx` (nextpnr-ecp5 0.11.1,
`--out-of-context`, seeds 1 to 3). `tx_side` (`tb/unit/mac/tx_timing_harness.sv`)
joins `tx_bridge` and `mac_tx` as the core does, with registers on the
core-side ports, so the MAC's combinational `in_ready` into the bridge's read
pointer is timed. Targets are a third above each clock: `clk_tx` 167 MHz,
`clk_core` 67 MHz (`OOC_CLOCKS`, a pre-pack clock of its own; before it,
every clock got 167 MHz and the bridge's core side missed a target that it
never runs at).

## Static placer, then HeAP

With the static placer `tx_side` missed 167 MHz on `clk_tx`: 160.88, 163.61
and 173.34 MHz on the RTL of ca5e8b5. The worst path runs from the bridge's
read gray pointer through the `rd_valid` compare, the MAC's `in_ready` and
`read_accept` into the enable of the read mark counter: six LUT levels,
4.74 ns of its 6.2 ns in routing. The complete chip is placed by HeAP, and
HeAP gives the same netlist 181.62 to 191.02 MHz, so `tx_side` is now placed
by HeAP. The logic was not changed: registering `rd_valid` adds a cycle to
every frame start after an empty FIFO, which moves the trace's wire-start
estimate and the transmit timestamps, and the complete chip meets `clk_tx`
on all four seeds of ca5e8b5 (126.98 to 132.07 MHz).

| Unit | Placer | clk_tx (MHz) | clk_core (MHz) | LUT4 |
|---|---|---|---|---|
| tx_side | static | 160.88 / 163.61 / 173.34 | not recorded | 579 |
| tx_side | HeAP | 181.62 / 191.02 / 182.72 | 168.75 / 166.72 / 162.21 | 579 |
| tx_bridge | static | 220.17 / 226.35 / 205.80 | 158.08 / 164.07 / 169.20 | 411 |
| mac_tx | static | 226 to 239 | none | not recorded |

Figures of the HeAP and `tx_bridge` rows from this run on the working tree
after 4436234, with the RTL of ca5e8b5 in these units; the release reruns
them (`make results`).
