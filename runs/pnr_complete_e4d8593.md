# Complete chip at e4d8593, HeAP, four seeds: routes unfinished at landing

e4d8593 holds every RTL change after ef52864 (the port queue's encoders
and contract, the dispatcher's two rules, the gate's select-last line
estimate, the registered trace tap, the settle counter, `reg_fanout`, the
ingress ready and the `HOST_TX_SEND` descriptor check) and returns the flow
to HeAP. `make synth` and `make pnr-seeds` ran from a clean worktree,
seeds 1 to 4 side by side.

| Resource | Used | Device |
|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 59,125 | 83,640 |
| FF | 30,788 | 83,640 |
| EBR | 129 | 208 |

| Seed | HeAP | SA refinement | `clk_core` placement estimate | Router1 when the work was landed |
|---|---|---|---|---|
| 1 | 201 s | 560 s | 46.60 MHz | 51,492 arcs left after 3,797 s |
| 2 | 185 s | 604 s | 39.10 MHz | 38,530 arcs left after 3,756 s |
| 3 | 239 s | 651 s | 43.18 MHz | 39,382 arcs left after 3,689 s |
| 4 | 219 s | 542 s | 40.98 MHz | 42,762 arcs left after 3,820 s |

At ef52864 the same flow's estimate of 46.83 MHz on seed 1 routed to
56.69 MHz after 5,994 s of router1 (`runs/pnr_complete_ef52864.md`).
None of these routes had finished when the work was landed, so no clock
of e4d8593's complete chip is shown met, and no bitstream was made from
it.
