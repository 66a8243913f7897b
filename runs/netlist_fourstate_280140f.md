# Netlist smoke test and four-state run (280140f)

Both ran on a clean export of 280140f with the new testbench files, on a
machine with a load average of 15 to 50, so the times are long.

## Netlist smoke test: pass

`make netlist-smoke` synthesizes with `flow/synth.sh`, writes the netlist
as Verilog and runs the unchanged `tb_top.sv` with the scoreboard on the
`host_frames` short case (stated load on both ports, transit at half line
rate, host frames both ways). Yosys's installed `cells_sim.v` and
`simcells.v` model the logic and pin drivers, the project's DP16KD and
PDPW16KD model the block RAM, and `tb/gate/ecp5_clock_io_models.sv` models
the PLLs, clock buffers, DDR cells and delay lines.

```
port 0: ... 0 late, 0 missing, 0 mismatched ... smallest margin to D + 25 us 3.586 us
port 1: ... smallest margin to D + 25 us 3.718 us
3,838 frames checked; 11 transmit and 14 receive timestamps within their limits
```

Synthesis 335 s, Verilator build 72 min at 4 jobs, run 1,062 s for 20,145
µs. The log equals the RTL run of the same case except the longest PTP
wait on port 0 (11,107 against 11,083 ns) and the TDM frame start after
its tick (2.73 to 3.70 against 2.47 to 3.43 audio cycles), which the PLL
model's later start probably explains; that was not checked. The run is
zero-delay and checks no PLL, DDR or delay-line behaviour beyond the
models written here.

## Four-state run: fail

`make four-state` converts the RTL to one flat Verilog module with
`read_slang --no-proc` and runs it in Icarus under `tb/top/tb_four_state.sv`
(four flows, transit both ways, a host frame each way, an MDIO read and an
interrupt), checking every output pin after each `clk_tx` and `clk_hram`
edge and 79 valid, ready, event and enable nets between units every core
cycle from the end of reset.

```
FAIL rgmii0_tx_ctl is X after reset   (25.861 us to the end)
FAIL rgmii1_tx_ctl is X after reset
FAIL hr_dq is X while driven          (from 155.521 us)
102 passed, 4 failed
```

The generic `ddr_out` body drives its pin from two flops in an XOR loop, so
an X clocked in at the first `clk_tx` edge, while `tx_en` is still unknown
behind the tx reset synchronizer, never clears; the HyperRAM DQ output
registers have no reset by design. With a stand-in `ddr_out` from the build
folder the run passes (106 passed, 448 µs simulated, 155 s), so the fault is
in the simulation body of the wrapper, not in the design's reset. The
stand-in brings back the zero-width pulses the XOR body avoids and is not
committed.

`make four-state-bad` removes the reset of `mdc` in a copy of
`mdio_master.sv` and fails as required (`FAIL phy0_mdc is X after reset`).
The register-value, frame and HyperRAM checks of `tb_four_state` were not
seen failing on a bad input.
