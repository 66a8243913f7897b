Clocks and resets
=================

The chip has eight clocks from two PLLs and three board sources. Every
clock enters the fabric through its own ``global_buffer`` (DCCA), and every
pair of clocks is treated as asynchronous, the PLL-related ones too. Each
clock domain has its own reset, asserted asynchronously and released on its
own clock by ``reset_sync`` on the third clock edge after its input rises.
Everything here is in ``rtl/top/clock_reset.sv`` and the PLL wrappers
``pll_core`` and ``pll_hram``. The crossings between the domains are listed,
with their bounds, in the specification (Crossings, Crossing bounds).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - PLL output
     - Frequency
     - Phase
   * - ``clk_tx``
     - 25 MHz oscillator on ``clk_25m`` (``LLC_GPLL0T_IN``)
     - PLL 0 ``CLKOP``, divider 4, also the feedback
     - 125 MHz
     - 0°
   * - ``clk_tx90``
     - same
     - PLL 0 ``CLKOS``, divider 4, one VCO period later
     - 125 MHz
     - 90° (2 ns), drives TXC only
   * - ``clk_core``
     - same
     - PLL 0 ``CLKOS2``, divider 10
     - 50 MHz
     - 0°
   * - ``clk_hram``
     - PLL 0 ``CLKOS3`` (divider 5, 100 MHz), not buffered
     - PLL 1 ``CLKOP``, divider 6, also the feedback
     - 100 MHz
     - 0°
   * - ``clk_hram90``
     - same
     - PLL 1 ``CLKOS``, divider 6, one and a half VCO periods later
     - 100 MHz
     - 90° (2.5 ns), drives CK and CK# only
   * - ``clk_rx0``, ``clk_rx1``
     - each PHY's RXC on ``PCLKT7_0`` and ``PCLKT6_0``
     - none
     - 125 MHz ±100 ppm
     - delayed by 2 ns inside the PHY (I/O timing)
   * - ``clk_audio``
     - jitter cleaner on ``audio_clk`` (``PCLKT3_0``)
     - none
     - 24.576 MHz
     - locked to ``ref_48k`` outside the chip

PLL 0 runs its VCO at 500 MHz (25 MHz × 5 × 4) and PLL 1 at 600 MHz (100
MHz × 6). PLL 1 is fed from PLL 0 because one PLL has four outputs and the
two 90° clocks need one each. BCLK (12.288 MHz) and FS (48 kHz) are not
clocks. They are enables in the audio domain and leave on pins from flops.

Resets
------

The reset pin ``reset_n`` and the two PLL lock outputs are the only
asynchronous sources. The host adds one hold per domain through ``CONTROL``
(reset value 0), and the clock monitors add one for each board clock. Each
hold is a core flop, set to 1 by ``rst_host_n``, so the reset inputs see no
glitch from the decode, and a held domain is in reset by the next core
edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted while
     - Synchronizer
   * - ``rst_host_n``
     - ``clk_core``
     - ``reset_n`` low or PLL 0 unlocked
     - ``u_sync_host``
   * - ``rst_core_n``
     - ``clk_core``
     - as ``rst_host_n``, or ``CONTROL[6]``
     - ``u_sync_core``
   * - ``rst_tx0_n``, ``rst_tx1_n``
     - ``clk_tx``
     - as ``rst_host_n``, or ``CONTROL[1]``, ``CONTROL[2]``
     - ``u_sync_tx0``, ``u_sync_tx1``
   * - ``rst_hram_n``
     - ``clk_hram``
     - as ``rst_host_n``, or PLL 1 unlocked, or ``CONTROL[5]``
     - ``u_sync_hram``
   * - ``rst_audio_n``
     - ``clk_audio``
     - ``reset_n`` low, ``CONTROL[0]``, or the audio clock missing
     - ``u_sync_audio``
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - ``clk_rx0``, ``clk_rx1``
     - ``reset_n`` low, ``CONTROL[3]``, ``CONTROL[4]``, or that RXC missing
     - ``u_sync_rx0``, ``u_sync_rx1``
   * - monitor counters
     - ``clk_audio``, ``clk_rx0``, ``clk_rx1``
     - ``reset_n`` low only
     - ``u_sync_audio_pin``, ``u_sync_rx0_pin``, ``u_sync_rx1_pin``

``rst_host_n`` resets ``spi_slave``, ``host_regs`` (so ``CONTROL``), the hold
flops, the clock monitors' core side and the lock synchronizers. The audio
and rx resets do not wait for PLL 0 lock at their inputs, but their holds do,
because the hold flops stay set until ``rst_host_n`` is released. The PHY
reset pins ``phy0_reset_n`` and ``phy1_reset_n`` follow ``rst_host_n``.

Release after power-up
~~~~~~~~~~~~~~~~~~~~~~

With ``reset_n`` high and the board clocks running, the domains come out of
reset in this order:

#. PLL 0 locks. ``rst_host_n`` is released on the third ``clk_core`` edge
   after that. The monitor counters have been released on their own clocks
   since ``reset_n`` rose.
#. At the next core edge the holds of core, tx0, tx1 and hram take their
   ``CONTROL`` bits, which are 0. ``rst_core_n``, ``rst_tx0_n`` and
   ``rst_tx1_n`` are released three edges of their clocks later.
   ``rst_hram_n`` also waits for PLL 1 lock.
#. The audio and rx holds fall when their monitors report the clock present,
   after four good windows of 256 core cycles, about 20.5 µs after
   ``rst_host_n``. Their resets are released three edges of their own clocks
   later.
#. The HyperRAM controller holds RESET# low for 200 ns after ``rst_hram_n``
   rises, waits ``POWER_UP_CYCLES`` (150 µs), writes CR0 and then reports
   ready (Trace capture and HyperRAM, Initialisation).

Every crossing runs only once both of its sides are out of reset and have
seen each other's release (Transfers around a reset), so the order above
needs no further sequencing.

Release after a host reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CONTROL`` bit set to 1 holds its domain from the next core edge on,
whether or not its clock runs. When the bit is written back to 0, the hold
falls at the next core edge and the domain's reset is released on the
third edge of its own clock after that. The audio and rx domains stay held
while their monitor reports the clock missing. ``CONTROL[6]`` resets the
core but not ``host_regs`` or the SPI bridge, so the host keeps its access
and can release the core again. The other domains are independent of one
another, and a host reset of one alone has the effect given in the
specification (Resets).

.. list-table:: Release after each host reset
   :header-rows: 1

   * - Bit
     - Domain
     - Released
   * - 0
     - audio
     - three ``clk_audio`` edges after the hold falls, and only with the clock present
   * - 1, 2
     - tx0, tx1
     - three ``clk_tx`` edges after the hold falls
   * - 3, 4
     - rx0, rx1
     - three edges of that RXC after the hold falls, and only with the clock present
   * - 5
     - hram
     - three ``clk_hram`` edges after the hold falls, then RESET#, 150 µs and the CR0 write again
   * - 6
     - core
     - three ``clk_core`` edges after the hold falls

Clock monitors
--------------

Each monitor counts the changes of one bit of a free-running counter in the
monitored domain (bit 1 for the audio clock, 6.1 MHz, and bit 3 for each
RXC, 7.8 MHz) through a two-flop synchronizer, over windows of 256 core
cycles. A window is good with at least 15 (audio) or 20 (rx) changes of the
62.9 and 80 expected. The clock is missing after one bad window and present
again after four good windows in a row. The counter is reset from the pin
alone, never from the domain reset it controls, so a monitor always sees a
returning clock.
