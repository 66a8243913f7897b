# Router choice on the e4d8593 netlist

The complete chip at e4d8593 (55,396 LUT4 and 129 DP16KD after packing)
was placed with HeAP and routed three ways while the machine also ran
simulations (load average 15 to 45 on 15 cores), so the times below are
longer than those of an idle machine and compare only with each other.

## router2

`nextpnr-ecp5 --placer heap --router router2 --threads 3`, seeds 1 and 4
side by side. HeAP took 157 and 173 s and the annealer 667 and 653 s.
router2's overuse fell for ten iterations and then grew again:

```
iter=1  wires=1015054 overused=78355 overuse=94795
iter=5  wires=1090814 overused=18737 overuse=19198
iter=10 wires=1119489 overused=12886 overuse=13216
iter=15 wires=1139989 overused=14845 overuse=15210
```

Seed 4 followed the same curve (13,347 at iteration 11, 14,993 at 15).
Both runs were stopped at iteration 15, after about 25 minutes of routing,
as diverging. A router that is still adding overuse after ten iterations on
two seeds gives no reason to expect a finished route within the session, so
router2 is not used.

## HeAP density

`--placer-heap-beta 0.7` against the default 0.9 on seed 1 gave the same
solved, spread and legalised wire length at every HeAP iteration and the
same annealer figures, so the option does not act on this design, and the
run was stopped.

## router1

The seed 1 placement was written with `--no-route` and routed separately
with `--no-pack --no-place` (a reload without `--no-pack` packs the packed
carry chains again and fails with "used as source and sink in different
nets"). Arcs left against time, against the ef52864 route of the same
seed on a quieter machine:

| Seconds of router1 | e4d8593 arcs left | ef52864 arcs left |
|---|---|---|
| 1,000 | about 83,000 | 88,708 (1,563 s) |
| 3,438 | 54,848 | 43,006 (3,038 s) |
| 6,069 | 45,783 | finished at 5,994 |
| 9,186 | 36,286 | |
| 10,839 | 32,946 | |
| 13,063 | 27,706 | |

The run was stopped at 13,063 s (3.6 h) with 27,706 arcs left, to give the
machine to the 200 ms simulation. Late in the run each thousand arcs took 130 to 170 s against 10 to 40 s for
ef52864, so most of the difference is the load on the machine and the
congestion that router1 rips up again and again, not the size of the
design.

## Choice

HeAP with router1 stays the flow (`flow/pnr.sh`). The release routes must
run on an otherwise idle machine, four seeds side by side, where ef52864
took about 100 minutes of router1 a seed. Not done: a router2 congestion
heatmap (`--router2-heatmap`; a reload of the placed design ignores the
`--router` option, so the run routed with router1 and was stopped) and a
floorplan of the units through nextpnr's Python hooks.
