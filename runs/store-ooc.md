# Sample store, out-of-context timing

The store must close at 67 MHz out of context, with `nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 67 --placer static`.
Runs were made with `make ooc-store` (the store inside
`store_timing_harness`, which puts a register on every port) and `make
ooc-store_bare` (the store alone). Out of context, nextpnr times only
register-to-register paths, so the bare run says nothing about the
combinational path from `rd_req_valid` to `rd_req_ready`. The harness run
covers it with a single register behind `rd_req_ready`, which is less logic
than an engine puts there.

The first runs were made on the working tree on top of commit 2ed81c3,
before `rtl/store/` was committed. Yosys 0.69, nextpnr-ecp5 0.11.1,
router1. The flow names each out-of-context run by a hash of its sources
and scripts. The last runs, on commit 1da29f4 (the store files and scripts
are unchanged at c59c175), have input hashes `e1278c79de5358c3`
(`ooc-store`) and `943cd9ab04d3b08f` (`ooc-store_bare`).

## First attempt: the generic RAM body

The first synthesis read `rtl/wrap/generic/ram_tdp_2kx9.sv` because the
ECP5 bodies did not exist yet. Yosys mapped every 2K×9 block onto two
DP16KD and the netlist held 96 DP16KD and 6,011 LUT4 for a unit that needs
48 blocks. The generic body on its own, with both ports writing, does not
map to block RAM at all (54,981 LUT4 and 18,450 FF). These figures are
wrong for the unit, so the generic body is never used for timing.

The ECP5 body instantiates DP16KD, and `read_slang` rejects a primitive
whose parameters it cannot see:

```
rtl/wrap/ecp5/ram_tdp_2kx9.sv:19:6: error: parameter 'DATA_WIDTH_A' does not exist in 'DP16KD'
```

Reading the Yosys cell library with `read_verilog -lib` does not help,
and `-Wno-undefined-param-override` drops the parameters from the cell, so
the block would be built in its 18-bit default shape. The fix is
`flow/ecp5_stubs.py`, which writes black-box stubs with the parameter list
of the installed cell library into the build folder. Every synthesis in the
flow reads them first.

## Return path

The first version returned data through a 32-to-1 mux per engine and bit,
indexed by the registered bank and port. It was replaced by an AND-OR over
the 32 bank ports with a one-hot select decoded one stage earlier.

| Run | Return path | LUT4 (synthesis) | COMB | FF | EBR | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| bare, mux tree | 32-to-1 mux | 4,275 | 4,421 | 1,793 | 48 | 132.28, 144.97, 132.10 |
| harness, mux tree | 32-to-1 mux | 4,271 | 4,417 | 2,393 | 48 | 123.64, 117.91, 128.34 |
| harness, AND-OR | one-hot AND-OR | 3,831 | 3,977 | 2,501 | 48 | 126.66, 125.82, 128.93 |
| bare, AND-OR (`ooc-store_bare`) | one-hot AND-OR | 3,820 | 3,966 | 1,901 | 48 | 141.18, 137.55 |

COMB is nextpnr's count of LUT4 sites, carry halves included. Every run
above met 67 MHz with no hold violation. The AND-OR runs were made
again after `flow/synth.sh` gained `chformal -remove` and its checks for
generic cells and undriven wires, and after comment edits in
`store_crossbar.sv`, and gave the same figures on every seed each time. The bare AND-OR run used two
seeds to stay within the core budget of the machine.

## Router

Router2 was tried once on the harness with the mux-tree return, seed 1.
It finished in 191 s at 84.62 MHz, against 521 s and 123.64 MHz for
router1 on the same placement seed. The flow keeps router1. Router1 time
varied from 196 s to 1,148 s between seeds of the same netlist.

## Not covered

- Out of context the blocks are placed wherever nextpnr likes. In the
  full chip the EBR rows lie far from the TDM banks and the engines, so the
  write fan-out and the return path will be longer than here.
- The engine logic behind `rd_req_ready` is not in the harness. Its depth
  is timed only in the full-chip run.
