# Complete chip with the static placer (ec66e59, 602426a)

Between ec66e59 and e4d8593 the flow placed the complete chip with the
static placer, because at ef52864 only the static run had finished when
the choice was made (`runs/pnr_complete_ef52864.md`). `make pnr-seeds`
ran seeds 1 to 4 side by side from clean worktrees.

## ec66e59

Seed 2 routed after 2,275 s of router1 and met every clock, `clk_core`
with no margin:

```
seed2      clk_audio                           128.93   24.580  PASS
seed2      clk_core                             50.11   50.000  PASS
seed2      clk_hram                            151.33  100.000  PASS
seed2      clk_hram90                          245.70  100.000  PASS
seed2      clk_rx0                             151.31  125.000  PASS
seed2      clk_rx1                             156.37  125.000  PASS
seed2      clk_tx                              128.02  125.000  PASS
seed2      hold violations                          0
```

Its slowest `clk_core` path (19.96 ns) ran from port 1's bridge ready
through the gate's word accept and the trace tap into the 31-bit wire-time
sum of `trace_capture`:

```
clk-to-q 0.40 u_core.g_port[1].u_bridge.u_fifo.u_read_up.stages
routing  2.64 -> u_core.u_trace.u_capture.frame_ready_LUT4_Z_D_LUT4_Z
...           -> u_core.u_trace.u_capture.nanosecond_sum_CCU2C_...
```

Seeds 1, 3 and 4 were stopped after about 75 minutes of router1 with
26,898, 71,843 and 88,478 arcs left. 602426a registers the trace tap with
the wallclock, so the capture runs a cycle later with the same records
(`make test-hram`, `tb_wire_start`, the `trace` and `transit` short cases
pass).

## 602426a

The placements estimated `clk_core` at 45.99, 45.92, 39.98 and 44.00 MHz.
All four routes were stopped after about 16 minutes of router1 (70,515 to
138,872 arcs left) when the HeAP routes of ef52864 had shown that HeAP
gives about 10 MHz more on `clk_core` (56.69 and 57.59 MHz against 46.58),
and e4d8593 returned the flow to HeAP.
