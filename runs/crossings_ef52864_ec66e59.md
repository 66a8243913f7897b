# Clock crossings in the routed delays (ef52864, ec66e59)

`flow/check_crossings.py` checked every crossing of `constraints/crossings.json` (69 crossings and
three interface inputs) on four complete-chip routes: ef52864 seeds 1 and 4 with HeAP
(`runs/pnr_complete_ef52864.md`), ef52864 seed 1 with the static placer, and ec66e59 seed 2 with the
static placer (`runs/pnr_static_ec66e59_602426a.md`). The crossing RTL of both commits is that of
e4d8593 and ddf93b8 except for simulation checks. No e4d8593 route exists yet.

The routes were made without `--detailed-timing-report`, so each report was written by loading the
routed netlist again with packing and placement off (`make check-crossings CROSSINGS_RELOAD=1`,
about 90 s and 3 GB each). Every reload routed no arc. Its cross-domain critical paths match the
routing run's line for line, but paths through carry chains came out slower (clk_hram 133.17 MHz
against 137.38 at seed 1, clk_core 57.09 against 57.59 at seed 4), so the reloaded reports serve the
crossings only.

On every route each listed crossing was found, no crossing input was unlisted, every synchronizer had
its depth, and the PLL outputs matched the Clocks table:

```
PLL outputs against the Clocks table:
  clk_core    PLL 0 CLKOS2    50.000 MHz   0.0 deg VCO  500.0 MHz  PASS
  PLL 1 in  PLL 0 CLKOS3   100.000 MHz                             PASS
  clk_hram    PLL 1 CLKOP    100.000 MHz   0.0 deg VCO  600.0 MHz  PASS
  clk_hram90  PLL 1 CLKOS    100.000 MHz  90.0 deg VCO  600.0 MHz  PASS
  clk_tx      PLL 0 CLKOP    125.000 MHz   0.0 deg VCO  500.0 MHz  PASS
  clk_tx90    PLL 0 CLKOS    125.000 MHz  90.0 deg VCO  500.0 MHz  PASS
```

Every bound was met on the HeAP routes. On both static-placer routes the SPI input and output paths
took more than the 7 ns that the 87 ns of MISO timing leave, because the MISO flop was placed 4.3 and
5.0 ns of routing from its pin:

```
run ec66e59 seed 2, static placer
SPI SCLK                           pin -> clk_core                      1/1     2  max_delay            9.24     7.00  FAIL
check_crossings: SPI SCLK: max_delay 9.24 ns against 7.00 ns
```

| Crossing | Figure | Limit | ef52864 s1 | ef52864 s4 | ef52864 static | ec66e59 s2 |
|---|---|---|---|---|---|---|
| SPI SCLK | delay with the output, pads included | 7.00 | 6.46 | 6.82 | 8.35 | 9.24 |
| CK reset | delay | 7.50 | 5.66 | 5.35 | 3.09 | 3.36 |
| trace reset to hram | delay, shared | 10.00 | 6.59 | 6.93 | 4.01 | 4.01 |
| tx bridge words | word to read | 16.00 | 8.64 | 8.25 | 8.49 | 8.53 |
| fetch data | capture before the next word | 160.00 | 80.30 | 80.46 | 80.15 | 80.75 |
| tx bridge read side reset | delay, shared | 8.00 | 3.56 | 2.89 | 2.33 | 2.83 |
| CK levels | delay | 7.50 | 3.02 | 3.12 | 1.18 | 1.32 |

`make check-crossings-bad` passed on ef52864 seeds 1 and 4: each of nine bad inputs was rejected with
its own message (a synchronizer stage removed, a list entry deleted, a listed crossing absent, a field
and a report line not understood, the detailed timing section missing, a gray bit 9 ns late, clk_hram90
at 60 degrees, a bound of the specification table changed).

Not checked: the PLL lock synchronizers, which nextpnr does not time; the pin and lock paths into the
reset synchronizers, which have no bound; the reset chains end to end, because nextpnr has no
clear-to-output delay; clock insertion delays. `check-crossings` fails on every route while the
specification has no Crossing bounds table.
