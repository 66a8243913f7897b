# Stated load for 200 ms at full width

The three long top-level cases ran at commit 8ecb470, each with 200 ms of
traffic after the 11.3 ms configuration over SPI, in Verilator 5.046 with
one thread. The binary came from `make sim-build` and each case was
started as in `make sim-long`:

```
Vtb_top +verilator+rand+reset+2 +verilator+seed+1 +case=stated   +traffic_us=200000
Vtb_top +verilator+rand+reset+2 +verilator+seed+1 +case=one_bank +traffic_us=200000
Vtb_top +verilator+rand+reset+2 +verilator+seed+1 +case=slip     +traffic_us=200000
```

All 256 flows ran on both ports: 16 flows of 6 × 8 and 112 of 48 × 4 per
port with the stated offsets. Every frame on the RGMII pins was compared
with the model byte for byte and its last payload byte checked against
`D + 25 µs`. No frame was late, lost, extra or different.

| Case | Frames checked | Failed | Smallest margin to D + 25 µs | Worst ticks (3 + 3) per port | Frame start after tick | Wall time |
|---|---|---|---|---|---|---|
| `stated` | 95,870 | 0 | 3.726 µs | 3,188 | 2.81 to 3.19 audio cycles | 715 s |
| `one_bank` | 95,870 | 0 | 3.726 µs | 3,188 | 2.81 to 3.19 | 711 s |
| `slip` | 95,870 | 0 | 3.546 µs | 3,188 | 7.62 to 8.01 | 704 s |

```
port 0: 47935 frames checked, 0 late, 0 missing, 0 mismatched, 0 other errors, 0 zero-filled at a loss or jump, smallest margin to D + 25 us 3.546 us over 3188 3+3 ticks, overall 3.546 us
port 1: 47935 frames checked, 0 late, 0 missing, 0 mismatched, 0 other errors, 0 zero-filled at a loss or jump, smallest margin to D + 25 us 3.546 us over 3188 3+3 ticks, overall 3.546 us
95870 passed, 0 failed
- Verilator: $finish at 212ms; walltime 703.818 s; speed 328.882 us/s
```

The margin is the same on both ports and in the one-bank map, because the
engines gather all but the last sample of each frame during the tick
before `D`, so the crossbar carries only `C` reads per frame after it. The
slip case loses 0.18 µs against the stated case, which is the frame held
about 5 audio cycles later.

Before these runs the slip case failed: the TDM front end re-aligned 64
times in 1.1 ms with the frame only 7 cycles behind its tick, because it
took the tick as three audio cycles before the detect cycle where the
reference gives two (commit 2ed81c3 has the fix and its figures). The
engine's request queue (commit 28e48ac) came after these runs and was run
in the short cases only.

## Not covered

- No transit or host traffic, because the switch is not built.
- No clock stop, link loss, reset or re-commit in these runs.
- One simulator seed, one PHY receive-clock offset pair (+50 and -50 ppm).
