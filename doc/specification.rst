Endpoint transmit side: specification
======================================

The chip takes 256 audio channels from 32 TDM8 lanes, packs them into up to
256 RTP flows and sends each flow on one of two gigabit RGMII ports. Each
frame's last payload byte must be on the wire within 25 µs of the end of its
last sample's period. The core runs at 50 MHz and reaches the 125 MHz
transmit clock through speed bridges. This document is the reference for the
RTL, the C++ model and the testbenches. It supersedes the plan it grew from
wherever they differ, and the review rows that changed it are listed in
``design_review.rst``.

Terms
-----

``mc``
   Media count. The number of 48 kHz sample periods since the PTP epoch,
   kept as 64 bits in the timebase and as its low 32 bits everywhere else.
   Comparisons on 32-bit counts use serial-number arithmetic.

tick ``t``
   The core cycle in which the media count takes the value ``t``. Sample
   ``t`` is the sample captured in the TDM frame that starts at tick ``t``.
   Its period ends at tick ``t + 1``.

``P``, ``C``
   A flow's packet time in samples and its channel count.

``D``
   The deadline reference of a packet with first sample ``n``: the end of
   its last sample's period, which is tick ``T = n + P``. ``T`` is called the
   packet's due tick. The last payload byte must leave the RGMII pins by
   ``D + 25 µs``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Timebase
     - ``timebase``
     - core
     - wallclock, 48-bit NCO, media count, 48 kHz reference, PPS
   * - TDM front end
     - ``tdm_frontend``
     - audio
     - 32 ``tdm_lane`` deserializers, ``audio_clock_divider`` wrapper, alignment to the reference, slot holding register
   * - Sample writer
     - ``sample_writer``
     - core
     - slot crossing receive side, media count tagging, bank write commands, valid-from
   * - Sample store
     - ``sample_store``
     - core
     - 16 banks of three ``ram_tdp_2kx9``, read crossbar to four engines
   * - Scheduler
     - ``scheduler``
     - core
     - flow table (shadow, two active generations, live state), calendar with the flow pipeline, two port queues, dispatcher, buffer pool, sequence state, gate look-ahead
   * - Packet engines
     - ``packet_engine`` ×4
     - core
     - gather with two jobs in progress, checksum, header build, four frame buffers
   * - Audio egress
     - ``audio_egress`` ×2
     - core
     - dispatch order queue, frame read-out to the transmit bridge, start, release and late reporting
   * - Transmit bridge
     - ``tx_bridge`` ×2
     - core to tx
     - ``cdc_fifo`` of 36-bit words
   * - MAC transmitter
     - ``mac_tx`` ×2
     - tx
     - preamble, FCS, inter-frame gap, ``rgmii_tx`` DDR output
   * - RGMII receive front end
     - ``rgmii_rx`` ×2
     - rx0, rx1
     - DDR capture, in-band link status
   * - Egress gate
     - ``egress_gate`` ×2
     - core
     - audio first, then PTP, host, high-class and low-class transit frames where they fit ahead of the audio due, age and head limits
   * - Receive path
     - ``rx_path`` ×2 (``mac_rx``, ``rx_bridge``)
     - rx to core
     - SFD detection, FCS check, runt and oversize marking, receive speed bridge
   * - Timestamps
     - ``tx_stamp`` ×2, ``port_time`` ×4, ``mac_regs``
     - tx to core, core
     - port-clock SFD stamps, conversion to wallclock time, receive counters
   * - Switch
     - ``switch_core``
     - core
     - two ingress parsers, learning table, VLAN membership table, transit queues of two classes, host receive queues
   * - Host
     - ``spi_slave``, ``host_regs``, ``reg_fanout``
     - core
     - SPI register bridge, global registers, interrupt, register bus to the units
   * - Host frames
     - ``host_frames``
     - core
     - transmit staging and PTP and host queues per port, receive window, transmit timestamp FIFOs
   * - MDIO
     - ``mdio_master``
     - core
     - one clause 22 master per PHY
   * - Trace capture
     - ``trace_unit`` (``trace_capture``, ``trace_regs``, ``hyperram_ctrl``)
     - core to hram
     - egress records of one port, HyperRAM writes in bursts, read-back for the host
   * - Clocks and resets
     - ``clock_reset``
     - all
     - PLL wrappers, reset synchronizers, clock monitors

Per-flow VLAN tags and priority are built in the header engines, the
scheduler, the switch and the egress gates. The README lists every open
item.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 50 MHz
     - PLL 0 ``CLKOS2`` from the 25 MHz oscillator (VCO 500 MHz)
   * - ``clk_tx``, ``clk_tx90``
     - 125 MHz, 0° and 90°
     - PLL 0 ``CLKOP`` and ``CLKOS``
   * - ``clk_hram``, ``clk_hram90``
     - 100 MHz, 0° and 90°
     - PLL 1, fed from PLL 0 ``CLKOS3`` (100 MHz)
   * - ``clk_rx0``, ``clk_rx1``
     - 125 MHz ±100 ppm
     - each PHY's RXC
   * - ``clk_audio``
     - 24.576 MHz
     - jitter cleaner, returned on a PCLK pin

Every pair of clocks is treated as asynchronous, PLL-related ones too. BCLK
(12.288 MHz) and FS (48 kHz) are enables inside the audio domain and leave
on pins from flops.
``clocks.rst`` gives each clock's PLL settings and phase and the reset of
each domain with its release order.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its
own clock through ``reset_sync`` (``clocks.rst`` lists each synchronizer and
the release order after power-up and after each host reset). A domain is held in reset while any of
these holds: the reset pin, PLL lock low (for PLL clocks), its host reset
bit in ``CONTROL``, or its clock monitor reporting the clock missing. The
host bridge and ``host_regs`` are reset from the pin and PLL lock only.
Control flops use the active-low reset ``rst_n`` asynchronously. Data-path
flops and memories have no reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - core
     - Everything in the core restarts: flow tables keep their memory contents but every flow is inactive, so the host must commit again. Crossings to every other domain are reset as a whole. The timebase restarts too: wallclock, NCO phase and media count return to zero, and the host sets the time again. ``TIME_TRIM`` and the captured ``TIME_*`` registers keep their values.
   * - audio
     - Slot hand-over stops. ``audio_valid`` falls, flows pause without sending and without using sequence numbers. At release the divider re-aligns and a new ``valid_from`` is recorded.
   * - tx (either port)
     - The port's transmit bridge is reset as a whole. The frame being sent is cut short (a runt with a bad FCS may leave), built frames for the port are discarded and entries still in its port queue are dropped at dispatch, all without using sequence numbers, and the port's flows pause until release.
   * - rx (either port)
     - ``link_up`` of the port falls and is treated as a link loss.
   * - hram
     - The HyperRAM is reset through RESET# and its content is taken as lost. A capture under way ends with ``LOST``, a fetch under way with ``FETCH_ERROR``, and ``READY`` stays low until the device has been initialised again, about 150 µs after the release (Trace capture and HyperRAM, Resets).

Transfers around a reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each side of a crossing has an alive flag, which its own domain reset
clears at once. After the release the flag is set again only when the side
has seen, through the far side's echo, that the far side saw it cleared, so
a reset of either side, however short, takes both sides down. Each side
takes in the far side's alive flag and the far side's view of its own flag
through two-flop synchronizers on its own clock, which only its own reset
clears. A side runs while its own flag, its view of the far flag and the
echo are all high. These are registers of its own clock, and ``wr_up``,
``rd_up``, ``src_ready``, ``dst_ready`` and every ready follow from them,
so every flop of a domain sees one value of them in each cycle. No side
sees the far reset through a combinational path.

A transfer is taken at a clock edge where valid and ready are both high
(``dst_valid`` alone on the destination side of ``cdc_handshake``). A side
takes no transfer while its own domain reset is asserted, and it stops in
the cycle in which that reset asserts, because its alive flag is cleared
at once.

When the far reset asserts between two near edges, let the next near edges
be ``e1``, ``e2``, ``e3`` and so on. The near side still runs at ``e1`` and
``e2``, and at ``e3`` when the first synchronizer flop resolves late. It
stops at ``e3`` or ``e4`` and takes no transfer from ``e4`` on until the
crossing has run again. A port therefore takes at most three transfers
after the far side has entered reset. The logic behind every port is the
crossing's own side in the port's domain, which is not in reset, and
nothing it takes in these edges is lost without a count:

* ``cdc_fifo`` write side: the words are written and then discarded with
  the rest of the FIFO when the side stops. ``wr_flush`` is high for one
  cycle, the first cycle in which ``wr_up`` is low, and
  ``wr_marks_pending`` gives in that cycle the marked words written and not
  read. The read count it uses is the one the write side held three write
  cycles earlier, so a marked word read in the last three write cycles
  before the read reset asserted may be counted as not read.
* ``cdc_fifo`` read side: the words were written before the write reset
  asserted and are delivered as usual. The write pointer and the mark count
  cross through three flops, one more than the alive flag, so their return
  to zero at a write reset never reaches a read side that runs.
  ``rd_flush`` is high for one cycle, the first cycle in which ``rd_up`` is
  low, and ``rd_marks_pending`` gives in that cycle the marked words
  written and not read. It includes every word written at least three read
  cycles before the write reset asserted. A word written later may be
  missing from it.
* ``cdc_handshake`` source: a record taken in these edges is discarded,
  because the destination in reset takes up the toggle's level while it is
  not ready. The loss belongs to the destination's reset, whose effect is
  given for each user (the core restarts, or a HyperRAM fetch ends with
  ``FETCH_ERROR``).
* ``cdc_handshake`` destination: a record whose toggle arrived before the
  source reset asserted may still be delivered at ``e1`` or ``e2``, or at
  ``e3`` with late resolution. The toggle's own return to zero at the
  source reset is never delivered.

After a stop the near side does not run again until both sides have seen
each other's release, and it clears its pointers, toggle level and marks
before it runs.

.. list-table:: Checked crossing ports
   :header-rows: 1

   * - Port
     - Transfer
     - Refused
   * - ``cdc_fifo`` write, read
     - ``wr_valid && wr_ready``, ``rd_valid && rd_ready``
     - while the own side is in reset, and from the fourth own edge after the far reset asserted while it stays asserted
   * - ``cdc_handshake`` source, destination
     - ``src_valid && src_ready``, ``dst_valid``
     - as above
   * - ``tx_bridge`` in, out
     - ``in_valid && in_ready``, ``out_valid && out_ready``
     - as above, core and tx
   * - ``tdm_frontend`` slot hand-over, re-align request
     - push taken, ``slot_valid``, re-align event
     - as above, audio and core, except that a re-align request is refused while either domain is in reset

Each row is an assertion in the RTL, on both sides. The assertion counts
the near edges at which the far reset was low in a row, and fails on a
transfer at the fourth of them or later. Simulation stops on a failed one.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - audio
     - core
     - slot record (32 samples, slot, frame counter), aligned, slip
     - ``cdc_handshake`` (held register, toggle)
   * - core
     - audio
     - ``ref_48k`` level, re-align request
     - ``sync_bit`` and edge detect, toggle
   * - core
     - tx
     - frame words
     - ``cdc_fifo`` per port
   * - rx0, rx1
     - core
     - receive words with a status word per frame
     - ``cdc_fifo`` in ``rx_bridge``
   * - rx0, rx1
     - core
     - frames dropped by ``mac_rx`` while the crossing is down, 4-bit count
     - gray code through three flops in ``rx_bridge``, one step per dropped frame
   * - core
     - rx0, rx1
     - core out of reset (a core flop set after the release), for the drop count only
     - ``sync_bit`` in ``rx_bridge``
   * - tx
     - core
     - transmit SFD stamps
     - ``cdc_fifo`` in ``tx_stamp`` per port
   * - tx
     - core
     - ``wr_up`` of the stamp FIFO (``tx_stamp_up``)
     - ``sync_bit`` in ``tx_stamp``, fed from a tx flop that follows ``wr_up`` of the stamp FIFO
   * - rx0, rx1, tx
     - core
     - 24-bit port cycle counter
     - gray code through ``sync_bit`` in ``stamp_counter``, skew under 8 ns
   * - core
     - hram
     - trace words, fetch request, queue level
     - ``cdc_fifo``, ``cdc_handshake``, ``sync_bit`` (Trace capture and HyperRAM, Crossings)
   * - hram
     - core
     - fetch data, status
     - ``cdc_handshake``
   * - ``clk_hram``
     - ``clk_hram90``
     - HyperRAM CK levels
     - falling-edge flop, then ``ddr_out``
   * - rx0, rx1
     - core
     - link up, speed, duplex
     - ``sync_bit``, quasi-static
   * - clk_rx0, clk_rx1, clk_audio
     - core
     - activity toggle
     - ``sync_bit`` and edge counter in ``clock_monitor``
   * - pins
     - core
     - SPI SCLK, CS#, MOSI
     - ``sync_bit``, oversampled, SCLK and MOSI from the pins' input registers
   * - pins
     - core
     - MDIO input of each port
     - ``sync_bit`` in ``mdio_master``
   * - pins
     - core
     - jitter cleaner lock (``STATUS[8]``)
     - ``sync_bit`` in ``host_regs``
   * - PLL lock outputs
     - core
     - PLL 0 and PLL 1 lock (``STATUS[1:0]``)
     - ``sync_bit`` in ``clock_reset``, not timed

Crossing bounds
~~~~~~~~~~~~~~~

nextpnr times no path between two clocks, so every crossing is bounded here
and checked in the routed delays. ``constraints/crossings.json`` lists each
crossing with its structure and bound, and the table below must agree with
it. ``flow/check_crossings.py`` (``make check-crossings``) finds every input
of the routed netlist that captures a value launched by another clock, a pin
or a PLL lock output, and assigns it to exactly one listed crossing by the
names of its cells. It checks the depth of its synchronizer and compares
nextpnr's routed arrival times with the bound. It fails on a crossing input
that is not listed, on a listed crossing it cannot find, on a synchronizer
shallower than listed, on a bound that is not met, on a first stage that
is not the listed I/O register or runs on the other edge, on a PLL output
that differs from the Clocks table, on a row of this table that differs
from the list and on any input it does not understand. The routed figures
column is not compared. ``make check-crossings-bad`` shows each of these
failures once on a bad copy of the route, the list or this document.

A figure is an arrival time at the first flop of the destination, counted
from the launching clock edge, with the clock-to-out and the flop's setup,
as nextpnr's detailed timing report gives it. Clock insertion delays are not
in it. nextpnr's arrivals begin and end at the I/O cells, so a figure from a
pin adds the pin's input buffer from the Trellis timing database for the
pin's I/O type (0.97 ns for LVCMOS33 at speed 8). SCLK and MOSI are taken in
their pins' input registers and MISO leaves from its pin's output register.
nextpnr reports no path between a pad and its I/O register, so these figures
are the database's pad buffer and register delays, which do not depend on
placement. The script marks them ``fixed``. A figure that the script marks ``*``
covers an input that paths from several clocks reach, such as a reset LUT
that combines two domains, because the report does not tell those paths
apart. ``pin`` and ``pll_lock`` stand for the chip's input pins and the PLL
lock outputs.

The figures are those of 80ecbe0's RTL, seed 3 (``runs/release_80ecbe0.md``,
report written by the routing run), the committed seed of release 1.1.
``make check-crossings`` passed on all four seeds of that RTL.

The bounds follow from the protocol of each crossing:

* A single-bit synchronizer input (a level, a toggle, an alive flag or an
  echo) must arrive within one destination period. The latencies stated for
  these crossings count destination cycles as if the change reached the
  first flop at once, and a delay within one period adds at most one cycle.
  The budgets that use them have that cycle: the worst tick keeps 3.1 µs
  after the slot hand-over, MDIO keeps 140 ns, and the handshakes are
  checked on their own below.
* The reference edge must arrive within half an audio period. Alignment has
  the cycle that sees the edge start at most 2.49 audio cycles after the
  tick, so with less than half a cycle more it still starts within three
  cycles of it. The figures of Alignment are given for no routing delay and
  move by the routed delay.
* A gray count changes one bit per source edge. While the bits reach the
  first stage within one source period of each other, every sample is a
  value that the count held, so the skew is bounded by one source period,
  which for the port counters is the 8 ns of Stamps. The count must also
  arrive within one destination period, as a level does.
* The transmit bridge's write pointer and mark count must arrive within
  7.8 ns. The wire start must be within +13.3 ns of the pin, and a later
  pointer moves the start later by the same delay. ``tb_wire_start`` gives
  at most +5.5 ns with no routing delay, at ef52864 and again at b8d9acc
  (Wire start time).
* A read side that sees a mark must also see its word. At ef52864 the mark
  count crossed one core cycle after its word, and with two tx cycles in the
  synchronizer that held while the write pointer's latest arrival was no
  more than 20 - 2 × 8 = 4 ns after the mark count's earliest. The mark
  count is now loaded at the same write edge as the pointer and decoded a
  read cycle later than the pointer's compare. The 4 ns bound is kept for
  that structure.
* A transmit stamp is written one tx cycle after its counter value was
  loaded, and the stamp's path into the core is as long as the counter's.
  The stamp never arrives before ``tx_stamp_now`` has passed it while the
  counter's latest bit arrives less than one tx period (8 ns) after the
  stamp FIFO's write pointer's earliest.
* The four link status bits are taken when two core samples agree. A change
  whose bits reach the first stages within one core period of each other is
  seen half done in one sample at most, so their skew is bounded by one
  core period.
* ``cdc_handshake`` takes the held register two destination cycles after
  the first stage has seen the toggle, so a data bit may arrive up to two
  destination periods after the toggle's earliest arrival. The destination
  has taken the transfer four destination cycles after the toggle at the
  latest, and the source changes the register only after the hold time of
  its protocol: 650 ns for the slot record (Slot hand-over) and 16
  ``clk_hram`` cycles for fetch data and status (Trace capture and
  HyperRAM, Crossings). The toggle's latest arrival and four destination
  periods, less the data's earliest arrival, must therefore fit in that
  time. A fetch request is held until its fetch ends, which cannot happen
  before the controller has taken it.
* ``cdc_fifo`` reads a word no earlier than two read cycles after the first
  stage has seen the write pointer (three since the pointer crosses through
  three flops), so the word must reach every read-side flop within two read
  periods. nextpnr gives LUT RAM no delay from the write clock to the read
  output, so the figure is the Trellis database's write-to-read delay
  (0.72 ns at speed 8) plus the latest read-side arrival behind the RAM,
  which also counts the read address and is therefore an upper bound.
* ``clk_hram90`` falls 7.5 ns after the ``clk_hram`` edge that launches the
  CK levels and fell 2.5 ns before it, so the levels must arrive within
  7.5 ns with setup and no earlier than -2.5 ns with hold. The release of
  the hram reset into the same flops must also arrive within 7.5 ns.
* A domain held by its ``CONTROL`` bit or by its clock monitor is in reset
  by the next core edge (Resets), so a hold flop's path into the domain's
  reset synchronizer is bounded by one core period.
* The core reset clears the audio side's re-align synchronizer, which must
  follow within one audio period.
* The reset pin and the PLL lock outputs have no clock. They assert at any
  moment and are released through a synchronizer, so their paths have no
  bound and only the synchronizer depth is checked. nextpnr gives the PLL
  lock output no timing arc, so the two lock synchronizers have no figure.
* SCLK's path to its first stage and MISO's path from its flop to the pin
  share the 7 ns that the 87 ns of SPI timing leave after four core cycles.
  Both flops are I/O registers, so the share is fixed at 4.50 ns: 1.29 ns
  from the SCLK pad to its input register with setup, and 3.21 ns from the
  MISO output register to its pad. nextpnr stops when it cannot pack one of
  the three flops into its I/O cell, and the check fails when a first stage
  is a fabric flop, when MISO is not driven from its output register, or
  when the input register does not feed the second stage directly. The
  synchronizers keep two stages, the input register and one fabric flop, so
  the latency of SPI timing is unchanged.
* MOSI's input register runs on the falling core edge, half a cycle before
  the edge that first sees SCLK high, so MOSI is sampled within 10 ns either
  side of the SCLK rise at the pins. The 20 ns of setup and hold of SPI
  timing then leave 10 ns on each side for the aperture and for the
  difference between the two pins' paths to their input registers. The
  difference is bounded by 2 ns. With both first stages in input registers
  of one I/O type the checked figure, one pin's latest arrival with setup
  less the other's earliest, is 0.37 ns. The check also fails when the MOSI
  input register is not clocked on the falling edge (``CLKIMUX`` ``INV``).
  nextpnr times an I/O register on the rising edge whatever its
  ``CLKIMUX``, so it gives the path from the MOSI register to the fabric
  stage a whole period. The check bounds that path by half the core period
  and counts the first stage's settling time over the half period. MOSI is
  stable around every sample that is used, so the shorter settling time
  matters only when the host breaks SPI timing.

Three inputs are captured by their own interface clock and timed by their
interface budgets: TDM SDATA (TDM format), the RGMII receive data (Receive
path) and HyperRAM DQ (Read sampling budget). The list names them so that
they are not taken for crossings, and the table leaves them out.

``tx_stamp_up`` is the stamp FIFO's ``wr_up`` registered on ``clk_tx`` and
then synchronized to the core. ``wr_up`` is the AND of three write-side
flops, and two of them move in opposite directions at one edge when the tx
side is reset while its crossing starts (``write_alive`` and ``write_peer``
fall as ``write_echo`` rises). A LUT of them can then pulse for the skew of
the flops, so the synchronizer takes a flop instead, and ``tx_stamp_up``
rises and falls one tx cycle later than in release 1.0.

.. list-table:: Crossing bounds
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Structure
     - Bound
     - Routed (80ecbe0 seed 3)
   * - slot toggle
     - ``clk_audio``
     - ``clk_core``
     - cdc_handshake toggle, sync_bit
     - delay ≤ 20.00 ns
     - 1.14 ns
   * - slot record
     - ``clk_audio``
     - ``clk_core``
     - cdc_handshake held register
     - data after toggle ≤ 40.00 ns; capture before the next word ≤ 650.00 ns
     - 0.52 ns; 80.67 ns
   * - slot flags to core
     - ``clk_audio``
     - ``clk_core``
     - cdc_handshake peer and echo, sync_bit
     - delay ≤ 20.00 ns
     - 1.37 ns
   * - slot flags to audio
     - ``clk_core``
     - ``clk_audio``
     - cdc_handshake peer and echo, sync_bit
     - delay ≤ 40.69 ns
     - 1.40 ns
   * - re-align reset
     - ``clk_core``
     - ``clk_audio``
     - re-align reset, sync_bit, cleared by the core reset
     - delay ≤ 40.69 ns
     - 3.64 ns
   * - reference edge
     - ``clk_core``
     - ``clk_audio``
     - ref_48k level, sync_bit
     - delay ≤ 20.35 ns
     - 1.20 ns
   * - re-align request
     - ``clk_core``
     - ``clk_audio``
     - toggle, sync_bit
     - delay ≤ 40.69 ns
     - 1.36 ns
   * - tx bridge write pointer
     - ``clk_core``
     - ``clk_tx``
     - cdc_fifo write pointer, gray, three flops
     - skew ≤ 20.00 ns; delay ≤ 7.80 ns; later than tx bridge end marks ≤ 4.00 ns
     - 0.40 ns; 1.11 ns; 0.31 ns
   * - tx bridge end marks
     - ``clk_core``
     - ``clk_tx``
     - cdc_fifo mark count, gray, three flops
     - skew ≤ 20.00 ns; delay ≤ 7.80 ns
     - 0.22 ns; 1.33 ns
   * - tx bridge flags to tx
     - ``clk_core``
     - ``clk_tx``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 8.00 ns
     - 1.34 ns
   * - tx bridge read pointer
     - ``clk_tx``
     - ``clk_core``
     - cdc_fifo read pointer, gray
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns
     - 0.48 ns; 1.32 ns
   * - tx bridge flags to core
     - ``clk_tx``
     - ``clk_core``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 20.00 ns
     - 1.11 ns
   * - tx bridge words
     - ``clk_core``
     - ``clk_tx``
     - cdc_fifo storage, LUT RAM
     - word to read ≤ 16.00 ns
     - 8.22 ns
   * - rx bridge write pointer
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - cdc_fifo write pointer, gray, three flops
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns
     - 0.33 ns; 1.17 ns
   * - rx bridge frame marks
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - cdc_fifo mark count, gray, three flops
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns
     - 0.43 ns; 1.13 ns
   * - rx bridge flags to core
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 20.00 ns
     - 0.97 ns
   * - rx bridge read pointer
     - ``clk_core``
     - ``clk_rx0``, ``clk_rx1``
     - cdc_fifo read pointer, gray
     - skew ≤ 20.00 ns; delay ≤ 8.00 ns
     - 0.52 ns; 1.37 ns
   * - rx bridge flags to rx
     - ``clk_core``
     - ``clk_rx0``, ``clk_rx1``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 8.00 ns
     - 1.36 ns
   * - rx bridge words
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - cdc_fifo storage, LUT RAM
     - word to read ≤ 40.00 ns
     - 12.82 ns
   * - rx drop count
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - rx_bridge drop count, gray, three flops
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns
     - 0.41 ns; 1.11 ns
   * - rx core running
     - ``clk_core``
     - ``clk_rx0``, ``clk_rx1``
     - core out of reset, sync_bit
     - delay ≤ 8.00 ns
     - 2.34 ns
   * - rx stamp counter
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - stamp_counter, gray
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns
     - 0.57 ns; 1.34 ns
   * - link status
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - four quasi-static bits, sync_bit
     - skew ≤ 20.00 ns; delay ≤ 20.00 ns
     - 0.55 ns; 1.26 ns
   * - tx stamp counter
     - ``clk_tx``
     - ``clk_core``
     - stamp_counter, gray
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns; later than tx stamp write pointer ≤ 8.00 ns
     - 0.76 ns; 1.47 ns; 0.62 ns
   * - tx stamp write pointer
     - ``clk_tx``
     - ``clk_core``
     - cdc_fifo write pointer, gray, three flops
     - skew ≤ 8.00 ns; delay ≤ 20.00 ns
     - 0.31 ns; 1.16 ns
   * - tx stamp flags to core
     - ``clk_tx``
     - ``clk_core``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 20.00 ns
     - 1.15 ns
   * - tx stamp read pointer
     - ``clk_core``
     - ``clk_tx``
     - cdc_fifo read pointer, gray
     - skew ≤ 20.00 ns; delay ≤ 8.00 ns
     - 0.41 ns; 1.15 ns
   * - tx stamp flags to tx
     - ``clk_core``
     - ``clk_tx``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 8.00 ns
     - 1.12 ns
   * - tx stamps
     - ``clk_tx``
     - ``clk_core``
     - cdc_fifo storage, LUT RAM
     - word to read ≤ 40.00 ns
     - 4.61 ns
   * - tx_stamp_up
     - ``clk_tx``
     - ``clk_core``
     - tx flop behind wr_up of the stamp FIFO, sync_bit
     - delay ≤ 20.00 ns
     - 1.20 ns
   * - trace write pointer
     - ``clk_core``
     - ``clk_hram``
     - cdc_fifo write pointer, gray, three flops
     - skew ≤ 20.00 ns; delay ≤ 10.00 ns
     - 0.26 ns; 1.19 ns
   * - trace stream flags to hram
     - ``clk_core``
     - ``clk_hram``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 10.00 ns
     - 1.12 ns
   * - trace read pointer
     - ``clk_hram``
     - ``clk_core``
     - cdc_fifo read pointer, gray
     - skew ≤ 10.00 ns; delay ≤ 20.00 ns
     - 0.09 ns; 0.94 ns
   * - trace stream flags to core
     - ``clk_hram``
     - ``clk_core``
     - cdc_fifo alive flag and echo, sync_bit
     - delay ≤ 20.00 ns
     - 0.94 ns
   * - trace words
     - ``clk_core``
     - ``clk_hram``
     - cdc_fifo storage, LUT RAM
     - word to read ≤ 20.00 ns
     - 9.18 ns
   * - urgent
     - ``clk_core``
     - ``clk_hram``
     - level, sync_bit
     - delay ≤ 10.00 ns
     - 0.91 ns
   * - fetch request toggle
     - ``clk_core``
     - ``clk_hram``
     - cdc_handshake toggle, sync_bit
     - delay ≤ 10.00 ns
     - 0.96 ns
   * - fetch request
     - ``clk_core``
     - ``clk_hram``
     - cdc_handshake held register
     - data after toggle ≤ 20.00 ns; held until the fetch ends
     - 0.28 ns; by protocol
   * - fetch data toggle
     - ``clk_hram``
     - ``clk_core``
     - cdc_handshake toggle, sync_bit
     - delay ≤ 20.00 ns
     - 0.77 ns
   * - fetch data
     - ``clk_hram``
     - ``clk_core``
     - cdc_handshake held register
     - data after toggle ≤ 40.00 ns; capture before the next word ≤ 160.00 ns
     - 0.45 ns; 80.31 ns
   * - status toggle
     - ``clk_hram``
     - ``clk_core``
     - cdc_handshake toggle, sync_bit
     - delay ≤ 20.00 ns
     - 0.93 ns
   * - status
     - ``clk_hram``
     - ``clk_core``
     - cdc_handshake held register
     - data after toggle ≤ 40.00 ns; capture before the next word ≤ 160.00 ns
     - 0.33 ns; 80.32 ns
   * - trace flags to hram
     - ``clk_core``
     - ``clk_hram``
     - cdc_handshake peer and echo, sync_bit
     - delay ≤ 10.00 ns
     - 1.15 ns
   * - trace flags to core
     - ``clk_hram``
     - ``clk_core``
     - cdc_handshake peer and echo, sync_bit
     - delay ≤ 20.00 ns
     - 1.10 ns
   * - CK levels
     - ``clk_hram``
     - ``clk_hram90``
     - flop on the falling edge of clk_hram90
     - delay ≤ 7.50 ns; earliest ≥ -2.50 ns
     - 1.59 ns; 1.18 ns
   * - CK reset
     - ``clk_hram``
     - ``clk_hram90``
     - hram reset through a release flop into the falling-edge flops
     - delay ≤ 7.50 ns
     - 2.01 ns
   * - audio clock monitor
     - ``clk_audio``
     - ``clk_core``
     - counter bit, sync_bit
     - delay ≤ 20.00 ns
     - 0.92 ns
   * - rx clock monitors
     - ``clk_rx0``, ``clk_rx1``
     - ``clk_core``
     - counter bit, sync_bit
     - delay ≤ 20.00 ns
     - 0.92 ns
   * - PLL lock
     - ``pll_lock``
     - ``clk_core``
     - status level, sync_bit
     - none
     - not timed
   * - host reset
     - ``pin``, ``pll_lock``
     - ``clk_core``
     - pin and PLL lock, reset_sync
     - none
     - 8.71 ns
   * - core reset
     - ``pin``, ``pll_lock``
     - ``clk_core``
     - pin and PLL lock, reset_sync
     - none
     - 8.90 ns
   * - audio reset
     - ``clk_core``, ``pin``
     - ``clk_audio``
     - hold flop and pin, reset_sync
     - delay ≤ 20.00 ns
     - 7.92 ns
   * - tx resets
     - ``clk_core``, ``pin``, ``pll_lock``
     - ``clk_tx``
     - hold flop, pin and PLL lock, reset_sync
     - delay ≤ 20.00 ns
     - 8.83 ns
   * - rx resets
     - ``clk_core``, ``pin``
     - ``clk_rx0``, ``clk_rx1``
     - hold flop and pin, reset_sync
     - delay ≤ 20.00 ns
     - 9.31 ns
   * - hram reset
     - ``clk_core``, ``pin``, ``pll_lock``
     - ``clk_hram``
     - hold flop, pin and PLL lock, reset_sync
     - delay ≤ 20.00 ns
     - 10.58 ns
   * - monitor resets
     - ``pin``
     - ``clk_audio``, ``clk_rx0``, ``clk_rx1``
     - pin, reset_sync
     - none
     - 6.19 ns
   * - SPI SCLK
     - ``pin``
     - ``clk_core``
     - pin input register, sync_bit
     - delay with the output ≤ 7.00 ns; later than SPI MOSI ≤ 2.00 ns
     - 4.50 ns (I/O registers); 0.37 ns (I/O registers)
   * - SPI MOSI
     - ``pin``
     - ``clk_core``
     - pin input register on the falling edge, sync_bit
     - later than SPI SCLK ≤ 2.00 ns
     - 0.37 ns (I/O registers)
   * - SPI CS#
     - ``pin``
     - ``clk_core``
     - pin, sync_bit
     - delay ≤ 20.00 ns
     - 2.97 ns
   * - MDIO in
     - ``pin``
     - ``clk_core``
     - pin, sync_bit
     - delay ≤ 20.00 ns
     - 2.19 ns
   * - jitter cleaner lock
     - ``pin``
     - ``clk_core``
     - pin, sync_bit
     - delay ≤ 20.00 ns
     - 3.31 ns

Timebase
--------

The wallclock holds PTP seconds (48 bits) and nanoseconds (30 bits) with 32
bits of fraction. The NCO is a 48-bit phase accumulator on the core clock,
trimmed in ppb from the same correction as the wallclock, as in the AES67
FPGA endpoint overview (Technical Notes, PTP clock discipline). Unlike
there, its MSB is the 48 kHz reference and the media count is kept equal
to seconds × 48000 at every second.
Both are trimmed by the same signed ppb value ``trim`` (24 bits, from
``TIME_TRIM``). The model and the RTL use this arithmetic exactly:

.. code-block:: text

   wc_increment  = 85899345920  + ((trim * 368934881474)  >>> 32)
   nco_increment = 270215977642 + ((trim * 1160568786829) >>> 32)

``>>>`` is an arithmetic shift of the exact signed product (floor), which
needs 65 bits at the ends of the 24-bit trim range.
``85899345920`` is 20 ns with 32 fraction bits, ``270215977642`` is
``floor(2^48 × 48000 / 50e6)``, and each constant ``K`` is the nominal
increment × 2^32 / 1e9, rounded. A new trim takes effect within 64 cycles
of the register write.

Each cycle the wallclock adds ``wc_increment`` to ``{ns, fraction}``. When
the nanoseconds reach 1e9 they wrap and the seconds advance. Each cycle the
NCO adds ``nco_increment``. A carry out of bit 47 issues a tick: the media
count goes up by one.

At every wallclock second (the cycle in which the seconds advance, new
value ``S``) the NCO is re-aligned. Let ``c`` be the media count after this
cycle's own carry, if any, and ``target = S × 48000``. The phase is set to
zero. If ``c ≠ target`` the media count is set to ``target`` and a tick is
issued in this cycle. ``tick_jump`` is asserted with it when the new count
is not the count before this cycle plus one. So a tick is issued exactly once for ``target`` whether the 48,000th
wrap falls one cycle before, in, or one cycle after the second, and the
once-a-second re-alignment never swallows a tick.

A time set loads the wallclock with ``(S, N)`` and clears its fraction one
cycle after the host writes ``TIME_SET_CTRL``, because ``host_regs``
registers the request (``time_set``). The media count follows at a
sample boundary of the new time, so the NCO starts in step with the
wallclock. We follow the nominal wallclock in thirds of a nanosecond, where
a sample is 62,500 units and a core cycle 60. In cycle ``k`` after the
wallclock load its position is ``A + 60 k`` with ``A = 3 N``. The count is loaded in
the first cycle ``k ≥ TIME_SET_DELAY`` (40) in which ``floor((A + 60 k) /
62500)`` is greater than ``floor((A + 60 (k - 1)) / 62500)``. In that cycle
the media count becomes ``S × 48000 + floor((A + 60 k) / 62500)``, the
phase zero, and a tick with ``tick_jump`` is issued. The load comes 40 to
1,082 cycles after the wallclock load, and the old count runs on until then.

A wallclock second in the load cycle or before it cancels the load, and
the second's own re-alignment sets the count. A new time set restarts the
sequence. The trim is left out of the nominal position, so at the load the
NCO is behind the wallclock by less than one core cycle plus ``|trim| ×
1082`` cycles (0.027 cycles at 25,000 ppb). The next second therefore moves
the reference edge by no more than that. A jump tick is treated like an
audio clock return.

.. list-table:: ``timebase`` outputs (core domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tick``
     - 1
     - one cycle, the media count has a new value
   * - ``tick_jump``
     - 1
     - with ``tick``, the new value is not the old one plus one
   * - ``media_count``
     - 64
     - media count
   * - ``tick_in_second``
     - 16
     - ``media_count mod 48000``, kept as a counter
   * - ``wc_seconds``, ``wc_nanoseconds``
     - 48, 30
     - wallclock
   * - ``second_pulse``
     - 1
     - one cycle, the seconds advanced
   * - ``ref_48k``
     - 1
     - ``~nco_phase[47]`` through one flop. Its rising edge at the pin follows the tick cycle's closing clock edge by one core cycle
   * - ``pps``
     - 1
     - high for the first 10 ms of each second, through one flop

Audio input
-----------

TDM format
~~~~~~~~~~

Each lane carries eight 32-bit slots per 48 kHz frame, 256 BCLK periods.
A slot holds a 24-bit sample, MSB first, in its first 24 BCLK periods, and
eight zero bits. FS is high for exactly one BCLK period, the last period of
the previous frame. The codec drives SDATA on the falling edge of BCLK. We
capture SDATA in the audio cycle in which our BCLK flop goes from high to
low, which gives the round trip a whole audio cycle. Lanes are grouped by
eight: lane ``l`` uses ``BCLK[l/8]`` and ``FS[l/8]``. All four groups run
in phase. Channel ``c = 8 l + s`` is slot ``s`` of lane ``l``.

Alignment
~~~~~~~~~

``audio_clock_divider`` counts 512 audio cycles per frame and gives the
BCLK level, the FS level and a capture enable. After reset or a re-align
request the divider waits for a rising edge of the synchronized reference
and starts a frame on it, so the frame for media count ``m`` starts within
four audio cycles of tick ``m``. After that it measures, at each reference
edge, how far its frame start lies from the tick. When the distance
exceeds eight audio cycles it re-aligns on that edge and holds a slip for
eight audio cycles. A re-align request that arrives in that time drops
it, otherwise ``slip`` is raised and counted. A time set moves the
reference edge one or two core cycles before the sample writer sends its
request, and the two cross on separate synchronizers, so without the hold
the moved edge could be counted as a slip. The first frame after an alignment whose FS pulse was
issued after the alignment is the first valid frame.

The reference reaches the audio domain one core cycle after the tick
(0.49 audio cycles) and its synchronizer adds one to two audio cycles, so
the cycle that sees the edge starts 1.49 to 2.49 audio cycles after the
tick. The front end takes the tick as two cycles before that cycle. A
frame that starts up to 8.0 audio cycles after or before its tick is
therefore never re-aligned, one that starts 9.5 or more cycles away always
is, and in between the outcome depends on the synchronizer. The frame
start is the FS fall at the pin, and the tick is the ``REF_48K`` rise at
the pin less two core cycles.

Slot hand-over
~~~~~~~~~~~~~~

In the audio cycle after the last data bit of a slot (bit 23) is captured,
all 32 lanes' samples, the slot number and an 8-bit frame counter are
loaded into the holding register and the toggle flips. The core sees the
toggle two to three core cycles later. The holding register is stable for
the remaining 8 BCLKs of the slot (650 ns, 32 core cycles).

Sample writer
~~~~~~~~~~~~~

Besides the slot record the crossing carries two bits: the slot belongs to
a valid frame, and a slip happened since the previous slot. No slot for
192 core cycles while ``audio_valid`` is high counts as a missing slot.

The core tags each received slot with the current media count. Slots of
frame ``m`` reach the core between tick ``m`` + 1.6 µs and tick ``m + 1``
- 0.26 µs even at the 8-cycle slip limit, so the tag is exact. For slot
``s`` of sample ``m`` the writer issues two bank writes to all 16 banks at
once: address ``{m[6:0], 1'b0, s}`` with lane ``2b``'s sample for bank
``b``, then ``{m[6:0], 1'b1, s}`` with lane ``2b+1``'s.

When slot 7 of a frame has been written, ``written_mc`` takes that frame's
media count. After an alignment (and after reset, a jump tick or an audio
domain reset, all of which force a re-alignment) ``audio_valid`` stays low
until the first valid frame is written completely. Then ``valid_from``
takes that frame's media count and ``audio_valid`` rises in the same cycle,
which is before tick ``valid_from + 1``. A slip, a missing slot, a frame
counter that does not advance by one, a lost audio clock, or an audio reset
drops ``audio_valid``.

.. list-table:: ``sample_writer`` outputs (core domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bank_wr_valid``
     - 1
     - write all banks this cycle
   * - ``bank_wr_addr``
     - 11
     - ``{m[6:0], half, slot}``
   * - ``bank_wr_data``
     - 16 × 24
     - per bank
   * - ``audio_valid``
     - 1
     - samples from ``valid_from`` on are being written
   * - ``valid_from``
     - 32
     - first valid sample since the last resume
   * - ``written_mc``
     - 32
     - last completely written frame
   * - ``slip_event``, ``audio_lost_event``
     - 1
     - one-cycle events for status and interrupt

Sample store and crossbar
-------------------------

Bank ``b`` holds channels ``16b`` to ``16b + 15``, 128 samples deep, in
2048 words of 27 bits (three 2K×9 blocks). Channel ``c`` sample ``m`` is at
bank ``c[7:4]``, address ``{m[6:0], c[3:0]}``, bits 23:0. Bits 26:24 are
written as zero.

Each engine has one read port on the crossbar:

.. list-table:: Crossbar read port, per engine
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_req_valid``
     - in
     - 1
     - request held until accepted
   * - ``rd_req_channel``
     - in
     - 8
     - channel
   * - ``rd_req_index``
     - in
     - 7
     - ``m mod 128``
   * - ``rd_req_port``
     - in
     - 1
     - egress port of the frame being built
   * - ``rd_req_order``
     - in
     - 8
     - dispatch order of the job, smaller is older in serial arithmetic
   * - ``rd_req_ready``
     - out
     - 1
     - accepted this cycle. It may depend on ``rd_req_valid`` in the same cycle, and ``rd_req_valid`` never depends on it
   * - ``rd_rsp_valid``
     - out
     - 1
     - ``XBAR_READ_LATENCY`` cycles after acceptance, in order
   * - ``rd_rsp_data``
     - out
     - 24
     - the sample

Both ports of every bank serve reads. A bank write takes port A for its
cycle. Each cycle and bank: when requests of both egress ports are waiting,
each egress port gets one bank port, and within a port the oldest job
wins. When only one egress port is waiting, its two oldest jobs get the two
bank ports. A port whose request lost is served first in the next cycle on
the same bank, so no engine starves.

The crossbar grants in the request cycle, registers the grant, and drives
the bank address in the next cycle. The block outputs are taken
unregistered: each group of four banks selects, per engine, among its eight
bank ports into a group register beside its blocks (zero when the engine
reads elsewhere), and the response register is the OR of the four group
registers. Only the 384 group register bits run across the store to the
engines, not the 768 block outputs four times over. A
request accepted in the cycle of ``bank_wr_valid`` returns the old word. A
request for the address being written in the next cycle is held one cycle,
because the two would collide inside the block RAM. ``rd_req_ready`` is
low during reset and in the first cycle after it. Equal ``rd_req_order``
goes to the lower engine number. An egress port loses only in a write
cycle with both ports waiting, so the favoured port alternates per bank at
each such cycle, port 0 first after reset.

Flows and the flow table
------------------------

Each flow has a shadow configuration written by the host, two active
generations, and live state. A host write to any word of flow ``f``'s
shadow makes the flow pending. Writing ``FLOW_COMMIT`` turns every pending
flow into a commit request. Commit requests are applied per flow at a
packet boundary, as below.

.. list-table:: Flow configuration (``flow_config_t``)
   :header-rows: 1

   * - Field
     - Width
     - Range and meaning
   * - ``enable``
     - 1
     -
   * - ``port``
     - 1
     - egress port
   * - ``packet_time``
     - 6
     - ``P``, a divisor of 48000 from 6 to 48: 6, 8, 10, 12, 15, 16, 20, 24, 25, 30, 32, 40, 48
   * - ``channels``
     - 4
     - ``C``, 1 to 8
   * - ``offset``
     - 6
     - packet boundaries are the ``n`` with ``n mod P = offset mod P``
   * - ``payload_type``
     - 7
     - RTP PT
   * - ``dscp``
     - 6
     -
   * - ``ttl``
     - 8
     -
   * - ``initial_seq``
     - 16
     - sequence number of the first packet after activation
   * - ``channel_map``
     - 8 × 8
     - ``channel_map[j]`` is the channel carried in position ``j``
   * - ``dst_mac``
     - 48
     -
   * - ``dst_ip``
     - 32
     -
   * - ``src_udp_port``, ``dst_udp_port``
     - 16, 16
     -
   * - ``ssrc``
     - 32
     -
   * - ``vlan``
     - 1
     - the frames carry an IEEE 802.1Q tag
   * - ``pcp``
     - 3
     - priority code point of the tag
   * - ``vid``
     - 12
     - VLAN identifier of the tag, 0 to 4094. VID 0 sends a priority tag

The tag's DEI bit is always sent as 0. The three tag fields follow ``ssrc``
and take ``flow_config_t`` to 279 bits, so the active configuration still
fits eight blocks of 36 bits. A commit with ``P`` or ``C`` out of range, or
with ``vlan`` = 1 and ``vid`` = 4095, is refused for that flow, which
keeps its previous configuration and sets ``FLOW_ERROR``. The VID is not
checked while ``vlan`` is 0.

Storage
~~~~~~~

Every per-flow word is held in block RAM and is read and written by one
read-modify-write pipeline, the flow pipeline, which carries both the tick
scan and the host's flow accesses. No flop vector holds per-flow state.

.. list-table:: Scheduler memories
   :header-rows: 1

   * - Table
     - Blocks
     - Address
     - Contents
   * - flow state
     - 2 × ``ram_sdp_512x36``, 72 bits
     - flow
     - wheel entry (slot, skip), generation, active, enable, port, packet time index, ``C``, tag bit, offset mod ``P``, wire cycles, packets queued per generation mod 32, commit stamp and flags
   * - shadow
     - 11 × ``ram_sdp_512x36``, one per host word
     - {copy, flow}
     - copy 0 is the host's shadow, copy 1 the staged copy
   * - active configuration
     - 8 × ``ram_sdp_512x36``, 279 of 288 bits
     - {generation, flow}
     - ``flow_config_t`` of both generations
   * - dispatched counts
     - ``ram_tdp_2kx9``
     - {generation, flow}
     - packets taken from a port queue, mod 32
   * - sequence state
     - 2 × ``ram_sdp_512x36``, 37 bits
     - flow
     - ``seq_sent``, ``seq_next``, ``in_flight`` (5 bits)
   * - insert queues
     - ``ram_sdp_512x36`` per port
     - queue pointer
     - queue entries of the running scan
   * - slot sums
     - ``ram_sdp_512x36``
     - due tick mod 128
     - wire cycles inserted per port, bits 8:7 of the due tick
   * - port queues
     - 7 blocks per port, see Port queue structure
     - entry index, wire length
     - entries, links, buckets, bucket map, free indices

A core reset leaves the shadow and the active configuration as they are.
The flow state table is then swept, one flow per cycle from flow 0, and
ticks wait until the sweep is done. A host read of a flow not yet swept
sees an inactive flow. A host shadow write to such a flow stores the reset
word with its own commit flags and puts the flow on a list of 16 flows
that the sweep passes over, so every register access keeps the limit of
the Register bus table.

Commit stamps
~~~~~~~~~~~~~

``FLOW_COMMIT`` advances a 12-bit commit count ``c``. A host shadow write
stores the stamp ``c`` with the pending flag. Compared with a reference
count ``r``, a pending stamp older than ``r`` in 12-bit serial arithmetic
means the write has been committed: the flow holds a request from its
shadow, and any older request of it is superseded. The tick scan uses the
count as it stood at its tick pulse, so a commit is taken by the first
tick pulse after the cycle of its write, also when the commit and the
pulse fall in one cycle. Every scan visits every flow and writes the
normalized flags back, so no stamp is visited less often than once in two
tick periods. A register access takes at least two cycles, so at most
1,042 commits fall into two tick periods, inside the 2,047 of the serial
range.

A host shadow write to a flow that already holds a request from its shadow
first copies the shadow into the staged copy, and the request is then
served from there. The write itself belongs to the next commit. When a
host write finds a stamp committed after the current tick pulse, it marks
the request late with the low two bits of the pulse count. A scan takes a
late request only when its own pulse is one or two pulses later, so a
commit belongs to the same tick pulse for every flow, whatever the host
reads or writes between the commit and the scan. Host reads never write
the flow state.

``FLOW_STATUS`` bit 0 comes from counters: flows made pending since the
last commit with and without an outstanding request, and flows holding a
request. A commit adds the second count to the third. A request applied,
refused or removed by a scan is subtracted unless a later commit already
covers the flow, and a flow whose pending write is not yet committed then
moves from the first count to the second.

Calendar
~~~~~~~~

Every active flow has exactly one wheel entry in its flow state word: the
due tick ``T`` of its next packet, kept as ``T mod 64``, with a skip bit.
At the tick pulse for ``t`` the calendar processes the flows due at ``T =
t + 1`` by scanning every flow's word in flow order. For each flow due:

1. The packet ``(n = T - P, P)`` is *sent* when the flow is enabled, its
   entry has no skip bit, ``audio_valid`` is high, ``T ≥ valid_from + 2``,
   and the port's link is up. A sent packet is inserted into its port's
   queue with the flow's current generation. Otherwise it is skipped and
   uses no sequence number.
2. The next entry is made. Without a commit request it is ``T + P``. With
   one, the shadow is copied into the other generation and becomes
   current, unless the other generation still has an undispatched packet,
   in which case the request waits for the next boundary. The next
   boundary is then the smallest ``n' ≥ T`` with ``n' mod P' = offset' mod
   P'``. If ``n' = T`` the next entry is ``T + P'``. Otherwise it is ``n'``
   with the skip bit, so no sample is sent twice and the packet already in
   the queue keeps its old length, tag, packet time and map. A commit with
   ``enable = 0`` removes the flow after this packet.

A commit request for an inactive flow with ``enable = 1`` activates it at
the next tick pulse ``t``: its entry is the smallest ``n0 ≥ t + 2`` with
``n0 mod P = offset mod P``, with the skip bit, so its first packet is
``(n0, P)`` due at ``n0 + P``. ``n0 - t`` is at most ``P + 1``, so every
entry is less than 64 ticks ahead. The boundary test uses
``tick_in_second``, which is exact because ``P`` divides 48000.

A jump tick ``t``, forward or backward, makes every active flow's entry
anew in the same way, as the smallest ``n0 ≥ t + 2`` on the flow's
boundaries with the skip bit, keeping the sequence state. The first packet
after a jump is therefore due at ``t + 8`` at the earliest. Packets already
in a queue are judged by the stale rule of Port queues and dispatch. A tick that
comes before the scan of the previous one has started makes the entries
anew in the same way.

Whatever was decided before the last jump tick belongs to the earlier
count. The scheduler marks it exactly rather than with an epoch number, so
no number of jumps in a row can make it look current:

* a scan belongs to the earlier count when it started before the last jump
  tick or in its cycle, and so does every packet it inserts;
* a queue entry belongs to the earlier count when its scan does;
* an entry that the dispatcher has taken and not yet finished (its job not
  yet offered or its drop not yet made) becomes one of the earlier count at
  a jump tick;
* a token belongs to the earlier count when its entry does, or when it was
  outstanding at the last jump tick, including one pushed in that cycle.

The scan after a jump tick starts only once the earlier scans' inserts are
done, and batches enter the ready list in the order of their scans, so the
entries of the earlier count are always ahead of the others in their
queue. Each port counts them when the first scan after the jump tick
starts, since every entry before that start is of the earlier count, and a
pop takes one of them while the count is non-zero. A second jump tick
marks everything then held, entries and tokens of either count, as
earlier.

Flow pipeline
~~~~~~~~~~~~~

One operation enters the flow pipeline per cycle: a scan step, a host
access to a flow, or a sweep step after reset. The flow state word is
read in stage 0, registered beside the memory in stage 2, and written back
in stage 5. A scan step reads the dispatched count and, for a flow with a
request, the shadow in stage 2, decides in stage 4 (send, queue room, copy,
validity of the new configuration) and writes the flow state, the insert
queue, the active configuration and the sequence activation in stages 4
and 5. A host shadow write copies the shadow to the staged copy in stage 4
and writes its word and the commit flags in stage 5.

No two operations on one flow are in stages 0 to 5 together, so no memory
of the flow table is read and written at one address in one cycle. A host
operation enters when it has waited for 16 scan or sweep steps since the
previous host operation (or the scan is idle), when no operation on its
flow is in the pipeline, and when its flow is not among the next 6 flows
the scan or sweep will take, counted from flow 0 from 6 cycles before the
scan's first step. The scan and the sweep themselves wait for an operation
on their next flow to leave the pipeline, which can only happen in the
first 5 cycles of a scan.

The scan of tick ``t`` starts once the previous scan has drained and its
inserts are done. It then takes at most 2 cycles to start, 15 cycles of
boundary re-derivation after a jump (or 5 cycles of waiting for a host
operation otherwise), 256 steps, 17 host operations and 6 cycles to drain:

.. code-block:: text

   scan end ≤ 2 + 15 + 256 + 17 + 6 = 296 cycles after the tick pulse

whatever the host does. The inserts of one port take one queue operation
per two cycles, at most ``2 × 256 + 8`` cycles, and end within 600 cycles
of the pulse. Two cases wait longer, and neither has a packet to insert.
The first tick after a core reset waits for the 256-cycle sweep and ends
within ``272 + 296`` cycles, while no flow can yet be active. A jump tick
that follows a tick within its scan and inserts (a time set can load the
count at any cycle) waits for them and ends within ``600 + 296`` cycles,
while no packet of the new count is due before ``t + 8``.

After a host operation the next one waits for the rest of its share (the
previous access itself lasts at least 5 of the 16 steps), then at most 6
cycles for the scan to pass its flow and 5 for the scan's operation on that
flow to leave the pipeline. With 2 cycles into the pipeline and 3 to 7 to
answer, every flow access ends within ``2 + 11 + 11 + 7 = 31`` cycles of
``reg_valid``, inside the Register bus table. The window counts only from 6
cycles before the scan's first step and no share is needed during the
re-derivation, so neither the previous tick's inserts nor a jump add to
this wait.

Wire-time sums and look-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow's wire time has one source. The flow state word holds the tag bit of
the current generation beside ``C`` and the packet time index, and one
function of the calendar derives from them

.. code-block:: text

   wire_bytes  = 78 + 3 P C, plus 4 when tagged     at most 1,234 (11 bits)
   wire cycles = ceil(2 × wire_bytes / 5)           at most 494 (9 bits)

The queue entry's ``wire_bytes``, the flow state's wire cycles, the slot
sums, the length buckets of the port queue, the token's wire cycles and the
look-ahead figures all come from it, so a frame's start or discard
subtracts exactly what its insert added, and every look-ahead figure
returns to zero once its tick's frames have started, for tagged, untagged
and re-committed flows alike. A commit that adds, changes or removes a tag
sets the bit with the new generation, and a packet already queued keeps the
figures of its own. Had the entry's bytes come from ``P`` and ``C`` alone,
with every flow tagged a 6 × 8 frame would add 91 cycles to the look-ahead
and its start subtract 89, entry 0 would stay at 12 cycles after a 3 + 3
batch, and the gate would never decide again.

The calendar keeps for each due tick mod 128 and port the wire time of
the packets inserted for that tick, in core cycles (``ceil(2 × wire_bytes /
5)``), written when the tick's inserts are done, together with bits 8:7 of
the tick. The dispatcher reads it for the latest start. A slot is written
again only for a tick 128 later in the same count, which is sealed when the
count reaches that tick less one, so a head at least 127 ticks old would
read a newer sum. Such a head is stale for every ``P``, because the stale
limit ``126 - 2P`` is at most 114 ticks, so every head that is dispatched
rather than dropped reads the sum of its own tick. After a jump a slot can
hold a tick of the new count. A head whose tick differs from the slot's in
bits 8:7 takes its own wire cycles as its remaining sum.

**Overload.** A batch begins after the batches before it have left, so a
port can be overloaded by a run of ticks each of which is below the limit.
Each port therefore keeps a carry, the wire time of its earlier batches
that spills past the start of the next tick. When the inserts for a tick
of the current count are done, with ``sum`` the wire time inserted for that
tick on the port:

.. code-block:: text

   if carry + sum > OVERLOAD_LIMIT:  OVERLOAD of the port is set, with the tick
   carry = max(0, carry + sum - 1041)

``OVERLOAD_LIMIT`` is 1145 cycles (22.9 µs) by default, and 1041 is the
shorter of the two tick periods up to 100 ppm of trim, so the carry is
never too small there. A jump
tick sets the carry to zero, and a core reset clears it. The interrupt is
raised with the flag, and the hardware still sends. At the stated load the
carry is 12 cycles after each 3 + 3 batch and zero after the others, and
``carry + sum`` is at most 1053. One port with 18 flows of 6 × 8 and 144
of 48 × 4 has a 3 + 3 batch due at every tick (1053 cycles), below the
limit each, while the line falls 9.5 cycles further behind at every tick.
The carry grows by 12 a tick and sets ``OVERLOAD`` at the ninth tick
(``96 + 1053 > 1145``), long before the seventeenth batch misses its
deadline. With every flow of the stated load tagged, the sums are 1065, 801
and 710 cycles, the carry is 24 after each 3 + 3 batch, and ``carry + sum``
is at most 1065.

For the egress gate the scheduler gives, per port, the wire time of the
audio frames due at the current tick and the three after it that have not
started on the wire, and a hold while frames of the earlier count are
still to go:

.. list-table:: Look-ahead output
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``gate_wire_cycles[p][k]``
     - 2 × 4 × 16
     - wire cycles of port ``p``'s frames due at tick ``t + k``, ``t`` the media count, saturating at 0xFFFF
   * - ``gate_hold[p]``
     - 2
     - port ``p`` holds an entry or a token of the earlier count, or a jump's first scan has not yet counted its entries

The scan of tick ``t`` also sums the wire cycles of every entry due at ``t
+ 4`` without the skip bit. These entries are final when read, because a
scan makes entries at least 7 ticks ahead and activations and
re-derivations carry the skip bit. The link and audio conditions are left
out, so the figure can only be too high. At tick ``t + 1`` this sum becomes
the figure for ``t + 4``, entry 3 of that tick, so the gate has all four
entries from the fourth cycle after the pulse. When the inserts for a tick
are done, the figure for that tick becomes the wire time inserted, so
packets the scan skipped drop out. A frame's start or discard, reported
with the token the dispatcher gave it, subtracts its wire cycles from the
figure of its due tick, and so does a packet dropped at dispatch, stale or
for a down port. Only tokens and entries of the current count subtract. A
tick shifts the figures in the cycle after it, starts and discards reach
them two cycles after they are reported, and a drop at dispatch two cycles
after its write of the dispatched count. A jump tick sets all figures to
zero. A current-count packet dropped as stale is due at least 31 ticks
before the count and is in no figure, so in practice the drops that
change a figure are those for a down port, which keep the figures exact
for the port's return.

Each figure is kept in 17 bits and never falls below zero. The largest
possible figure, 256 tagged frames of 48 × 8 (1,234 bytes, 494 cycles
each) due at one tick on one port, is 126,464 cycles and fits, so every
start subtracts from the true sum. The output saturates at 0xFFFF, which the
gate reads as 65,535 cycles or more.

**Hold after a jump.** Entries and tokens of the earlier count are in no
figure (Calendar). ``gate_hold[p]`` is a register. It is set in the cycle
after every jump tick pulse and cleared in the cycle after the first one
in which all of these hold:

* the first scan after the last jump tick has started, so the port's
  entries of the earlier count have been counted;
* port ``p``'s queue holds no entry of the earlier count, and the
  dispatcher holds none for the port that it has taken and not yet
  offered as a job or dropped;
* port ``p`` has no outstanding token of the earlier count, that is, every
  such frame has been reported started or discarded.

A jump with no earlier entries or tokens on the port holds it until that
scan has started. The gate takes no decision while the hold is high
(Egress gate and queues), so the old frames leave back to back as audio
and the look-ahead of the current count is complete when it falls.

Port queues and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has its own deadline queue of up to 256 entries ``{T,
wire_bytes, flow, generation}``. The queue gives its entries in
order of due tick, then shorter frame first, then lower flow number. All
frames due at one tick share the deadline ``D + 25 µs``, so on one port
this is earliest-deadline-first, and shortest-first inside a batch gets the
line busy soonest.

The latest start of a port's head entry is ``tick_cycle(T) + 1250 -
remaining(T, port)``, where ``remaining`` is the slot's wire-time sum still
undispatched, head included. The dispatcher takes a head among the ports
whose queue is non-empty and whose head is eligible. The head of a port
that is up (``port_up``, link up and tx out of reset) is eligible when the
port holds fewer than ``PORT_QUOTA`` (8) of the 16 frame buffers, has
fewer than ``PORT_JOBS`` (4) jobs in progress, and a buffer can be taken
(next paragraph). ``PORT_JOBS`` leaves each port half of the eight gather
contexts. Without it an overloaded port, whose heads always have the
earlier latest start, took every context, and in the ``overload`` case two
frames of the other port left 2.878 µs late; with it they leave 2.354 µs
early. The 3 + 3 batch's fifth and sixth frames then take a context when
the first jobs are sealed, shortly after ``D``, as with the earlier quota
of four buffers. When both heads are eligible:

1. if exactly one port is down, the other port's head goes first;
2. if both are down, port 0 goes first;
3. after a stale drop the other port's head goes first, because the heads
   of an overloaded port's backlog always have the earlier latest start,
   and each stale drop takes the dispatcher for five cycles. Without the
   rule a run of 181 drops on one port left three frames of the other port
   3.4 µs late (``scheduler_tb`` stale run);
4. otherwise the earlier latest start goes first, and equal latest starts
   alternate ports.

A head of a port that is up is dispatched only when some engine has a
free buffer and fewer than two jobs in progress. A job is in progress from the cycle its buffer
is reserved until its frame is sealed (``frame_ready``). A built frame
waiting for the line holds its buffer and is no job in progress. The job
goes to the engine with the fewest jobs in progress among those, lower
engine number first, and takes that engine's lowest free buffer. Counting
jobs in progress rather than buffers held keeps a job whose samples are
all written off an engine whose older job can still read, which would
double its build time (Packet engines).

**Down ports.** The head of a port that is down is dropped at once. It is
eligible without a free buffer, without quota and without its wire-time
sum. It takes no buffer and no engine, reads neither the configuration nor
the sequence state, uses no sequence number and pushes no token. It counts
as dispatched in the dispatched counts and is counted in
``FRAMES_DISCARDED`` of its port, like a built frame that the egress
discards for a down port. The rule applies to every entry of a down port,
stale or not, so such an entry is never counted in ``FRAMES_STALE``. The
port state is sampled one cycle before the choice. A head chosen while its
port was up is dispatched as usual, and if the port is down when its frame
is ready the egress discards it (also counted in ``FRAMES_DISCARDED``, its
sequence number returned as in Sequence numbers).

A drop takes the dispatcher for four cycles: the choice, the pop, the read
and the write of the dispatched count. A down port's drops follow one
another every four cycles while the other port has no eligible head. A
head of a port that is up waits only for a drop chosen before it became
eligible, never for a second one, so drops hold it back by at most three
cycles however many entries the other port drops. The bound on the other
port's delay is derived under Budgets, Scheduler.

A head is dropped instead of dispatched, counted in ``FRAMES_STALE`` and
flagged, when at its dispatch at media count ``t``:

* its oldest sample is more than ``128 - P - 2`` ticks old (``t - T > 126
  - 2P``), which also drops packets left from before a forward jump once
  the new count is that far past their due tick, while younger ones are
  dispatched as usual;
* ``T > t + 1``, which no packet inserted since the last jump can be; or
* it belongs to the earlier count (Calendar) and ``T`` is more than one
  tick beyond the count the last jump went to. After a backward jump such a packet
  would otherwise look current once the new count reaches its due tick,
  and its job would wait for samples the writer reaches only after the
  jump distance.

The drop uses no sequence number. The check is made when a buffer has been
reserved for the head, because it needs the packet's ``P``. A packet
counts as dispatched in the dispatched counts once its job is offered or
it is dropped, after its configuration and sequence number have been read.

The heads due at ``T = t + 1`` are offered only once both ports' inserts
for that tick are done, so the per-port order holds and equal latest
starts meet at the same moment. A head of a down port waits for these
inserts, and for any head's sum load, in the same way, so a head of a port
that is up is never passed over. ``tick_cycle`` of a head is taken as the
current tick's cycle plus 1042 cycles per tick of distance, clamped to 127
ticks. The calendar counts a port's entries from the scan's decision,
inserts still waiting included, and skips a packet that would be the
257th: it uses no sequence number and is counted as stale. An insert
therefore never finds its queue full and waits at most for a free index to
be fetched, two cycles after a pop.

Port queue structure
~~~~~~~~~~~~~~~~~~~~

Every insert of one scan has the same due tick, ``t + 1`` for the scan of
tick ``t``, and the scan takes flows in ascending order. A port queue is
therefore built as a batch of buckets, one per wire length, for the tick
being inserted, and a ready list behind it, which holds every earlier
batch already in order. It gives exactly the order of a heap on ``(T,
wire_bytes, flow)`` for every packet that is dispatched. The plan's
pipelined heap took about 6,900 LUT4 per port (82a7e48,
``runs/sched_ram.md``), and this structure takes 7 blocks and about 700
LUT4 (``runs/sched_queue.md``).

.. list-table:: Port queue memories, per port
   :header-rows: 1

   * - Memory
     - Block
     - Address
     - Contents
   * - entries
     - 2 × ``ram_sdp_512x36``
     - entry index (256)
     - ``{T, wire_bytes, flow, generation}``
   * - links
     - ``ram_tdp_2kx9``
     - entry index
     - next entry in its bucket or in the ready list
   * - bucket heads, bucket tails
     - ``ram_tdp_2kx9`` each
     - ``wire_bytes`` (2048)
     - first and last entry of the bucket
   * - bucket map
     - ``ram_sdp_512x36``
     - ``wire_bytes[10:5]`` (64 words of 32 bits)
     - one bit per non-empty bucket; a word counts only while its bit in the 64-bit summary register is set
   * - free entries
     - ``ram_tdp_2kx9``
     - FIFO pointer
     - entry indices released by pops; an insert takes one from here when the prefetch holds one, otherwise one of the 256 never used, and waits while neither is at hand

* **Insert**, one every two cycles, accepted while ``inserting`` is high,
  no drain runs and fewer than 256 entries are held, and never in reset or
  in the first cycle after it. In the first cycle the entry takes a free
  index and the bucket's tail and map word are read. In the second the
  entry is written, appended behind the bucket's tail (or made the bucket's
  head and tail, and its map bit set, when the bucket was empty), so a
  bucket keeps its entries in flow order.
* **Drain.** When the calendar's ``inserting`` falls, the port's buckets
  are chained onto the tail of the ready list in ascending ``wire_bytes``.
  The summary's lowest word is read from the map, whose output register
  holds it as a prefetch, and the next word is read in the cycle the
  current one is taken. The lowest set bit of the current word gives the
  next bucket, whose head and tail are read, and a cycle later the bucket
  is linked behind the ready list's tail. A drain takes one cycle per
  non-empty bucket and 4 to start and end, at most ``256 + 4 = 260``
  cycles. The last insert ends within 600 cycles of the tick pulse,
  ``inserting`` falls two cycles later and the drain starts in the cycle
  after, so the drain ends within ``600 + 3 + 260 = 863`` cycles of the
  pulse, before the next tick (1,033 cycles apart at the end of the trim
  range). The calendar's inserts for the next tick wait for it in any
  case. A batch without entries starts no drain.
* **Pop.** The head of the ready list is held in a register. A pop frees
  its index, reads its link and then the next entry, so the new head is
  valid in the third cycle after the pop. A pop of the list's last entry
  in the cycle a bucket is linked makes that bucket the list, and its head
  is valid in the second cycle. While a port's head is being loaded, or
  its list is empty and a drain of a batch with entries is starting or has
  not yet linked its first bucket, neither port is offered to the
  dispatcher, and neither is while a head's
  wire-time sum is being loaded, so a head that has just appeared is never
  passed over.

No memory is read and written at one address in one cycle. Inserts and
drains never overlap, an insert reads words written a cycle or more
before, entries are written at a free index and read at a linked one, and
a drain's link write meets a pop's link read only when the popped head is
the list's tail, when the read is not made. The queue asserts each of
these in simulation, because the generic memory bodies return the old word
where the ECP5 block would not.

Batches enter the ready list in the order of their scans. After a jump
the entries of the earlier count stay ahead of the new ones.
Those that survive the stale rule are due at most one tick beyond the
jump's count and the new ones at least eight, so the dispatched order is
still that of the heap, and only the stale drops come earlier.

Dispatch builds a job for the engine:

.. list-table:: ``engine_job_t``
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``buffer``
     - 2
     - which of the engine's four buffers
   * - ``flow``
     - 8
     -
   * - ``order``
     - 8
     - dispatch counter, for the crossbar
   * - ``first_mc``
     - 32
     - ``n``, the RTP timestamp
   * - ``seq``
     - 16
     - RTP sequence number
   * - ``cfg``
     - ``flow_config_t``
     - the packet's generation of the configuration

Sequence numbers
~~~~~~~~~~~~~~~~

Live state per flow holds ``seq_sent``, ``seq_next`` and ``in_flight``. With
each job the dispatcher pushes a token ``{flow, T, wire cycles, seq,
earlier}`` into its port's token queue, where ``earlier`` marks a token of
the earlier count (Calendar) and is set for every outstanding token at each
jump tick. The egress takes tokens in order, so
the k-th start or discard of a port belongs to its k-th token. A token is
outstanding from dispatch to its start or discard, inside the time its
buffer is held, so a port has at most ``PORT_QUOTA``, eight, and its token
queue holds eight. A drop for a down port pushes no token.

* A job gets ``seq = seq_next``. ``seq_next`` and ``in_flight`` advance.
* When a frame carrying ``x`` starts, ``seq_sent`` becomes ``x + 1`` if
  that is later in 16-bit serial arithmetic, and ``in_flight`` drops.
* When a frame is discarded, ``in_flight`` drops alone.
* When ``in_flight`` reaches zero, ``seq_next`` returns to ``seq_sent``.
* Activation sets ``seq_sent`` and ``seq_next`` to ``initial_seq`` and
  ``in_flight`` to zero, and marks the flow's outstanding tokens foreign.
  Starts and discards of foreign tokens leave the sequence state alone.

So numbers never repeat on the wire. When every frame in flight is
discarded (link loss), their numbers are used again and no gap is left.
When an older frame is discarded and a newer one, numbered before the
discard, starts after the link returns, the number of the discarded frame
stays unused: a gap of one for the receiver, where ``seq_sent +
in_flight`` would have sent the newer number twice. After a port change
the first frames on the new port may start before the last ones on the
old port, and ``seq_sent`` then keeps the later number. Frames of a flow's
earlier activation still in flight start or are discarded without moving
the new numbering, which begins at ``initial_seq``. A flow has at most
eight frames in flight on one port and sixteen after a port change, so
``in_flight`` has five bits and the state word 37, held in two blocks.
``FLOW_SEQ_STATE`` shows ``in_flight`` saturated at 7.

The sequence memory takes one read-modify-write per cycle. The flow
pipeline's operation (an activation or a host read) goes first, because
that pipeline never stalls, then starts and discards, oldest token first,
so a dispatch reads the state after every event reported before it, then
the dispatch.

Packet engines
--------------

An engine gathers samples in frame order, sample 0 to ``P - 1``, channel
position 0 to ``C - 1`` within each. While ``audio_valid`` is high it waits
before reading sample ``m`` until ``written_mc`` has reached ``m``. An
engine never waits while ``audio_valid`` is low. A sample it cannot read is
sent as zero without a read:

* a sample below ``valid_from``;
* while ``audio_valid`` is low, a sample that ``written_mc`` has not
  reached.

A job is dispatched during the tick before its due tick, so all but the
last sample are gathered before ``D`` and only ``C`` reads and the header
remain after it. An engine has four frame buffers and two gather contexts.
A job holds a buffer from its dispatch until the egress releases it, and a
context until its frame is sealed, so an engine has at most two jobs in
progress and up to two more frames built and waiting for the line. The
engine issues one read a cycle for one of its jobs in progress, the older
one (in dispatch order) whenever both can proceed and the younger one
while the older waits for a sample.

Older first keeps a port's frames in deadline order, and it sets the build
time. A job of ``N = P × C`` reads whose samples are all written when it
is handed over offers its first word to the egress ``N + 11`` cycles after
the hand-over when no older job on its engine can read (203 cycles for
48 × 4). Behind an older job with ``N_o`` reads left it takes ``N_o + N +
11`` cycles, up to 395 for two 48 × 4 jobs and 779 for two 48 × 8 jobs,
and every read the crossbar refuses adds a cycle. The Scheduler budget
gives the build times at the stated load.

During a loss ``written_mc`` holds the last frame written before it, so a
job in flight at an audio loss or a jump completes at once. Its samples are
correct up to that frame and zero after it, and it keeps its sequence
number. Samples written before the loss are still read.

The UDP checksum is summed on the fly. After the last sample the engine
writes the headers in front of the payload and reports the frame ready
with its length.

Frame format
~~~~~~~~~~~~

A flow with ``vlan`` = 1 carries the tag after the source address, and
every later field moves by four bytes.

.. list-table::
   :header-rows: 1

   * - Bytes, untagged
     - Bytes, tagged
     - Field
     - Value
   * - 0–5
     - 0–5
     - destination MAC
     - ``dst_mac``
   * - 6–11
     - 6–11
     - source MAC
     - port register ``PORT_MAC``
   * - –
     - 12–13
     - TPID
     - 0x8100
   * - –
     - 14–15
     - TCI
     - ``pcp << 13 | vid``, DEI 0
   * - 12–13
     - 16–17
     - EtherType
     - 0x0800
   * - 14
     - 18
     - version, IHL
     - 0x45
   * - 15
     - 19
     - DSCP, ECN
     - ``dscp << 2``
   * - 16–17
     - 20–21
     - total length
     - ``40 + 3 P C``
   * - 18–19
     - 22–23
     - identification
     - 0
   * - 20–21
     - 24–25
     - flags, fragment
     - 0x4000 (DF)
   * - 22
     - 26
     - TTL
     - ``ttl``
   * - 23
     - 27
     - protocol
     - 17
   * - 24–25
     - 28–29
     - header checksum
     - RFC 791
   * - 26–29
     - 30–33
     - source IP
     - port register ``PORT_IP``
   * - 30–33
     - 34–37
     - destination IP
     - ``dst_ip``
   * - 34–35, 36–37
     - 38–39, 40–41
     - UDP ports
     - ``src_udp_port``, ``dst_udp_port``
   * - 38–39
     - 42–43
     - UDP length
     - ``20 + 3 P C``
   * - 40–41
     - 44–45
     - UDP checksum
     - RFC 768 with the pseudo-header, 0xFFFF where the sum is 0
   * - 42
     - 46
     - V, P, X, CC
     - 0x80
   * - 43
     - 47
     - M, PT
     - ``payload_type``
   * - 44–45
     - 48–49
     - sequence
     - ``seq``
   * - 46–49
     - 50–53
     - timestamp
     - ``first_mc``
   * - 50–53
     - 54–57
     - SSRC
     - ``ssrc``
   * - 54–
     - 58–
     - payload
     - sample ``k``, position ``j`` at ``3 (k C + j)`` from the first payload byte, big-endian 24-bit

Multi-byte fields are big-endian. The frame is ``54 + 3 P C`` bytes before
the FCS, or ``58 + 3 P C`` tagged, never below 60 because ``P ≥ 6``. On the
wire it takes ``78 + 3 P C`` bytes with preamble, FCS and the 12-byte gap,
and four more tagged. The tag leaves the IPv4 total length and the UDP
length as they are, and neither checksum covers it. The engine reports
``frame_length`` as ``54 + 3 P C``, plus 4 tagged. The smallest flow frame
(``P`` = 6, ``C`` = 1) is 76 bytes with FCS untagged, so no padding rule
applies in either form.

Frame buffers
~~~~~~~~~~~~~

Each buffer is a 512 × 36 memory with its own read port. The frame starts
at byte 2 of word 0, so the payload starts at a word boundary: byte 56
(word 14) untagged and byte 60 (word 15) tagged. The tag adds one header
word and leaves the payload in its byte lane. The UDP checksum, written
when the frame is sealed, is in word 10 untagged and word 11 tagged.
Byte ``k`` of a word is bits ``31 - 8k`` to ``24 - 8k``. Bits 35:32 are
unused. Buffer ``4 e + b`` is buffer ``b`` of engine ``e``, 16 in all.
The read port has one cycle of latency. The dispatcher counts each
engine's jobs in progress from its own reservations and the engine's
``frame_ready`` pulses.

.. list-table:: ``packet_engine`` ports besides the crossbar
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``job_valid``, ``job_ready``, ``job``
     - in, out, in
     - job hand-over. ``job_ready`` is high while the job's buffer is free and fewer than two jobs are in progress
   * - ``audio_valid``, ``valid_from``, ``written_mc``
     - in
     - from the sample writer
   * - ``frame_ready[3:0]``, ``frame_length[3:0]``
     - out
     - one-cycle pulse per buffer with the length in bytes (11 bits), FCS excluded. The pulse seals the job
   * - ``buf_rd_addr[3:0]``, ``buf_rd_data[3:0]``
     - in, out
     - per buffer, 9-bit address, 32-bit data
   * - ``buffer_release[3:0]``
     - in
     - the egress has read the buffer out or discarded it

Audio egress
------------

At dispatch the scheduler pushes a token ``{buffer, flow, T}`` (a 4-bit
buffer number) into the egress queue of the frame's port. The queue holds 8
tokens, ``PORT_QUOTA``, because a token leaves it before its buffer is
released. The egress takes tokens in order. It waits for the head's buffer
to be reported ready, then reads the buffer one word per cycle into the
transmit bridge, with ``sop``, ``eop`` and the byte count. When the first
word enters the bridge it reports ``frame_started(flow)``. After the last
word it releases the buffer.

The egress judges a frame late from the gate's estimate of its line start
(Egress gate and queues), in the gate's units of 4 ns, so that a frame
queued in the bridge behind others is judged where it really begins. With
the first word taken in cycle ``a``, ``line_delay`` the gate's
``out_line_delay`` of that cycle and ``B`` the frame's length without FCS,
the frame is late when

.. code-block:: text

   5 (a + EGRESS_LATENCY) + line_delay + 2 (B + 8)  >  5 (tick_cycle(T) + 1250)

The left side is the end of the last payload byte (preamble and SFD, then
``B`` bytes), ``EGRESS_LATENCY`` is 40 cycles and ``tick_cycle(T)`` is the
cycle of the tick pulse that made the media count ``T``. A frame whose due
tick is older than both of the last two pulses is late.

A frame whose due tick belongs to the count before a jump is not judged,
because the tick times of that count are gone. The egress takes
``tick_jump`` with the tick and keeps the count of the last jump tick. For
64 ticks after it, a frame with ``T`` below that count in serial arithmetic
is never counted late, whether it was dispatched before the jump or after
it from a queue. After a backward jump such frames compare as not yet due
and are not counted either.

When the port's link is down or its tx domain is in reset, the egress
discards: every token is taken from the queue as soon as its frame is
ready, its buffer released and ``frame_discarded(flow)`` reported.

Egress gate and queues
~~~~~~~~~~~~~~~~~~~~~~

Each port has an ``egress_gate`` between its ``audio_egress`` and its
``tx_bridge``. It sends audio frames first, by deadline, then PTP frames
from the host, then other host frames, then high-class and last low-class
transit frames, each non-audio class from its own ``frame_queue``. A non-audio frame starts only once every audio frame
due by the current tick has started, and only if, by the gate's own
estimate of the line, its last byte and gap are on the wire before the line
must be free for the audio that is due next.

.. list-table:: Queues read by the gate of port ``p``
   :header-rows: 1

   * - Class
     - ``out_frame_class``
     - Queue
     - Age limit (reset value)
     - Head limit (reset value)
   * - audio
     - 0
     - ``audio_egress`` of ``p``
     - none
     - none
   * - PTP
     - 1
     - PTP transmit queue of ``p`` in ``host_frames``
     - 50,000 cycles (1 ms)
     - 25,000 cycles (0.5 ms)
   * - host
     - 2
     - host transmit queue of ``p`` in ``host_frames``
     - 100,000 cycles (2 ms)
     - 25,000 cycles (0.5 ms)
   * - high-class transit
     - 3
     - high-class transit queue of ``p`` in the switch
     - 100,000 cycles (2 ms)
     - 25,000 cycles (0.5 ms)
   * - low-class transit
     - 3
     - low-class transit queue of ``p`` in the switch
     - 100,000 cycles (2 ms)
     - 25,000 cycles (0.5 ms)

Both transit classes give ``out_frame_class`` 3, and bit 4 of the meta
(the queue's ``high`` bit) tells them apart. Host frames go ahead of
transit because the SPI bridge limits them to about 1 MB/s, so they cannot
starve either transit class.

**Audio path.** The gate adds no register to the audio path. When the gate
is idle and ``audio_egress`` offers a first word, the word goes to the
bridge in the same cycle, and the frame's words follow until its last one
is taken. ``EGRESS_LATENCY`` therefore stays at 40 cycles. While a
non-audio frame is being handed over, or has been chosen and not yet begun,
an audio frame waits. The rule below makes room for that wait.

**Line estimate.** The gate counts time in units of 4 ns, in which a byte
takes 2 and a core cycle 5, so its sums are exact. It keeps ``busy``, the
moment its last frame leaves the line with its gap. A frame whose first
word the bridge takes in cycle ``a`` is assumed to begin on the wire at
``max(a + EGRESS_LATENCY, busy)`` and to hold the line for ``B + 24``
bytes, ``B`` being its length without FCS and 24 the preamble, SFD, FCS
and gap. ``busy`` grows by 2 units per byte as each word is taken, so
audio frames, whose length the gate never sees ahead, count like the
others. With every first word the gate gives ``out_line_delay``, the line
start less ``5 (a + EGRESS_LATENCY)`` in units, zero when ``busy`` lies
before ``a + EGRESS_LATENCY``. It is below 512: at most the 32 words of the
bridge, the two the writer has not yet seen leave, and the preamble, FCS
and gap of the three frames they can belong to are ahead of the frame,
``(34 × 4 + 3 × 24) × 2 = 416`` units. The egress judges lateness from it.

**Line limit.** The line must be free for audio at

.. code-block:: text

   L = t0 + min( min over k in K of (d[k] - (w[1] + ... + w[k]) - R),
                 b[4] - (w[1] + w[2] + w[3]) )

.. list-table:: Terms of the line limit (generated by ``doc/windows.py``)
   :header-rows: 1

   * - ``k``
     - ``d[k]`` (cycles after ``t0``)
     - ``w[k]``
   * - 1
     - 2291
     - ``gate_wire_cycles[1]``
   * - 2
     - 3333
     - ``gate_wire_cycles[2]``
   * - 3
     - 4374
     - ``gate_wire_cycles[3]``
   * - horizon
     - 4176
     - ``b[4]``, the earliest line start of batch ``t + 4``

``t0`` is the cycle of the latest tick pulse, ``R`` is ``EGRESS_RESERVE``
and ``K`` holds the ``k`` from 1 to 3 whose ``w[k]`` is not zero. When
``w[1]``, ``w[2]`` and ``w[3]`` are all zero there is no limit. Entry 0
and the late remainder have no term, because no decision is taken while
either is non-zero (Evaluation). ``d[k]`` is the deadline of due tick ``t
+ k``, ``1250 + floor(1041.5625 k)``. ``b[4]`` is the earliest moment at
which batch ``t + 4`` can begin on the wire: ``floor(1041.5625 × 4)``
cycles to its pulse, less the 41 cycles by which its last sample can be
readable before that pulse (Worst tick), plus one read and 10 cycles of
checksum and header for a frame of one channel, plus ``EGRESS_LATENCY``.
``floor(1041.5625 k)`` is the shortest whole-cycle distance from the pulse
of ``t`` to that of ``t + k`` at a trim of 100 ppm. The constants are exact
up to 160 ppm of trim, and the reserve covers a larger one. A figure of
0xFFFF stands for 65,535 cycles or more, and the limit it gives lies
before any decision, so nothing starts. Each deadline term asks that all
audio due by ``t + k`` be on the wire before that tick's deadline, on the
assumption that the batches then leave back to back, which the frame
buffers and the engines' build pace make true (Frame buffers and Scheduler
under Budgets). A term whose own ``w[k]`` is zero is never tighter than
the term before it. Because ``w[k]`` counts whole frames to the end of
their gap, 16 bytes beyond the last payload byte, the last payload byte of
an audio batch leaves at least ``R`` + 6.4 cycles before its deadline when
a non-audio frame ends exactly at ``L``.

The last term is the horizon. A non-audio frame pushes the batches behind
it until the line time they leave free has taken up the push, and a
deadline term can only check a batch that the look-ahead holds. The
horizon term ends the frame early enough that the audio due by ``t + 3``,
sent back to back from ``L``, is on the wire before batch ``t + 4`` can
begin. Batch ``t + 4`` and every later one then leave as they would
without the frame, and every batch that the frame delays is checked
against its own deadline. The term must use the earliest line start,
because a batch that begins earlier than ``b[4]`` assumes would take a
push that no term checks. At the stated load the horizon term is never
the tightest one (Windows). With three entries and the horizon at
``b[3]`` it would forbid every full-size window there, because a pushed 3
+ 3 batch carries the push into the batch due a tick after it.

**Start rule.** The head of a non-audio class, ``B`` bytes long, may be
started by a decision in cycle ``c`` only if

.. code-block:: text

   max(c + 44, busy) + 0.4 (B + 24)  <=  L        (cycles)

``rd_start`` follows in ``c + 1``. The queue offers the first word in ``c
+ 3``, and 40 more cycles of ``EGRESS_LATENCY`` give 43. The 44 leaves one
cycle for the bridge. This is the rule of the plan, ``now + wire <=
line_free`` with ``line_free = L - EGRESS_LATENCY``, extended by the line
estimate, so that a frame queued in the bridge behind others is not taken
to start at once. When the bridge is full the first word waits for room,
but ``busy`` is then more than 44 cycles ahead (the bridge holds 32 words,
each 1.6 cycles of line), so the frame still begins at ``busy``. The model
of Windows checks this at every start.

**Look-ahead.** ``gate_wire_cycles[k]``, ``k`` from 0 to 3, comes from the
scheduler. It must hold, from the fourth cycle after each tick pulse until
the next pulse, at least the wire cycles (``ceil(2 × wire_bytes / 5)`` per
frame) of the port's audio frames due at tick ``t + k`` that will still
start, ``t`` being the media count of that pulse. Between pulses it may
only fall, as frames start. In the cycle before a pulse, entry 0 must still
be the previous tick's entry.

**Late remainder.** Frames of due tick ``t - 1`` that have not started by
the pulse of ``t`` are no longer in the look-ahead. At the pulse the gate
takes entry 0 as it stood in the cycle before, times 5, into ``w[-1]``.
From then on ``w[-1]`` falls by 2 units per byte of every audio word the
bridge takes, and by 48 more with every audio first word, never below
zero, and it is cleared 208 cycles after the pulse, when those frames are
past their deadline anyway. Only frames whose first word the bridge takes
in the pulse cycle or later wear it down. The rest of a frame already on
its way at the pulse is not in the entry, and counting it would use the
remainder up while frames it stands for still wait. A frame that started in
the last cycles before the pulse may still be in the entry taken, and
rounding leaves up to 4 units per frame, so ``w[-1]`` can be too large.
That only keeps the gate closed until the remainder is cleared.

**Evaluation.** The gate evaluates the rule every cycle. The limit is built
in a pipeline from the look-ahead and ``R`` as they stood at most 6 cycles
earlier, and the head's length, time and meta as they stood in the
cycle before the decision. Between tick pulses the look-ahead only falls,
so the older values give an earlier limit, never a later one. No decision
is taken:

* while a frame is in progress, from the decision or from the first audio
  word until its last word is taken;
* while ``audio_egress`` offers a first word;
* in the 12 cycles from each tick pulse on, while the look-ahead shifts;
* while entry 0 of the look-ahead or ``w[-1]`` is not zero, that is, while
  a frame due by the current tick has not started. A gap between the frames
  of a batch (the egress leaves 3 cycles between frames, and a frame built
  late leaves more) is never filled, because a non-audio frame there delays
  every frame and every buffer release behind it. Inside a tick both only
  fall, so a gate that sees them up to 2 cycles late only decides later;
* from reset until the second tick pulse, and from a tick pulse with
  ``tick_jump`` until the second pulse after it;
* while ``gate_hold`` of the port is high (Tick jump, below);
* while ``port_up`` or ``tx_up`` is low.

A cycle in which none of these holds is a decision cycle. In a decision
cycle the classes are tried in order, and the first one whose head is
valid, neither over its age limit nor unfit, and meets the rule is
started. A large head that does not meet the rule does not stop a smaller
head of a later class, unless it blocks (below). The gate's sample of a
queue's head is void when it was taken in a cycle in which that queue's
frame was in progress, or the gate decided on, dropped or strobed its head,
since the queue shows its next head only from the cycle after. A void
sample, and a head being dropped, start nothing and hold back the later
classes in that cycle, as a valid head would, so a backlog leaves in strict
class order, also right after a frame or a drop. So a high-class frame
never waits behind a low-class frame that has not started. A head that has met the rule in 8 decision cycles
in a row, with the inputs unchanged, has been started, or a head of an
earlier class has started or blocks. A decision in cycle ``c`` is always followed by
``rd_start`` in ``c + 1``.

**Age limits.** The age of a head is ``now - rd_head_time`` in cycles,
with ``now`` the shared cycle count. A head whose age exceeds its class's
limit is never started. It is dropped with ``rd_drop`` within 3 cycles of
becoming the head or of passing the limit, even while another frame is on
the wire, and counted in the class's ``AGED`` counter. A frame that has
started is never dropped. An age limit of zero turns the rule off for its
class.

**Unfit heads.** A head that no window can hold would block its queue until
its age limit. Each class therefore has a head limit (``GATE_HEAD_PTP``,
``GATE_HEAD_HOST``, ``GATE_HEAD_TRANSIT_HIGH``, ``GATE_HEAD_TRANSIT``). For each queue the gate notes
the cycle ``h`` in which the present head became the head. A head begins

* in the cycle after one in which the gate raised ``rd_start`` or
  ``rd_drop`` for that queue, whatever ``queue_head_valid`` does, or
* in a cycle with ``queue_head_valid`` high after a cycle in which it was
  low,

and ``h`` is the latest such cycle. A head also carries a flag, cleared in
cycle ``h`` and set at the end of every decision cycle in which the head is
valid, is not over its age limit, is not unfit and meets the start rule,
chosen or not. In cycle ``n`` the head is unfit when ``n - h`` exceeds the
head limit and the flag is clear, that is, the head met the rule in no
decision cycle from ``h`` to ``n - 1``. An unfit head is never started,
also when it meets the rule in cycle ``n``. It is dropped with ``rd_drop`` within 3 cycles of becoming unfit and counted in
the class's ``UNFIT`` counter. A head that has met the rule once leaves
only by a start, its age limit or a link loss. A head limit of zero turns
the rule off. A drop is counted once: as discarded while ``port_up`` is
low, otherwise as aged when the head is over its age limit, otherwise as
unfit. The reset value of 25,000 cycles is derived under Windows.

**Blocking heads.** Smaller heads of later classes that fill every window
can keep the batches pushed, so that a large head of an earlier class never
fits. With every flow tagged, 1522-byte high-class frames behind 64-byte
low-class frames at line rate, short frames decided up to the pulse of a
3 + 3 batch push that batch, and with it the 3 + 2 batch behind it, past
the 916-cycle latest start of a full-size frame in the only window that
holds one. For each queue but the low-class transit queue, the gate
therefore counts the tick pulses from cycle ``h``, in which its present
head began (as for the head limit). A head that has seen 6 pulses without
starting blocks: while it blocks, no head of a later class is started,
and decisions still try it and every earlier class. It blocks until it
starts or leaves (aged, unfit or discarded). ``GATE_BLOCKS`` counts the
heads that began to block. The longest wait that remains is derived under
Windows.

**Link loss.** While ``port_up`` (link up and ``tx_up``) is low, no frame
starts and every non-audio head is dropped within 3 cycles and counted in
the class's ``DISCARDED`` counter, so nothing stale is sent when the link
returns. A head that is also over its age limit counts as discarded.

A frame chosen by a decision in cycle ``c`` has its ``rd_start`` in ``c +
1``, and the gate hands its first word to the bridge only in a cycle in
which ``port_up`` and ``tx_up`` are high. When either is low in any cycle
from ``c + 1`` up to the cycle in which the first word would be taken, the
frame is read out of its queue and thrown away: the gate takes its words
with ``rd_ready`` and passes none to the bridge, raises ``drop_valid`` with
the frame's meta in the first such cycle, and counts it in the class's
``DISCARDED`` counter, not in ``SENT``. No ``out_frame_start`` is given for
it.

A frame whose first word the bridge has taken is finished while the
bridge takes its words, as in ``audio_egress``. When ``tx_up`` falls the
bridge is being reset. The gate then stops handing words over, reads the
rest of a started queue frame and throws it away, and returns to idle. The
bridge counts the cut frame, which stays counted in ``SENT``. An audio
frame in progress is cut by ``audio_egress`` itself.

**Tick jump.** Frames of the count before a jump are in no figure of the
look-ahead. The scheduler raises ``gate_hold`` of a port while the port
has a queue entry or an outstanding token of the earlier count (Wire-time
sums and look-ahead), and while no decision is taken those frames leave
back to back as audio. When ``gate_hold`` falls, the look-ahead holds
every frame still to start. The hold from a jump pulse to the second
pulse after it covers the cycles before ``gate_hold`` rises. The late
remainder is taken at a jump pulse as at any other.

**Look-ahead of zero.** With ``w[1]``, ``w[2]`` and ``w[3]`` zero there is
no limit, and a frame waits only for the line estimate. This is the case
with no flows on the port, and in a tick whose batch has fully started
while the next three ticks have nothing due.

.. list-table:: ``egress_gate`` ports (core domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``now[31:0]``
     - in
     - core clock, core reset, the shared cycle count
   * - ``audio_valid``, ``audio_ready``, ``audio_word``
     - in, out, in
     - from ``audio_egress`` (its ``tx_valid``, ``tx_ready``, ``tx_word``)
   * - ``queue_head_valid[3:0]``, ``queue_head_bytes[3:0][10:0]``, ``queue_head_meta[3:0][15:0]``, ``queue_head_time[3:0][31:0]``
     - in
     - the read ports of the PTP (0), host (1), high-class transit (2) and low-class transit (3) queues, meta zero-extended
   * - ``queue_start[3:0]``, ``queue_drop[3:0]``, ``queue_ready[3:0]``
     - out
     - ``rd_start``, ``rd_drop``, ``rd_ready`` of each queue
   * - ``queue_valid[3:0]``, ``queue_word[3:0]``
     - in
     - ``rd_valid``, ``rd_word`` of each queue
   * - ``tx_valid``, ``tx_ready``, ``tx_word``
     - out, in, out
     - to the transmit bridge (``in_valid``, ``in_ready``, ``in_word``)
   * - ``tx_up``, ``port_up``
     - in
     - the bridge runs, and link up with the bridge running
   * - ``gate_wire_cycles[3:0][15:0]``, ``gate_hold``, ``tick``, ``tick_jump``
     - in
     - the scheduler's look-ahead and hold of the port, the timebase's tick
   * - ``egress_reserve[15:0]``
     - in
     - ``EGRESS_RESERVE`` of the port, core cycles
   * - ``out_frame_start``, ``out_frame_class[1:0]``, ``out_frame_meta[15:0]``, ``out_line_delay[9:0]``
     - out
     - in the cycle the bridge takes a frame's first word, with its class, its queue's meta (zero for audio) and its line start less ``5 (a + EGRESS_LATENCY)`` in 4 ns units
   * - ``drop_valid[3:0]``, ``drop_meta[3:0][15:0]``
     - out
     - per queue, in the cycle of its ``rd_drop`` (aged, discarded or unfit), or in the cycle a chosen frame is given up on a port loss (Link loss), with the frame's meta
   * - ``reg_*``
     - 
     - register bus for the port's 64 words at ``0x0700 + 0x40 p``
   * - ``drop_event``
     - out
     - one cycle with each drop, an interrupt source

Each class has four 32-bit wrapping counters: ``SENT`` counts frames whose
first word the bridge took, ``AGED``, ``DISCARDED`` and ``UNFIT`` the drops
above. ``GATE_BLOCKS`` counts blocking heads. The age and head limits are registers, listed under Egress gate in
``interface.rst``.

Windows
~~~~~~~

The gate's windows follow from when the audio batches leave. The first
audio word of a batch comes between ``D`` - 23 and ``D`` + 10 cycles, at
the earliest and the latest hand-over of its last sample (Worst tick), so
by the gate's estimate the batch begins on the wire between ``D`` + 17
and ``D`` + 50 cycles, and its frames leave back to back. We give the
windows at both ends. At the stated load a port's batches repeat every
three ticks as 3 + 3 (2628 bytes, 1051.2 cycles on the wire, 1053 in the
look-ahead), 3 + 2 (1974 bytes, 789.6 and 791) and 2 + 2 (1752 bytes,
700.8 and 702). The line is free for 583.4 cycles in every three ticks (3
× 1041.67 less 2541.6). A 3 + 3 batch runs 9.5 cycles past the start of
the next batch, which follows it back to back.

A non-audio frame may push the batches behind it up to their deadlines
less the reserve. A window opens when the last word of a batch has been
taken, and a frame in it must end by ``L``. With no batch pushed the three
ticks give these windows, over the three pulse phases:

.. list-table:: Windows at the stated load with no batch pushed (generated by ``doc/windows.py``)
   :header-rows: 1

   * - After batch ``t``
     - Hand-over
     - Opens (cycles after ``t``)
     - Frame must end by
     - Length, cycles
     - Longest frame without FCS (bytes)
   * - 3 + 3
     - latest
     - none
     -
     -
     -
   * - 3 + 2
     - latest
     - 848.8 to 849.8
     - 1553.0
     - 703.2 to 704.2
     - 1734 to 1736
   * - 2 + 2
     - latest
     - 750.8
     - 1213.0
     - 462.2
     - 1131
   * - 3 + 3
     - earliest
     - 1068.2
     - 1475.0
     - 406.8
     - 993
   * - 3 + 2
     - earliest
     - 815.8 to 816.8
     - 1553.0
     - 736.2 to 737.2
     - 1816 to 1819
   * - 2 + 2
     - earliest
     - 717.8
     - 1213.0
     - 495.2
     - 1214

* After a 3 + 3 batch no window opens at the latest hand-over. The 3 + 2
  batch is due at the next pulse, and its first word follows the last word
  of the 3 + 3 batch while entry 0 is not zero. At the earliest hand-over
  the last word of the 3 + 3 batch is taken before the next pulse, and the
  term of the 3 + 2 batch at ``t + 1``, 2291 - 791 - 25 = 1475, holds a
  window until the first word of that batch, which comes 23 cycles before
  its pulse.
* After a 3 + 2 batch due at ``t`` the tightest term is that of the 3 + 3
  batch at ``t + 2``, 3333 - (702 + 1053) - 25 = 1553 cycles after ``t0``.
  The deadline of the 2 + 2 batch gives 1564, the 3 + 2 batch at ``t + 3``
  gives 4374 - 2546 - 25 = 1803 and the horizon 4176 - 2546 = 1630. The
  window opens 848.8 or 849.8 cycles after the tick, by whether the tick
  before was 1042 or 1041 cycles long.
* After a 2 + 2 batch the 3 + 3 batch at ``t + 1`` gives 2291 - 1053 - 25
  = 1213.

A full-size frame, 1522 bytes with FCS (``B`` = 1518), holds the line for
616.8 cycles, more than all the free time of three ticks. At the latest
hand-over it fits only the window after a 3 + 2 batch, where it may begin
up to 1553 - 616.8 = 936.2 cycles after the tick, 86.4 cycles after the
window opens. It pushes the 2 + 2 batch to 424.6 cycles after its own
tick, and that batch pushes the 3 + 3 batch, which carries the push past
its own tick into the 3 + 2 batch at ``t + 3``. That batch then ends 33.4
cycles later than it would (616.8 less the 583.4 free cycles of three
ticks), and the 2 + 2 batch at ``t + 4`` begins as usual. The next window
after a 3 + 2 batch therefore opens 33.4 cycles later. The second and third
full-size frames begin at 883.2 and 916.6 cycles, and a fourth would begin
at 950.0, beyond 936.2. The line then has three ticks without one and
takes up the push, and the pattern repeats every twelve ticks: three
full-size frames a port, 0.25 a tick. The smallest audio margin, 55.0
cycles to ``D`` + 25 µs (1.10 µs), is that of the 3 + 3 batch behind the
third frame, which ends 19.6 cycles before the limit allows. At the
earliest hand-over every window after a 3 + 2 batch is 33 cycles longer,
and full-size frames leave a little more often.

.. list-table:: Full-size windows at the stated load, port 0, 1522-byte frames (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Window
     - After batch ``t``
     - Frame on the line from
     - to
     - ``t + 1`` begins, margin
     - ``t + 2`` begins, margin
     - ``t + 3`` begins, margin
   * - 1
     - 3 + 2
     - 849.8
     - 1466.6
     - 424.6, 131.0
     - 83.4, 121.8
     - 93.6, 373.2
   * - 2
     - 3 + 2
     - 883.2
     - 1500.0
     - 458.0, 97.6
     - 116.8, 88.4
     - 127.0, 339.8
   * - 3
     - 3 + 2
     - 916.6
     - 1533.4
     - 491.4, 64.2
     - 150.2, 55.0
     - 160.4, 306.4

The margins are from the last payload byte of the batch's last frame to
``D`` + 25 µs. Every batch that a full-size frame delays is in the
look-ahead when the frame starts.

.. list-table:: Non-audio frames of one length at line rate, stated load (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Length without FCS (bytes)
     - Frames a port a tick
     - Smallest audio margin, latest hand-over, cycles
     - Smallest audio margin, earliest hand-over, cycles
     - Longest wait at the head, cycles
   * - 64
     - 5.519 to 5.528
     - 96.6 to 98.4
     - 119.6 to 121.6
     - 1859
   * - 300
     - 1.500 to 1.509
     - 33.6 to 90.6
     - 44.4 to 88.4
     - 1840
   * - 826
     - 0.500
     - 58.6
     - 91.6
     - 2687
   * - 1200
     - 0.333
     - 155.2
     - 132.6 to 188.2
     - 2634
   * - 1514 (1518 with FCS)
     - 0.250 to 0.269
     - 37.2 to 59.8
     - 38.4 to 61.0
     - 5569
   * - 1518 (1522 with FCS)
     - 0.250 to 0.269
     - 55.0
     - 44.6 to 54.6
     - 5575
   * - none
     - 0
     - 155.2
     - 188.2
     -

Frames of other lengths use every window and any push the deadlines
allow. The table gives, for a queue that always holds frames of one
length, the frames a port sends a tick, the range of the smallest audio
margin over the runs described below and the longest time a frame waits
at the head of its queue before it starts. A
gate that kept every batch where it would begin without non-audio frames
let no frame over 826 bytes start at this load.

The margins of this table depend on the history of the line, not on the
load alone. A queue of 300-byte frames takes 4.5 frames in every three
ticks, 583.2 of the 583.4 free cycles, so the push that the batches carry
is never taken up, and where it settles depends on the tick at which the
queue first held a frame. Each length therefore runs at the three pulse
phases and with the queue holding frames from tick 0 and from each of the
ticks 44 to 55, around the start of the 48-sample flows, 39 runs at each
hand-over, and the table gives the smallest and the largest of their
smallest margins. Other histories can give other margins. Only the rule's
own bound is certain: a non-audio frame that ends exactly at ``L`` leaves
every audio batch ``R`` + 6.4 cycles (31.4 at the reset value) before its
deadline.

.. list-table:: Full-size frames under hand-over, trim, pulse phase, channel map and dispatch time (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Case
     - Frames a port a tick
     - Smallest audio margin, cycles
     - Longest late 48 × 4 build
     - Smallest slack of a late frame
     - Buffers held, a port and in all
   * - zero trim, pulse phase 0, latest hand-over
     - 0.250
     - 55.0 (1.10 µs)
     - 203
     - 298
     - 8, 16
   * - zero trim, pulse phase 1/3, latest hand-over
     - 0.250
     - 55.0 (1.10 µs)
     - 203
     - 298
     - 8, 16
   * - zero trim, pulse phase 2/3, latest hand-over
     - 0.250
     - 55.0 (1.10 µs)
     - 203
     - 298
     - 8, 16
   * - +100 ppm, latest hand-over
     - 0.250
     - 54.0 (1.08 µs)
     - 203
     - 298
     - 8, 16
   * - -100 ppm, latest hand-over
     - 0.250
     - 56.0 (1.12 µs)
     - 203
     - 298
     - 8, 16
   * - zero trim, pulse phase 0, earliest hand-over
     - 0.269
     - 54.6 (1.09 µs)
     - 203
     - 298
     - 8, 16
   * - zero trim, pulse phase 1/3, earliest hand-over
     - 0.269
     - 54.6 (1.09 µs)
     - 203
     - 298
     - 8, 16
   * - zero trim, pulse phase 2/3, earliest hand-over
     - 0.269
     - 54.6 (1.09 µs)
     - 203
     - 298
     - 8, 16
   * - +100 ppm, earliest hand-over
     - 0.269
     - 52.6 (1.05 µs)
     - 203
     - 298
     - 8, 16
   * - -100 ppm, earliest hand-over
     - 0.269
     - 55.6 (1.11 µs)
     - 203
     - 298
     - 8, 16
   * - one-bank channel map
     - 0.250
     - 55.0 (1.10 µs)
     - 387
     - 298
     - 8, 16
   * - dispatch opens 863 cycles after the pulse
     - 0.250
     - 55.0 (1.10 µs)
     - 379
     - 298
     - 7, 14
   * - without the horizon term
     - 0.250
     - 55.0 (1.10 µs)
     - 203
     - 298
     - 8, 16
   * - three entries, horizon term at ``b[3]``
     - 0.000
     - 155.2 (3.10 µs)
     - 203
     - 298
     - 7, 14

The rate of full-size frames does not change with the trim, the phase of
the 1041 and 1042-cycle tick periods, the one-bank channel map or a
dispatch that opens only at the 863-cycle bound of Port queue structure,
and the smallest margin moves by two cycles at most. The earliest
hand-over lengthens the windows and raises the rate. Without the horizon
term the results are the same, because at the stated load the term never
binds. With a look-ahead of three entries and the horizon at ``b[3]``
(3134 cycles), the term after a 3 + 2 batch is 3134 - (702 + 1053) = 1379,
so a full-size frame would have to begin by 762, before the window opens,
and no full-size frame leaves at all.

The figures come from ``doc/windows.py``, which runs both ports cycle by
cycle for 168 ticks and reports ticks 56 to 163, after every 48-sample
flow has sent. Its parts are:

* tick pulses at the NCO's carries, whole cycles 1041 or 1042 apart, with
  a trim of 0 or ±100 ppm and three starting phases;
* the last sample of a packet readable 8 cycles before its pulse at the
  latest hand-over and 41 at the earliest, so that the first 6 × 8 frame
  of a batch offers its first word at ``D`` + 10 or ``D`` - 23;
* heads of tick ``t + 1`` offered 300 cycles after the pulse of ``t``, an
  assumed figure (the scan alone takes 269 cycles at the stated load, Flow
  pipeline), or at the bound of 863, one dispatch every 8 cycles, the job
  at the engine 7 cycles after the choice, and the rules of Port queues and
  dispatch;
* engines as in Packet engines, one read a cycle, the first word ready 11
  cycles after the last read. The crossbar grants every read except in the
  one-bank map, where the two bank ports are shared by the per-port grant.
  Bank writes (16 cycles a tick) are left out;
* the egress with 3 idle cycles between frames, one word a cycle into a
  bridge of 32 words, from which the MAC takes each word as it begins its
  first byte and the writer sees the room two cycles later, and buffers
  free two cycles after their last word. Audio frames start at lane 2 and
  non-audio frames at lane 0, as received;
* the line by the gate's estimate, and the gate as specified above, with
  the limit from values 6 cycles old, ``due_started`` 2 cycles old, starts
  seen by the look-ahead 4 cycles after their first word, no decision in
  the 12 cycles after a pulse, the frame offered at ``c + 3`` and the next
  head seen 2 cycles after the last word of a frame;
* a non-audio queue that holds frames from a given tick on, and for the
  PTP table a PTP frame of 126 bytes that reaches the head of its own queue
  in the cycle after each host decision when that queue is empty.

The model also checks that no audio frame of these cases ends inside the
reserve, that every non-audio frame begins no later than the start rule
assumed, that no line time is lost inside a batch, that the view of every
decision has entry 0 and the late remainder at zero, that
``out_line_delay`` stays below 512, that with the chosen buffers no head
waits for one, and that at the row 14 load the longest frame that its
window holds starts and one byte more never does.
``python3 doc/windows.py --check`` compares every table marked as
generated by it with this document and fails on any difference or failed
check.

With 24 flows of 6 × 8 and 96 flows of 48 × 4 per port, the offsets
``floor(i / 4)`` and ``floor(k / 2)`` make four short and two long frames
due at every tick, 2196 bytes, 878.4 cycles on the wire and 880 in the
look-ahead. At the latest hand-over batch ``t`` ends 50 + 878.4 = 928.4
cycles after its tick, 163.3 cycles before the next one would begin, and
the next batch's term gives 2291 - 880 - 25 = 1386. A frame therefore has
457.6 cycles, 1144 bytes on the wire, and frames of up to 1120 bytes fit
once every three ticks, as the push they leave takes two ticks to clear.
At the earliest hand-over the batch ends at 895.4, and frames of up to
1202 bytes fit.

A full-size frame never fits there, and no buffering changes that. It
cannot begin before batch ``t`` has ended, because that batch cannot begin
before ``D`` + 17, and batch ``t + 1`` must begin by ``D`` + 378 of its own
tick for its last payload byte to leave by ``D`` + 25 µs even with no
reserve (1250 + 6.4 - 878.4). The frame has at most 1041.7 + 378 - 895.4 =
524.3 cycles, against 616.8, and every gap between two batches is the same.

.. list-table:: Non-audio frames of one length at line rate, row 14 load (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Length without FCS (bytes)
     - Frames a port a tick, latest hand-over
     - Smallest audio margin, latest hand-over
     - Frames a port a tick, earliest hand-over
     - Smallest audio margin, earliest hand-over
   * - none
     - 0.000
     - 328.0 (6.56 µs)
     - 0.000
     - 361.0 (7.22 µs)
   * - 1120
     - 0.333
     - 33.0 (0.66 µs)
     - 0.333
     - 66.0 (1.32 µs)
   * - 1121
     - 0.000
     - 328.0 (6.56 µs)
     - 0.333
     - 65.6 (1.31 µs)
   * - 1202
     - 0.000
     - 328.0 (6.56 µs)
     - 0.250
     - 33.2 (0.66 µs)
   * - 1203
     - 0.000
     - 328.0 (6.56 µs)
     - 0.000
     - 361.0 (7.22 µs)
   * - 1518 (1522 with FCS)
     - 0.000
     - 328.0 (6.56 µs)
     - 0.000
     - 361.0 (7.22 µs)

The row 14 figures are the smallest margin and the range of rates over the
three pulse phases and ±100 ppm.

A head that no window can hold would block its queue until its age limit,
and the head limit of the gate drops it sooner. A head is only dropped as
unfit if it has never met the start rule, so a frame that lost its window
to a frame of an earlier class is not. At the stated load each length of
the rate table starts within 5,575 cycles of reaching the head of its
queue, so the reset value of 25,000 cycles (0.5 ms, 24 ticks) is more than
four times the longest wait, while a head that no window can hold leaves
its queue after a quarter of the 2 ms age limit. At the row 14 load:

* A host frame of more than 1202 bytes never starts, and one of 1121 to
  1202 bytes only where the batches are handed over early. A host frame
  that never fits is dropped 25,001 to 25,004 cycles after it reached the
  head and counted in ``HOST_UNFIT``, and the frames behind it then go as
  they fit.
* PTP frames are in their own queue, tried first. The largest common PTP
  message, an Announce over UDP and IPv6, is 126 bytes, 60 cycles on the
  wire, and two of them fit the window after a batch that nothing pushed.
  A PTP frame that reaches the head just after the gate has chosen a
  1120-byte host frame waits for that frame and for the batch behind it,
  which the frame pushes until batch ``t + 2`` is due, and then for batch
  ``t + 2`` as well. It goes in the window after batch ``t + 2``, about
  2,270 cycles (45 µs) after it reached the head, well inside its 1 ms age
  limit:

.. list-table:: PTP frames behind 1120-byte host frames, row 14 load (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Case
     - Longest PTP wait, latest hand-over
     - Smallest audio margin, latest hand-over
     - Longest PTP wait, earliest hand-over
     - Smallest audio margin, earliest hand-over
   * - zero trim, pulse phase 0
     - 2268.8
     - 33.0 (0.66 µs)
     - 2269.6
     - 38.2 (0.76 µs)
   * - zero trim, pulse phase 1/3
     - 2268.8
     - 33.0 (0.66 µs)
     - 2269.6
     - 38.2 (0.76 µs)
   * - zero trim, pulse phase 2/3
     - 2268.8
     - 33.0 (0.66 µs)
     - 2269.6
     - 38.2 (0.76 µs)
   * - +100 ppm
     - 2268.8
     - 33.0 (0.66 µs)
     - 2269.6
     - 38.2 (0.76 µs)
   * - -100 ppm
     - 2268.8
     - 33.0 (0.66 µs)
     - 2269.6
     - 39.2 (0.78 µs)

Every flow tagged
~~~~~~~~~~~~~~~~~

With every flow of the stated load tagged, a 6 × 8 frame takes 226 bytes
on the wire and a 48 × 4 frame 658. The batches become 3 + 3 (2652 bytes,
1060.8 cycles on the wire, 1065 in the look-ahead), 3 + 2 (1994 bytes,
797.6 and 801) and 2 + 2 (1768 bytes, 707.2 and 710), 82.1 % of the line.
The line is free for 559.4 cycles in every three ticks (3125 less 2565.6),
and a 3 + 3 batch, begun 50 cycles after its pulse, ends 69.1 cycles
after the next pulse, 19.1 cycles past the start of the next batch. The worst tick
ends 24 bytes (9.6 cycles) later than untagged.

At the latest hand-over the window after a 3 + 2 batch opens 866.7 cycles
after its tick (50 + 19.1 + 797.6), and its tightest term is that of the
3 + 3 batch at ``t + 2``, 3333 - (710 + 1065) - 25 = 1533. A tagged
full-size frame (1522 bytes with FCS, 616.8 cycles) must begin by 1533 -
616.8 = 916.2 cycles, 49.5 after the window opens, against 86.4 with
untagged flows. An untagged full-size frame (1518 bytes with FCS, 615.2
cycles) must begin by 917.8. Either pushes the 3 + 2 batch of ``t + 3`` by
the frame less the free time of three ticks, 57.4 or 55.8 cycles, so the
next window after a 3 + 2 batch opens at 924.1 or 922.5, too late for
another. The line takes the push up in the three ticks after that, so by
this arithmetic a full-size frame leaves once every six ticks at the
latest hand-over, 0.167 a tick. The earliest hand-over opens every window
33 cycles sooner. The generated tables below give both hand-overs.

.. list-table:: Windows at the stated load, every flow tagged, with no batch pushed (generated by ``doc/windows.py``)
   :header-rows: 1

   * - After batch ``t``
     - Hand-over
     - Opens (cycles after ``t``)
     - Frame must end by
     - Length, cycles
     - Longest frame without FCS (bytes)
   * - 3 + 3
     - latest
     - none
     -
     -
     -
   * - 3 + 2
     - latest
     - 866.4 to 867.4
     - 1533.0
     - 665.6 to 666.6
     - 1640 to 1642
   * - 2 + 2
     - latest
     - 757.2
     - 1201.0
     - 443.8
     - 1085
   * - 3 + 3
     - earliest
     - 1077.8
     - 1465.0
     - 387.2
     - 944
   * - 3 + 2
     - earliest
     - 833.4 to 834.4
     - 1533.0
     - 698.6 to 699.6
     - 1722 to 1725
   * - 2 + 2
     - earliest
     - 724.2
     - 1201.0
     - 476.8
     - 1168

.. list-table:: Full-size windows at the stated load with every flow tagged, port 0, 1522-byte frames (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Window
     - After batch ``t``
     - Frame on the line from
     - to
     - ``t + 1`` begins, margin
     - ``t + 2`` begins, margin
     - ``t + 3`` begins, margin
   * - 1
     - 3 + 2
     - 867.4
     - 1484.2
     - 442.2, 107.0
     - 107.4, 88.2
     - 127.2, 331.6

.. list-table:: Non-audio frames of one length at line rate, stated load, every flow tagged (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Length without FCS (bytes)
     - Frames a port a tick
     - Smallest audio margin, latest hand-over, cycles
     - Smallest audio margin, earliest hand-over, cycles
     - Longest wait at the head, cycles
   * - 64
     - 5.296 to 5.306
     - 87.0 to 88.4
     - 110.0 to 110.8
     - 1877
   * - 300
     - 1.435 to 1.444
     - 36.2 to 37.2
     - 35.8 to 42.8
     - 1878
   * - 826
     - 0.333 to 0.500
     - 145.6
     - 51.8 to 58.0
     - 2784
   * - 1200
     - 0.333
     - 145.6
     - 178.6
     - 2635
   * - 1514 (1518 with FCS)
     - 0.167 to 0.222
     - 89.8
     - 67.0
     - 5633
   * - 1518 (1522 with FCS)
     - 0.167 to 0.222
     - 88.2
     - 63.8
     - 5632
   * - none
     - 0
     - 145.6
     - 178.6
     -

**High-class wait.** Behind low-class frames that fill every window, a
full-size high-class head waits longest. Let 64-byte low-class frames
arrive at line rate while every flow is tagged, with no PTP or host frames.
The head begins in cycle ``h``, at the worst just after a pulse. Until its
sixth pulse, low-class frames may use every window up to ``L`` and push
every batch to its deadline less the reserve, so that no window after a
3 + 2 batch holds the head. Its sixth pulse comes at most 6 × 1042 - 1 =
6251 cycles after ``h``, and from then on no low-class frame starts. The
frames decided before that pulse still stand, and the worst case is the
sixth pulse at a 2 + 2 tick ``t``:

* the last low-class frames in the window after the 3 + 2 batch of ``t -
  1`` end by its ``L``, 1533 cycles after ``t - 1``, and push the 2 + 2
  batch of ``t`` to begin at about 491 cycles;
* the 3 + 3 batch of ``t + 1`` then ends 183 cycles past the pulse of ``t
  + 2``, so the 3 + 2 batch of ``t + 2`` ends at 980.6, beyond 916.2, and
  its window cannot hold the head;
* the 2 + 2 batch of ``t + 3`` begins as usual, nothing pushes the 3 + 3
  batch of ``t + 4``, and the window after the 3 + 2 batch of ``t + 5``
  opens at 866.7 and holds the head.

The head thus starts at most 6251 + 5 × 1042 + 917 = 12,378 cycles
(247.6 µs) after it became the head, about half the head limit of 25,000
cycles. The sixth pulse at a 3 + 3 tick gives 11,336 cycles and at a 3 + 2
tick 10,294. A frame waits in addition for the high-class frames ahead of
it, each of which can take as long, and the queue holds at most five
full-size frames, so a high-class frame starts at most 5 × 12,378 = 61,890
cycles (1.24 ms) after it was queued, inside the 2 ms age limit. PTP and
host frames are tried ahead of the high class and lengthen the wait by
their own windows. The same derivation holds for a full-size host head
behind transit frames. The table below runs the case from every tick of
the pattern, with and without the six-tick rule. The longest wait that
the model finds with the rule is 9,144 cycles (182.9 µs), within the
derived bound, counting a head still waiting at the end of a run.

.. list-table:: High-class 1522-byte frames over low-class short frames at line rate, every flow tagged (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Low-class length without FCS (bytes)
     - Six-tick rule
     - Hand-over
     - High-class frames a port a tick
     - Low-class frames a port a tick
     - Longest high-class wait at the head, cycles
     - Smallest audio margin, cycles
   * - 60 (64 with FCS)
     - yes
     - latest
     - 0.148 to 0.167
     - 2.519 to 2.750
     - 8709
     - 38.6 (0.77 µs)
   * - 60 (64 with FCS)
     - yes
     - earliest
     - 0.157 to 0.167
     - 2.491 to 2.769
     - 5634
     - 54.2 (1.08 µs)
   * - 64
     - yes
     - latest
     - 0.120 to 0.130
     - 2.481 to 2.722
     - 9144
     - 58.8 (1.18 µs)
   * - 64
     - yes
     - earliest
     - 0.157 to 0.167
     - 2.370 to 2.648
     - 5658
     - 52.8 (1.06 µs)
   * - 64
     - no
     - latest
     - 0.074 to 0.093
     - 3.676 to 4.000
     - 15009
     - 38.6 (0.77 µs)
   * - 64
     - no
     - earliest
     - 0.157 to 0.167
     - 2.370 to 2.648
     - 5658
     - 52.8 (1.06 µs)

Switch
------

The switch joins the two ports. Each port's ``switch_ingress`` reads the
frames of its receive bridge, parses their headers, asks the learning table
where the destination lives and the membership table which ports belong to
the frame's VLAN, and writes every frame as it arrives into three queues at
once: the low-class and the high-class transit queue of the other port and
the host receive queue of its own port. Each queue has this one writer. At
the frame's status word the ingress commits the frame to the queues that
should have it and aborts it in the others. The transit queues are read by
the egress gates and the host receive queues by the host frame unit.
``switch_core`` holds both ingresses, the learning table, the membership
table, the six queues and the switch registers, all in the core domain.
Frames keep their tag, or its absence, as received in both directions.

.. list-table:: Switch storage
   :header-rows: 1

   * - Queue or table
     - Count
     - Blocks (512 × 36)
     - Words
     - Frames (descriptors)
   * - low-class transit queue, one per egress port
     - 2
     - 8
     - 4096
     - 64
   * - high-class transit queue, one per egress port
     - 2
     - 4
     - 2048
     - 32
   * - host receive queue, one per port
     - 2
     - 2
     - 1024
     - 32
   * - learning table
     - 1
     - 3
     - 512 sets × 2 ways
     -
   * - VLAN membership table
     - 1
     - 1 (``ram_tdp_2kx9``)
     - 2048 words of two entries
     -

That is 32 blocks. A low-class transit queue holds 16 KiB, which is ten
full-size frames or 131 µs at line rate, six tick periods. A high-class
queue holds 8 KiB, five full-size frames or 65 µs. Below 256 bytes a frame,
the descriptors of either queue run out before its words do. A host receive queue
holds two full-size frames or 32 short ones. The host reads it over SPI at
about 1 MB/s, so a broadcast storm fills it, and the frames that find it
full are dropped and counted.

Frame queue
~~~~~~~~~~~

``frame_queue`` is one writer, one reader, frames stored one after another
in a ring of ``512 × RAMS`` words (``ram_sdp_512x36`` blocks, bits 35:32
holding ``sop``, ``eop`` and ``lane``), and a descriptor FIFO of
``DESCRIPTORS`` entries in distributed RAM beside it. The switch and the
host frame unit use it, and the egress gates read it.

.. list-table:: ``frame_queue`` parameters
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``RAMS``
     - blocks of storage, 1, 2, 4 or 8
   * - ``DESCRIPTORS``
     - frames held at most, committed and not yet released, a power of two from 2 to 256
   * - ``META_BITS``
     - width of the meta word stored with each frame

.. list-table:: ``frame_queue`` ports (core domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``now[31:0]``
     - in
     - free-running cycle count, stored as the frame's time at its commit
   * - ``wr_valid``, ``wr_word`` (``tx_word_t``)
     - in
     - one word per cycle at most, never refused
   * - ``wr_commit``, ``wr_meta``
     - in
     - one cycle, the open frame is complete. In the cycle of its ``eop`` word or later
   * - ``wr_abort``
     - in
     - one cycle, drop the open frame
   * - ``wr_free_words[13:0]``
     - out
     - ring words not held by committed frames or the open frame
   * - ``frames_dropped_full``
     - out
     - one cycle after a commit that found too few words or descriptors
   * - ``frames_dropped_bad``
     - out
     - one cycle after a commit of a frame without ``eop``, with words after ``eop``, or of more than 2047 bytes
   * - ``rd_head_valid``
     - out
     - a committed frame is at the head and is not being read
   * - ``rd_head_bytes[10:0]``, ``rd_head_meta``, ``rd_head_time[31:0]``
     - out
     - the head frame's length, meta and ``now`` at its commit
   * - ``rd_start``
     - in
     - one cycle, read the head frame out
   * - ``rd_drop``
     - in
     - one cycle, remove the head frame unread
   * - ``rd_valid``, ``rd_ready``, ``rd_word`` (``tx_word_t``)
     - out, in, out
     - the head frame's words in order, a word moves when both are high
   * - ``rd_peek``, ``rd_peek_index[9:0]``
     - in
     - one cycle, fetch word ``rd_peek_index`` of the head frame without reading it out
   * - ``rd_peek_word`` (``tx_word_t``)
     - out
     - the fetched word, from two cycles after ``rd_peek`` until the next fetch

**Writing.** A word with ``sop`` opens a frame. Each word of the open frame
is stored in the cycle it arrives while the ring has room, that is while
the words held, the open frame's included, are fewer than ``512 × RAMS``.
A word that finds no room is not stored and marks the frame overrun, so a
stored frame is never overwritten. Words that arrive with no frame open are
ignored, and a ``sop`` word while a frame is open discards the open frame
and pulses ``frames_dropped_bad``. ``wr_commit`` and ``wr_abort`` with no
frame open are ignored. The writer must not raise ``wr_commit`` or
``wr_abort`` in the cycle of a ``sop`` word.

**Commit.** A commit in cycle ``n`` closes the open frame. Its words are
given back and a drop is pulsed in cycle ``n + 1`` on the first of these
that holds, in this order:

#. it has no ``eop`` word, or a word after it (``frames_dropped_bad``);
#. it was overrun (``frames_dropped_full``);
#. it is longer than 2047 bytes (``frames_dropped_bad``);
#. ``DESCRIPTORS`` frames are held already (``frames_dropped_full``).

Otherwise the frame is kept. Its length is ``4 × words - sop lane - 3 +
eop lane``. ``wr_free_words`` shows each write and release in the next
cycle.

**Reading.** ``rd_head_valid`` rises two cycles after the commit of a frame
that finds the queue empty. ``rd_start`` or ``rd_drop`` is taken only while
``rd_head_valid`` is high, and ``rd_drop`` wins when both are high. After
``rd_start`` in cycle ``n``, ``rd_head_valid`` is low from ``n + 1`` until
the frame has been read, and the first word is offered in cycle ``n + 2``.
The words then come one per cycle while ``rd_ready`` is high.
``rd_valid`` never depends on ``rd_ready`` in the same cycle, and an offered
word stays until it is taken. The frame is released in the cycle its
``eop`` word is taken (cycle ``m``), and the next frame's ``rd_head_valid``
can rise in ``m + 1``. After ``rd_drop`` in cycle ``n`` the frame is
released at once and the next head can be shown in ``n + 1``. A peek is
taken only while ``rd_head_valid`` is high and no ``rd_start`` is in the
same cycle. An index beyond the frame returns an undefined word.

Parsing
~~~~~~~

The ingress takes at most one word per cycle from the receive bridge, with
``out_ready`` high except during a core reset, in the first cycle after
it, and while it settles a frame (below). A word taken
in cycle ``t`` is written into its three queues in cycle ``t + 1``, with ``sop``
on the ``RX_FIRST`` word, ``eop`` and its lane on the ``RX_LAST`` word, and
the status word left out. The parser reads these fields, with ``o`` = 12 for
an untagged frame and 16 for a tagged one. Byte offsets count from the
first destination byte.

.. list-table:: Parsed fields
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 0–5
     - destination address
     - forwarding, lookup, multicast hash
   * - 6–11
     - source address
     - learning
   * - 12–13
     - EtherType, or 0x8100 for a tag
     - a tag's TCI (bytes 14–15) goes into the meta, its EtherType is at 16–17
   * - ``o`` to ``o + 1``
     - EtherType
     - 0x88F7 PTP, 0x0800 IPv4
   * - ``o + 2``
     - PTP messageType (low nibble), or IPv4 version and IHL
     - PTP event below 8, general from 8
   * - ``o + 8`` to ``o + 9``
     - IPv4 flags and fragment offset
     - UDP is parsed only where the offset is zero
   * - ``o + 11``
     - IPv4 protocol
     - 17 is UDP
   * - ``o + 4 IHL + 4`` to ``o + 4 IHL + 5``
     - UDP destination port
     - 319 PTP event, 320 PTP general

Only one tag is read. A second tag, or any other EtherType, makes the frame
class *other*. A frame is IPv4 when its EtherType is 0x0800, the version 4
and IHL at least 5. It is UDP when it is IPv4, the protocol is 17, the
fragment offset is zero and the frame reaches the destination port. The
class goes into the meta:

.. list-table:: Frame class
   :header-rows: 1

   * - Class
     - Frame
   * - 0
     - other
   * - 1
     - IPv4, not UDP
   * - 2
     - UDP, not PTP
   * - 3
     - PTP event over UDP (port 319)
   * - 4
     - PTP general over UDP (port 320)
   * - 5
     - PTP event over Ethernet
   * - 6
     - PTP general over Ethernet

A tagged PTP frame is classed as an untagged one, since the parser reads
past one tag. In a double-tagged frame the outer tag gives the VID and the
PCP, and the class is *other*.

The frame's priority is the PCP of its tag, also for a priority tag (VID
0), or the default PCP of ``PORT_VLAN`` of the ingress port for an
untagged frame. ``PCP_CLASS`` maps it to a traffic class: bit ``k`` set
makes PCP ``k`` high class. The reset value 0xF0 puts PCP 0 to 3 in the
low class and 4 to 7 in the high class, as the two-class row of IEEE
802.1Q does. The frame's VID is the tag's VID when the frame is tagged
with a VID other than 0, and otherwise the PVID of the ingress port. It
selects the frame's entry of the membership table (VLAN filtering).

Forwarding
~~~~~~~~~~

A frame arriving on port ``p`` is judged at its status word. A frame with
any status error bit, or one that is cut, goes nowhere. Otherwise the first
matching row decides:

.. list-table:: Forwarding of a good frame from port ``p``
   :header-rows: 1

   * - Frame
     - Other port
     - Host queue of ``p``
   * - PTP (class 3 to 6)
     - no
     - yes
   * - destination is ``PORT_MAC`` of either port
     - no
     - yes
   * - destination 01:80:C2:00:00:00 to 01:80:C2:00:00:0F (bridge link-local)
     - no
     - yes
   * - broadcast
     - yes
     - yes
   * - other multicast
     - yes
     - when its bit of ``MCAST_FILTER`` of ``p`` is set
   * - unicast learned on the other port, or not learned
     - yes
     - no
   * - unicast learned on ``p``
     - no, counted filtered
     - no

The multicast bit is ``crc[31:26]``, where ``crc`` is the IEEE 802.3 CRC-32
of the six destination bytes in wire order: initial value 0xFFFFFFFF,
reflected polynomial 0xEDB88320, result complemented. This is the value of
zlib's ``crc32()`` over those six bytes. ``MCAST_FILTER_HI`` holds bits 63
to 32 of the filter and ``MCAST_FILTER_LO`` bits 31 to 0.

The ingress asks the learning table only for a unicast destination that is
not a port address. It asserts ``lookup_valid`` two cycles after taking
the second word of the frame. The table answers within 9 cycles, while the
status word of a frame of 64 bytes or more comes at least 14 words later,
so the answer is normally in hand at the status word. If it is not, the
ingress waits for it with ``out_ready`` low.

A good frame whose source address is unicast and not zero is learned on
``p`` after its status word, whatever its forwarding, unless membership
filtering drops it (VLAN filtering). Frames with errors are never learned.

VLAN filtering
~~~~~~~~~~~~~~

The membership table holds 3 bits for each of the 4096 VIDs: host (bit 2),
port 1 (bit 1) and port 0 (bit 0). It is one ``ram_tdp_2kx9``, with VID
``v`` in word ``v[11:1]``, bits 2:0 for an even VID and 5:3 for an odd
one. After a core reset it is cleared to 0 (no member) one word a cycle
for 2048 cycles, and during the clear every lookup reads 0. One port of
the RAM serves everything through one arbiter: the lookups of the two
ingresses, which take turns when both wait, and after them the host. A
host write is a read-modify-write on that port.

Each frame is looked up once. With ``t`` the cycle in which its fourth
word (the one that holds any TCI) is taken, or its status word if it is
shorter, the lookup is asked in ``t + 2``, when both PVIDs are read, the
RAM is read in ``t + 3`` (``t + 4`` when the other port's lookup has that
cycle), and the answer is in hand in ``t + 5`` or ``t + 6``
(``doc/interface.rst`` gives the same timeline). The decision waits for
it. A
frame therefore sees a host write of its VID exactly when the write's RAM
write came before the lookup's read, and a lookup granted between the
read and the write of a host access reads the old entry.

``PORT_VLAN`` of each port holds its PVID (reset 1), its default PCP
(reset 0) and its filtering enable (reset 0). With filtering off for the
ingress port the table is not used and forwarding is as in release 1.0.
With filtering on, a good frame from port ``p`` is judged in this order:

* Member bit ``p`` of the frame's VID clear: the frame goes nowhere, PTP
  frames included. It counts in ``VLAN_INGRESS_DROPS`` only (not in
  ``FILTERED``) and is not learned, so a frame that is not allowed in its
  VLAN cannot move its source in the learning table.
* Otherwise the forwarding table decides, and a copy that it gives is
  then withheld where membership does not allow it. The other port ``q``
  gets the frame only if member bit ``q`` is set and the frame is tagged
  with a VID other than 0 or ``PVID`` of ``q`` equals the frame's VID. The
  host queue gets it only if member bit 2 is set.
* A withheld copy counts in ``VLAN_PORT_DROPS`` or ``VLAN_HOST_DROPS``,
  but only where release 1.0 forwarding would have sent it. A frame to a
  port address does not count in ``VLAN_PORT_DROPS``, and an unknown
  unicast frame does not count in ``VLAN_HOST_DROPS``.

The PVID rule is needed because frames keep their tag, or its absence, as
received. An untagged or VID 0 frame from port 0 with PVID 10 would leave
port 1 untagged, and a neighbour on port 1 with PVID 20 would take it into
VLAN 20. The learning table stays keyed by address alone, so learning is
shared by every VLAN.

The ingress never commits a frame to the transit queues of a port whose
``port_up`` is low at ``d``. Membership is judged first: a frame that
forwarding and membership would have committed to the other port counts
in ``TRANSIT_DOWN_DROPS`` of the ingress port and not in ``FORWARDED``,
and a copy already withheld by membership counts in ``VLAN_PORT_DROPS``
alone. PTP frames, frames to a port address and filtered unicast frames
never count in ``TRANSIT_DOWN_DROPS``. This
holds with filtering off too, and frames already queued for that port are
dropped by its gate (Egress gate and queues, Link loss). Filtering enable,
``PCP_CLASS`` and the other port's ``port_up`` are read at ``d``.

PTP frames obey membership like every other frame. A tagged PTP frame is
timestamped as an untagged one, in both directions, because the receive
and transmit stamps are taken at the SFD whatever follows it.

Settling a frame
~~~~~~~~~~~~~~~~

``out_ready`` is low from the cycle after the status word is taken until
the frame is settled. The frame is judged in cycle ``d``, the first cycle
two or more cycles after the status word was taken in which the lookup
answer is in hand and the previous learn request has been taken. In cycle
``d + 1``:

* an error, a cut or a filtered frame is aborted in every queue;
* the transit queue of the frame's class gets ``wr_commit`` or
  ``wr_abort``, and the other transit queue ``wr_abort``;
* a frame for the host asks ``port_time`` for its receive time
  (``stamp_valid``), and otherwise the host queue gets ``wr_abort``;
* the learn request is raised where the frame is to be learned;
* the counter events of the frame are given, except ``TO_HOST``, which
  comes with the host commit.

A frame for the host is committed to its queue in the cycle after
``port_time`` answers, with the time in its meta, and ``out_ready`` rises
in that cycle. For any other frame ``out_ready`` rises in ``d + 1``.

The wait for the answer is bounded. An answer 1 to 32 cycles after
``stamp_valid`` is taken. With no answer by the 32nd cycle, the host copy
is aborted in the 33rd, counted in ``STAMP_TIMEOUTS``, and ``out_ready``
rises in that cycle. The transit copy was settled at ``d + 1`` and is not
affected.

.. list-table:: Receive time request, per ingress
   :header-rows: 1

   * - Signal
     - Dir (at the ingress)
     - Meaning
   * - ``stamp_valid``
     - out
     - one cycle, convert ``stamp``
   * - ``stamp[23:0]``
     - out
     - the SFD stamp of the frame's status word, held until the answer
   * - ``stamp_time_valid``
     - in
     - one cycle, the answer, normally 1 to 8 cycles after ``stamp_valid``. The ingress waits for it at most 32 cycles
   * - ``stamp_seconds[47:0]``, ``stamp_nanoseconds[29:0]``
     - in
     - the receive time, valid with ``stamp_time_valid``

``port_time`` answers every request exactly once and in order, so the
ingress counts the requests still owed an answer and gives each answer to
the oldest of them. A request given up after 32 cycles stays owed, and its
answer, however late, is discarded, also when it comes after the next
frame's request and before that frame's own answer. An answer is taken for
the waiting frame only while that frame's request is the only one owed, and
an answer with nothing owed is discarded. At most three requests are owed.
A frame for the host decided with three owed has its host copy aborted at
once and counted in ``STAMP_TIMEOUTS``.

Owed requests that see neither a request nor an answer for 256 cycles,
while no frame waits for its time, are taken as lost and the count is
cleared. This is a weakness: an answer that comes later than that is taken
for the next frame that waits, which then gets a wrong receive time.
``port_time`` answers within 8 cycles, so this needs a fault in the
conversion, and it is not tested.

A 64-byte frame (15 words and the status word) holds the ingress for 18
cycles, or at most 27 cycles when it goes to the host, against 33.6 cycles
on the wire, so the receive bridge never fills while ``port_time``
answers. A time-out holds ``out_ready`` low for 35 cycles, in which about
22 words arrive, so one time-out cannot fill the 32-word receive bridge
(51.2 cycles of line). Repeated ones can: 64-byte host frames that each
time out take about 51 cycles of the ingress against 33.6 on the wire, and
the bridge fills after about three of them.

.. list-table:: Queue meta
   :header-rows: 1

   * - Queue
     - ``META_BITS``
     - Meta, most significant field first
   * - host receive
     - 98
     - seconds (48), nanoseconds (30), TCI (16, zero untagged), tagged (1), class (3)
   * - transit, both classes
     - 5
     - high (1), tagged (1), class (3)

A frame is cut when the bridge's ``out_abort`` pulses or ``rx_up`` falls
while it is open (its ``RX_FIRST`` taken and its status not), when an
``RX_FIRST`` arrives while it is open, or when its status word comes
without an ``RX_LAST`` or with a data word after it. Its words are aborted
in every queue in the cycle after the cut is seen, or in ``d + 1`` for a
fault found at the status word, whose error bits are still counted.
``out_ready`` is low while ``rx_up`` is low, in the cycle of ``out_abort``,
and for one cycle on an ``RX_FIRST`` that finds a frame open, so the open
frame is aborted before the new one is written. Words that arrive with no
frame open are discarded up to the next ``RX_FIRST`` and counted once as a
cut frame.

Learning table
~~~~~~~~~~~~~~

The table holds 1024 entries in 512 sets of two ways. A set is one row of
three 512 × 36 blocks, 54 bits per way, of which an entry uses the address
(48), its port, a valid bit and a seen bit. With the address as ``mac[47:0]``
and ``mac[47:40]`` the first byte on the wire, the set index is

.. code-block:: text

   index = mac[8:0] ^ mac[17:9] ^ mac[26:18] ^ mac[35:27] ^ mac[44:36] ^ {6'b0, mac[47:45]}

The table does one operation at a time. An operation granted in cycle
``g`` reads its set in ``g + 1``, compares both ways in ``g + 2``, and
writes the set back and answers in ``g + 3``, which is also the earliest
next grant. An operation therefore always sees the writes of every
operation granted before it. At each grant the first waiting request in
this order wins:

#. lookups, the two ports taking turns when both wait (port 0 first after
   reset);
#. the learn of port 0, then the learn of port 1;
#. the host query;
#. the next step of an ageing sweep.

So a lookup is granted within 6 cycles of ``lookup_valid`` and answered
exactly 3 cycles after its grant, within 9 cycles in all.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Result
   * - lookup
     - hit and port of the entry holding the address. No change to the table
   * - learn on port ``q``, address present
     - port set to ``q`` (a move when it differs, counted), seen set
   * - learn, address absent
     - inserted with seen set into the lower invalid way, else into the lower way whose seen bit is clear. With both ways valid and seen the learn is refused, counted and an interrupt event raised
   * - ageing step on a set
     - each valid way whose seen bit is clear is removed (counted), every other seen bit is cleared
   * - host query
     - as a lookup, answered in ``LEARN_QUERY``

An ageing sweep runs the step over sets 0 to 511 in order. A sweep is
started every ``LEARN_AGEING`` milliseconds (50,000 core cycles each),
counted from reset or from the last write of ``LEARN_AGEING``. A sweep due
while one is running starts when it ends. An entry is therefore removed
between one and two periods after the last frame it was learned from. The
default, 300,000 ms, gives 300 to 600 s. Zero stops the sweeps.

While learning is disabled (``LEARN_CONTROL[0]`` = 0) a learn is taken at
once and discarded. After reset, and after a flush, the table is cleared
one set per cycle for 512 cycles. During the clear every lookup and query
is answered as a miss at the usual latency, every learn is taken and
discarded, and a sweep in progress or waiting is abandoned.

Requests that meet settle as follows:

* both ports learn one address in the same cycle: port 0's learn is applied
  first and port 1's then moves the entry, so the address ends on port 1
  with one move counted. One entry is made, never two;
* a learn and the ageing step of its set: whichever is granted first is
  applied first, the learn always before a waiting step. A learn after the
  step re-inserts a removed address, so an address learned during a sweep
  is never lost to it;
* a lookup and a learn that moves its address, waiting in the same cycle:
  the lookup is granted first and returns the port before the move. A
  lookup granted later returns the new port;
* a lookup and a flush: a lookup granted after the flush command answers
  as a miss;
* a learn and a flush: a learn granted up to three cycles before the flush
  command has not written its set yet, and the clear discards it with its
  move or refusal event. Nothing learned before a flush survives it.

.. list-table:: ``learning_table`` ports (core domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``lookup_valid[1:0]``, ``lookup_ready[1:0]``, ``lookup_mac[1:0][47:0]``
     - in, out, in
     - per port, held until ready
   * - ``lookup_rsp_valid[1:0]``, ``lookup_rsp_hit[1:0]``, ``lookup_rsp_port[1:0]``
     - out
     - per port, 3 cycles after the grant
   * - ``learn_valid[1:0]``, ``learn_ready[1:0]``, ``learn_mac[1:0][47:0]``
     - in, out, in
     - per port, held until ready, learned on the requesting port
   * - ``query_valid``, ``query_ready``, ``query_mac[47:0]``, ``query_rsp_valid``, ``query_rsp_hit``, ``query_rsp_port``
     - in, out, in, out, out, out
     - the host query, as a lookup
   * - ``learn_enable``, ``ageing_period[23:0]``, ``ageing_restart``, ``flush``
     - in
     - from the registers
   * - ``entries[10:0]``, ``clearing``, ``sweeping``
     - out
     - valid entries, clear and sweep in progress
   * - ``refused_event``, ``move_event``, ``aged_removed[1:0]``
     - out
     - one cycle each, for the counters. ``aged_removed`` is the number of entries a step removed

Counters
~~~~~~~~

Each ingress counts in 32-bit registers that wrap. A frame with several
status error bits counts in each of their counters. A frame with status
bit 27, cut at a full bridge, counts only in ``RX_CUT``.

.. list-table:: Ingress counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``RX_GOOD``
     - frames with no status error and not cut
   * - ``RX_FCS_ERRORS``, ``RX_RUNTS``, ``RX_OVERSIZE``, ``RX_ERRORS``
     - frames with status bit 31, 30, 29, 28 set and bit 27 clear
   * - ``RX_CUT``
     - cut frames: no ``RX_LAST``, malformed, or status bit 27
   * - ``FORWARDED``
     - commits to either transit queue of the other port
   * - ``FORWARDED_HIGH``
     - commits to the other port's high-class transit queue
   * - ``FILTERED``
     - good unicast frames learned on their own port
   * - ``TO_HOST``
     - commits to the host receive queue
   * - ``TRANSIT_DROPS``, ``HOST_DROPS``
     - commits that either transit queue or the host queue refused, full or bad
   * - ``VLAN_INGRESS_DROPS``
     - good frames dropped because ``p`` is not a member of their VID
   * - ``VLAN_PORT_DROPS``
     - good frames whose copy for the other port was withheld by its member bit or the PVID rule
   * - ``VLAN_HOST_DROPS``
     - good frames whose host copy was withheld by the host member bit
   * - ``STAMP_TIMEOUTS``
     - host copies aborted because ``port_time`` did not answer within 32 cycles, or three requests were owed
   * - ``TRANSIT_DOWN_DROPS``
     - good frames not committed to the transit queues because the other port was down

A frame refused by a queue still counts in ``FORWARDED`` or ``TO_HOST``.
The VLAN counters count only copies that release 1.0 forwarding would have
sent (VLAN filtering).

.. list-table:: ``switch_core`` ports (core domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``now[31:0]``
     - in
     - core clock, core reset, the cycle count shared with the egress gates
   * - ``port_mac[1:0][47:0]``
     - in
     - ``PORT_MAC`` of each port
   * - ``rx_valid[1:0]``, ``rx_ready[1:0]``, ``rx_word[1:0]`` (``rx_word_t``), ``rx_abort[1:0]``, ``rx_up[1:0]``
     - in, out, in, in, in
     - the receive bridges' core side (``out_valid``, ``out_ready``, ``out_word``, ``out_abort``, ``rx_up``)
   * - ``stamp_valid[1:0]``, ``stamp[1:0][23:0]``, ``stamp_time_valid[1:0]``, ``stamp_seconds[1:0][47:0]``, ``stamp_nanoseconds[1:0][29:0]``
     - out, out, in, in, in
     - receive time requests to each port's ``port_time``
   * - ``port_up[1:0]``
     - in
     - ``port_up`` of each port, as the gates see it
   * - ``transit_head_valid``, ``transit_head_bytes``, ``transit_head_meta`` (5 bits), ``transit_head_time``, ``transit_start``, ``transit_drop``, ``transit_valid``, ``transit_ready``, ``transit_word``, each ``[1:0]``
     - 
     - read port of the low-class transit queue of egress port ``q`` (``frame_queue`` ``rd_*`` signals), to the gate of ``q``
   * - ``transit_high_head_valid`` and the other ``transit_high_*`` signals, as for ``transit_*``, each ``[1:0]``
     - 
     - read port of the high-class transit queue of egress port ``q``, to the gate of ``q``
   * - ``host_rx_head_valid``, ``host_rx_head_bytes``, ``host_rx_head_meta`` (98 bits), ``host_rx_head_time``, ``host_rx_start``, ``host_rx_drop``, ``host_rx_valid``, ``host_rx_ready``, ``host_rx_word``, ``host_rx_peek``, ``host_rx_peek_index``, ``host_rx_peek_word``, each ``[1:0]``
     - 
     - read port of the host receive queue of port ``p``, to the host frame unit
   * - ``host_rx_dropped[1:0]``
     - out
     - one cycle, a frame for the host of port ``p`` was refused by its queue
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ready``, ``reg_rdata``
     - 
     - register bus for 0x0600–0x06FF and the membership window 0x3000–0x3FFF
   * - ``irq_events[0]``
     - out
     - one cycle, a learn was refused because its set was full

Transmit bridge and MAC
-----------------------

.. list-table:: ``tx_word_t``
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``data``
     - 32
     - bytes in the order of the frame buffer word
   * - ``sop``
     - 1
     - first word of a frame
   * - ``eop``
     - 1
     - last word
   * - ``lane``
     - 2
     - with ``sop``, the index of the first valid byte (2 for audio frames). With ``eop``, the index of the last valid byte. A frame is at least 60 bytes, so no word carries both

The bridge is a 32-entry ``cdc_fifo``. The MAC starts a frame when the
bridge holds its whole frame or at least 16 words, so at 200 MB/s in and
125 MB/s out it never runs dry.

The core side counts in ``dropped_frames`` (16 bits, saturating) every
frame lost to a tx reset: at the cycle of ``wr_flush``, the frames whose
last word was written and not read, plus the frame being written. Words
that the core side takes in the two or three core cycles after the tx
reset asserts are among them. A frame whose last word was read in the three
core cycles before the tx reset may be counted too, and its last bytes are
then cut on the wire in any case. A core reset clears the count.

The MAC sends seven 0x55, 0xD5, the frame bytes, the FCS (IEEE 802.3
CRC-32, least significant byte first), and at least 12 idle bytes. ``rgmii_tx`` puts each byte on TXD[3:0] as low nibble
on the rising edge of TXC and high nibble on the falling edge, with TX_CTL
carrying TX_EN on the rising and ``TX_EN xor TX_ER`` on the falling edge.
TXC is ``clk_tx90``, so data changes a quarter period before each TXC edge.

Receive path and timestamps
---------------------------

Each port's receive path runs from ``rgmii_rx`` through ``mac_rx`` in the
port's rx domain into ``rx_bridge``, whose core side is read by the switch
ingress. ``mac_rx`` finds the start of frame, strips preamble, SFD and FCS,
checks the FCS, packs the frame into 32-bit receive words and ends every
frame with a status word that carries its errors and its SFD stamp. It never
stalls. The stamps of both directions are counts of the port clocks, and
``port_time`` turns them into wallclock time in the core. Only 1000 Mb/s is
received. At a lower speed the bytes are not whole and frames fail their
FCS.

Receive words
~~~~~~~~~~~~~

.. list-table:: ``rx_word_t``
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``kind``
     - 2
     - 0 ``RX_DATA``, 1 ``RX_FIRST``, 2 ``RX_LAST``, 3 ``RX_STATUS``
   * - ``lane``
     - 2
     - with ``RX_LAST``, the index of the last valid byte. 0 with the other kinds
   * - ``data``
     - 32
     - frame bytes, byte ``k`` in bits ``31 - 8k`` to ``24 - 8k``, or the status

A frame is delivered as one ``RX_FIRST`` word, zero or more ``RX_DATA``
words, one ``RX_LAST`` word and one ``RX_STATUS`` word, in that order. The
first frame byte is byte 0 of ``RX_FIRST``, and every word before
``RX_LAST`` carries four frame bytes. A frame cut by a full bridge (see
overflow below) may lack its ``RX_LAST`` word, so a reader must take
``RX_STATUS`` as the end of a frame in every case.

.. list-table:: ``RX_STATUS`` data
   :header-rows: 1

   * - Bits
     - Name
     - Set when
   * - 31
     - FCS error
     - the body is shorter than 4 bytes or its last four bytes are not the FCS of the bytes before them (never for an oversize frame), or the frame was cut by overflow
   * - 30
     - runt
     - the body is shorter than 64 bytes
   * - 29
     - oversize
     - the body is longer than 1522 bytes
   * - 28
     - RX_ER
     - ``rx_er`` was high with ``rx_dv`` in any cycle of the burst, preamble included
   * - 27
     - overflow
     - the bridge refused a word of this frame
   * - 26:24
     - lost
     - frames lost whole to a full bridge and not yet counted in an earlier status word, saturating at 7. The count is copied when the status word is formed
   * - 23:0
     - stamp
     - the frame's SFD stamp

A frame with none of bits 31 to 27 set is good. Any of them makes the frame
unusable, and the reader drops it.

Frame reception
~~~~~~~~~~~~~~~

A burst is a run of cycles with ``rx_dv`` high. From its first byte, any
number of 0x55 bytes (none included) may come before the SFD, 0xD5. A burst
whose first byte other than 0x55 is not 0xD5, or which ends before an SFD,
is ignored. It gives no words and is counted nowhere. The body is every
byte after the SFD up to the last cycle of the burst, FCS included, and has
``N`` bytes. The FCS is checked over the whole body with the IEEE 802.3
CRC-32, whose residue over a good body is 0xDEBB20E3.

The data of a frame are the body less its last four bytes. They are
delivered as follows:

* ``N`` from 9 to 1522: all ``N - 4`` data bytes.
* ``N`` above 1522: the first 1518 data bytes (``RX_LAST`` with lane 1),
  oversize set, FCS not checked. The rest of the burst is read and dropped,
  and the status follows the end of the burst.
* ``N`` of 8 or less: always a runt. ``RX_FIRST`` holds the ``max(N - 4,
  0)`` data bytes with zero in the bytes beyond them, and ``RX_LAST`` is a
  word of zeros with lane 0. So every frame has both words.

The words of a frame leave at most one every four rx cycles while the
burst lasts, with each full word held until the next data byte shows that
it is not the last. Let ``G`` be the first cycle with ``rx_dv`` low after
the burst. The remaining words (at most ``RX_FIRST``, ``RX_LAST`` and
``RX_STATUS``) form the frame's tail and are offered in consecutive cycles
from ``G + 2``, so ``RX_STATUS`` is offered in ``G + 3``, or in ``G + 4``
for ``N`` of 8 or less. ``RX_FIRST`` falls due nine cycles after the cycle
in which ``rx_data`` holds the SFD, and is offered in the next cycle. For
``N`` of 8 or less it falls due in ``G + 1``. A new burst may begin in ``G
+ 1``. A following frame of 9 bytes or more then has its ``RX_FIRST`` fall
due after ``G + 10``, when the tail of the frame before has gone, whatever
the gap and preamble.

A frame of 8 bytes or less can end while the tail of the frame before is
still offered (its own ``G`` within three cycles of the previous one). It
is then held, with its data and status, and its tail follows the one
before. Its ``RX_FIRST`` is offered in the second cycle after the cycle in
which the earlier ``RX_STATUS`` is taken, and ``RX_LAST`` and
``RX_STATUS`` in the two cycles after that. One frame is held at most. A
frame of 8 bytes or less that ends while another is held, in a cycle in
which the held one does not start its tail, is lost whole as described
under overflow. A tail takes four cycles, so with bursts that begin at
least four cycles apart no frame is lost this way.

Receive bridge
~~~~~~~~~~~~~~

The bridge is a ``cdc_fifo`` of 32 receive words from the rx domain to the
core, reset as a whole. The writer fills it at 31.25 Mwords/s at most,
0.625 words per core cycle, so a full bridge means the reader has taken
nothing for about 51 core cycles. The reader must be ready to see
``out_valid`` low inside a frame. Every ``RX_FIRST`` word is written as a
marked word, so the core side can count the frames left in the bridge.

Overflow is handled in ``mac_rx`` and never stalls it:

* A data word that the bridge refuses cuts the frame. No more data words
  of it are written, and its status word has bits 31 and 27 set. A frame
  cut at or before its ``RX_LAST`` has no ``RX_LAST``.
* A status word that the bridge refuses is held and offered every cycle
  until it is taken.
* A frame whose ``RX_FIRST`` falls due while a tail of an earlier frame is
  still being offered or held (a held status word or a held frame of 8
  bytes or less included), or whose ``RX_FIRST`` is refused, is lost
  whole. So is a frame of 8 bytes or less that ends while another is held.
  It gives no words and is counted in the lost field of the next status
  word formed after the loss.

The core side counts each status word with bit 27 set, plus its lost
field, in ``frames_overflow`` and ``RX_OVERFLOW``.

**Crossing down.** While the crossing is not running (``cdc_fifo``
``wr_up`` low) ``mac_rx`` writes nothing. A frame in progress is abandoned
with no further words, and a held status word, a held frame and the lost
count are dropped. ``mac_rx`` reads ``wr_up`` directly only at an SFD and
uses a registered copy everywhere else, to keep the FIFO's gate out of its
offer and tail logic. A word can therefore be offered in the first cycle
with ``wr_up`` low, and the FIFO refuses it because ``wr_ready`` holds
``wr_up``. This happens only at a core reset, because an rx reset
restarts ``mac_rx`` itself, and the core's counters restart with it. A
frame whose SFD ``mac_rx`` sees while ``wr_up`` is low is dropped whole,
and ``mac_rx`` gives a ``dropped`` pulse in the next cycle. ``rx_bridge``
counts the pulses in a 4-bit gray count on the rx side, which the core side
reads through three flops. The rx side counts only while it sees the core
running, through a two-flop synchronizer (reset to not running) of a core
flop that the core reset clears and the first core edge after the release
sets. While it sees the core in reset the count is held at zero. The core
side adds every step of the count to ``RX_DOWN_DROPS`` while it sees the rx
side out of reset (``cdc_fifo`` ``rd_write_alive``), and takes the count as
zero while it does not, so steps made after an rx reset and before that
view rises are added when it rises. Frames whose SFD comes while the rx
domain is in reset are not received and are counted nowhere. A count still
crossing when the core resets (a pulse in the last 8 core cycles before the
assertion) goes with the core's counters, and so does one made in the last
5 core cycles before an rx reset, which restarts the rx count.

**Rx reset.** When the rx reset asserts, the core side goes on reading
words written before it for two or three core cycles, and then ``rx_up``
falls. In the first cycle with ``rx_up`` low:

* if a frame is open (its ``RX_FIRST`` taken, its ``RX_STATUS`` not),
  ``out_abort`` is high for that cycle and ``frames_cut`` and ``RX_CUT``
  count it, and the reader drops the frame;
* every other frame whose ``RX_FIRST`` was written into the bridge and not
  taken is counted in ``RX_RESET_DROPS``, through ``event_reset_drops`` in
  the next cycle. These are the complete frames left in the bridge and the
  frame ``mac_rx`` was writing.

No word of a later frame is offered before that cycle. A frame whose
``RX_FIRST`` was written less than three core cycles before the rx reset
asserted, or not at all because the reset came within its first 9 body
bytes, may be counted nowhere, because ``mac_rx`` restarts with the rx
domain. With frames at least 84 byte times apart this is one frame per
reset at most. A lost rx clock holds the rx domain in reset and has the
same effect. A core reset clears the core side, the counters and the
bridge, and ``mac_rx`` abandons its frame as above.

.. list-table:: ``mac_rx`` ports (rx domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rx_data[7:0]``, ``rx_dv``, ``rx_er``
     - in
     - from ``rgmii_rx``
   * - ``count[23:0]``
     - in
     - the rx stamp counter. The stamp is its value in the cycle in which ``rx_data`` holds the SFD
   * - ``out_valid``, ``out_ready``, ``out_word``
     - out, in, out
     - receive words into the bridge. ``out_valid`` does not wait for ``out_ready``
   * - ``out_up``
     - in
     - the crossing runs (``wr_up``)
   * - ``dropped``
     - out
     - one cycle, the cycle after the SFD of a frame dropped because ``out_up`` was low

.. list-table:: ``rx_bridge`` ports
   :header-rows: 1

   * - Signal
     - Dir
     - Domain
     - Meaning
   * - ``in_valid``, ``in_ready``, ``in_word``, ``in_up``
     - in, out, in, out
     - rx
     - from ``mac_rx``
   * - ``in_dropped``
     - in
     - rx
     - from ``mac_rx`` ``dropped``
   * - ``count[23:0]``
     - out
     - rx
     - the stamp counter
   * - ``out_valid``, ``out_ready``, ``out_word``
     - out, in, out
     - core
     - receive words, one per cycle at most
   * - ``out_abort``
     - out
     - core
     - one cycle, the open frame will not be completed
   * - ``rx_up``
     - out
     - core
     - the core side runs. Falls at the second or third core edge after an rx reset asserts
   * - ``stamp_now[23:0]``
     - out
     - core
     - the stamp counter seen in the core
   * - ``frames_cut[15:0]``, ``frames_overflow[15:0]``
     - out
     - core
     - counters, wrapping, cleared by a core reset
   * - ``event_good``, ``event_fcs``, ``event_runt``, ``event_oversize``, ``event_rx_er``, ``event_cut``
     - out
     - core
     - one-cycle pulses for the register counters, from each status word taken and each ``out_abort``
   * - ``event_overflow[3:0]``
     - out
     - core
     - frames overflowed with the status word taken in the cycle before
   * - ``event_reset_drops[5:0]``
     - out
     - core
     - frames counted in ``RX_RESET_DROPS``, in the cycle after the first cycle of ``rx_up`` low
   * - ``event_down_drops[3:0]``
     - out
     - core
     - steps of the drop count taken in this cycle

``rx_path`` holds ``mac_rx`` and ``rx_bridge`` of one port. Its rx side
takes ``rx_data``, ``rx_dv`` and ``rx_er`` of ``rgmii_rx``, and its core side
has the core-domain ports of ``rx_bridge``, ``event_reset_drops`` and
``event_down_drops`` included. ``mac_regs`` takes both per port.

``event_good`` is a status word with bits 31 to 27 clear. ``event_fcs``,
``event_runt``, ``event_oversize`` and ``event_rx_er`` are bits 31, 30, 29
and 28 each with bit 27 clear, so an overflowed frame counts once, as
overflow, and one other frame may give several of them. ``event_reset_drops`` and
``event_down_drops`` are counts, added whole.

Stamps
~~~~~~

Each port clock runs its own free 24-bit counter (``rx0``, ``rx1``, and one
per transmit port on ``clk_tx``), which advances by one on every edge of
its clock and is cleared by the domain's reset. It wraps every 134 ms.

* The rx stamp is the counter value loaded at the rx edge that loads the
  SFD byte into the output register of ``rgmii_rx``.
* The tx stamp is the counter value loaded at the tx edge that starts the
  cycle in which ``mac_tx`` asserts ``sfd``. ``sfd`` is high in the one
  cycle (state ``SFD``) whose closing edge loads 0xD5 into ``tx_data``. Every
  frame that ``mac_tx`` starts reaches that state once, an aborted frame
  too, so stamps come one per frame start and in order.

Each counter is also kept in gray code, loaded at the same edge as the
binary value, and taken into the core by two flops. A third register holds
partial parities, and one XOR after it gives ``stamp_now``. So ``stamp_now`` loaded at core edge ``e`` holds the
value loaded at the last port clock edge at or before ``e - 40 ns``. The
gray code changes one bit per port clock edge, so a sample is always the
value before or after an edge. The bus skew of the first flop stage must be
under one port period (8 ns), which is listed with the crossings.

``tx_stamp`` holds the transmit counter and a 16-entry ``cdc_fifo`` of tx
stamps, read every cycle on the core side through one register. Frames
start at least 84 byte times apart, so it cannot fill. The FIFO's write
pointer crosses through three flops and the output register adds a cycle,
so a stamp reaches the core at least one core cycle after ``tx_stamp_now``
has passed it. A stamp whose ``sfd`` comes while the crossing is
not running is dropped. That happens only for a frame already under way
when the tx or core domain was reset, because a new frame cannot start
until its words have crossed the transmit bridge after the same reset.

.. list-table:: ``tx_stamp`` ports
   :header-rows: 1

   * - Signal
     - Dir
     - Domain
     - Meaning
   * - ``sfd``
     - in
     - tx
     - from ``mac_tx``
   * - ``tx_sfd_valid``, ``tx_sfd_stamp[23:0]``
     - out
     - core
     - one stamp per cycle at most, no ready
   * - ``tx_stamp_now[23:0]``
     - out
     - core
     - the tx counter seen in the core
   * - ``tx_stamp_up``
     - out
     - core
     - the stamp crossing runs

Wallclock conversion
~~~~~~~~~~~~~~~~~~~~

The timestamp of a frame is the time at the RGMII pins of the clock rising
edge that carries the low nibble of the first byte after the SFD, which is
the message timestamp point of IEEE 1588 taken at the MII. PHY latency is
not included. ``port_time`` takes a stamp ``s`` and, in the same core cycle,
the port's ``stamp_now`` (``c``) and the wallclock ``(S, N)``, and gives

.. code-block:: text

   age = (c - s) mod 2^24
   ts  = (S, N) - (8 * age + offset) ns

with a borrow from or a carry into the seconds. ``offset`` is a signed
16-bit number of nanoseconds from ``RX_TS_OFFSET`` or ``TX_TS_OFFSET``. The
result is exact in this arithmetic for any ``age`` below 2^24 and any
offset, and comes two cycles after the request, one request a cycle.

We take the wallclock value loaded at a core edge as the time of that edge,
and the port clocks at their nominal 8 ns. The default offsets come from
the pipelines as the wrappers model them (``ddr_in`` gives both nibbles one
edge after the falling edge, ``ddr_out`` puts ``d0`` on the pin while the
clock is high):

.. list-table:: Default offsets
   :header-rows: 1

   * - Term
     - Receive
     - Transmit
   * - pin edge to the stamp edge
     - +8 ns (the SFD's low nibble is sampled at pin edge ``R``, the first byte after it at ``R`` + 8 ns, and the SFD reaches the register of ``rgmii_rx`` at ``R`` + 16 ns)
     - -26 ns (the pin edge comes three tx edges and the 2 ns of ``clk_tx90`` after the stamp edge)
   * - crossing, two core cycles
     - +40 ns
     - +40 ns
   * - the stamp edge lies 0 to 8 ns before the sample, midpoint
     - +4 ns
     - +4 ns
   * - offset
     - 52 ns
     - 18 ns

The conversion is then within -5 ns and +4 ns of the pin time: ±4 ns from
the unknown phase of the port clock against the core clock, and up to 1 ns
early because the wallclock fraction is dropped. Counting 8 ns per port
cycle adds up to 100 ppm of the age, 1.3 ns for a full-size frame's 13 µs
from SFD to status word. The tx clock comes from the same oscillator as the
core, so only a non-zero trim adds to it there. The stamp resolution is
8 ns. The delays from the RXC pin to the capture clock and from the output
registers to the pins, and the board and PHY delays, are not in the
defaults. They are constants of the placed design and the board, and the
host folds them into the offset registers.

A stamp must be converted while its crossing runs (``rx_up``,
``tx_stamp_up``), within 2^24 port cycles, and not before ``stamp_now`` has
reached it, because ``age`` is taken as 0 to 2^24 - 1. A receive stamp is converted
when its status word is read, a transmit stamp when it leaves ``tx_stamp``.

.. list-table:: ``port_time`` ports (core domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``wc_seconds[47:0]``, ``wc_nanoseconds[29:0]``
     - in
     - from the timebase
   * - ``stamp_now[23:0]``
     - in
     - the port's counter in the core
   * - ``offset_ns[15:0]``
     - in
     - signed, from the register block
   * - ``in_valid``, ``in_stamp[23:0]``
     - in
     - conversion request
   * - ``out_valid``, ``out_seconds[47:0]``, ``out_nanoseconds[29:0]``
     - out
     - two cycles after ``in_valid``

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

``mac_regs`` counts the bridge events of both ports in 32-bit wrapping
counters and holds the four offsets. A counter adds the whole count of an
event in one cycle. Its registers are listed under Receive MAC in
``interface.rst``.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - rx0, rx1
     - core
     - receive words
     - ``cdc_fifo`` (32 × 36) in ``rx_bridge``
   * - rx0, rx1
     - core
     - write side alive, and its view of the read side
     - ``sync_bit`` pair inside ``cdc_fifo``, gives ``rx_up``
   * - rx0, rx1
     - core
     - count of frames dropped while the crossing is down
     - 4-bit gray code, three flops, one step per dropped frame
   * - core
     - rx0, rx1
     - core out of reset, a flop that the core reset clears
     - ``sync_bit``, gates the drop count
   * - rx0, rx1, tx (per port)
     - core
     - stamp counter
     - gray code, two flops, skew under 8 ns
   * - tx (per port)
     - core
     - tx stamps
     - ``cdc_fifo`` (16 × 24) in ``tx_stamp``

.. list-table:: Reset of one domain alone, receive path
   :header-rows: 1

   * - Domain
     - Effect
   * - rx (either port)
     - The bridge and ``mac_rx`` restart. The core side reads on for two or three core cycles, then ``rx_up`` falls. An open frame is aborted with ``out_abort`` and counted in ``RX_CUT``, the other frames in the bridge are counted in ``RX_RESET_DROPS``, ``rx_up`` is low until both sides are up again, and the stamp counter restarts from 0.
   * - tx (either port)
     - ``tx_stamp`` restarts with its FIFO empty and its counter at 0. ``tx_stamp_up`` falls.
   * - core
     - Counters, offsets and the core sides restart. ``mac_rx`` abandons its frame and writes nothing until the crossing runs again. Frames lost while the core is in reset are counted nowhere.

Host interface
--------------

The SPI bridge and the register map are in ``interface.rst``. Inside the
core a register bus connects ``host_regs`` to the units:

.. list-table:: Register bus
   :header-rows: 1

   * - Signal
     - Dir (at the unit)
     - Meaning
   * - ``reg_valid``
     - in
     - request, held until ``reg_ready``
   * - ``reg_write``
     - in
     -
   * - ``reg_addr``
     - in
     - 16-bit word address
   * - ``reg_wdata``
     - in
     - 32 bits
   * - ``reg_ready``
     - out
     - one cycle, ends the request. Within 32 cycles of ``reg_valid``
   * - ``reg_rdata``
     - out
     - valid with ``reg_ready`` on a read

Host frames
~~~~~~~~~~~

``host_frames`` lets the host send and receive management frames, PTP
first among them, over the register bus. It holds a staging buffer for
transmit, the PTP and host transmit queues of both ports, a receive buffer
behind the window, and the transmit timestamp FIFOs. All of it is in the
core domain and uses eight 512 × 36 blocks.

.. list-table:: ``host_frames`` storage
   :header-rows: 1

   * - Buffer
     - Count
     - Blocks
     - Words
     - Frames (descriptors)
   * - staging buffer, window 0x0C00–0x0DFF
     - 1
     - 1
     - 512
     - 1
   * - PTP transmit queue, one per port
     - 2
     - 1
     - 512
     - 16
   * - host transmit queue, one per port
     - 2
     - 2
     - 1024
     - 32
   * - receive buffer, window 0x0E00–0x0FFF
     - 1
     - 1
     - 512
     - 1
   * - timestamp FIFO, one per port
     - 2
     - distributed RAM
     - 16 entries
     -

A frame is at most 1518 bytes without FCS, 380 words, so one frame fills
at most 380 of a window's 512 words. Byte ``k`` of a frame is byte ``k mod
4`` of word ``k / 4``, and byte 0 of a word is bits 31:24, as on SPI.

Transmit
^^^^^^^^

The host writes the frame into the staging buffer, word ``k`` at ``0x0C00
+ k``, and then writes ``HOST_TX_SEND`` with the length, port, queue, a
tag and a timestamp request. The send is refused, and nothing is queued,
when

* the length is below 60 or above 1518 bytes (the MAC adds the FCS and
  does not pad);
* the chosen queue has fewer free words than the frame needs,
  ``ceil(length / 4)``;
* the chosen queue has no free descriptor, that is it holds 16 frames
  (PTP) or 32 frames (host), each counted from its accepted send until the
  gate has read it out or dropped it;
* a copy is still running.

Each refusal sets its bit in ``HOST_TX_ERROR``, counts in
``HOST_TX_REFUSED`` and gives an interrupt event. An accepted send copies
the ``n = ceil(length / 4)`` words into the queue at one word a cycle and
commits the frame with its meta, ``{timestamp request, tag}`` in bits 8:0.
``HOST_TX_STATUS`` shows the copy busy from the next access on, and the
copy ends within ``n + 4`` cycles of the write. Because words and
descriptors are both checked at the send, an accepted frame is not dropped
at its commit, and ``HOST_TX_DROPPED`` counts only a queue fault. The frame
then waits for its port's gate, under the gate's age
limit for its class.

The copy of a full-size frame takes 384 cycles, 7.7 µs, about as long as
one SPI word of 56 bits at 8 MHz. A staging write during a copy is taken
when the copy has already read that word, and is otherwise dropped and
flagged in ``HOST_TX_ERROR``, so the host can start the next frame at
word 0 at once. Staging window reads return zero.

Receive
^^^^^^^

The switch puts frames for the host into the host receive queue of the
port they arrived on (1024 words, 32 descriptors, see Switch), with meta
``{seconds (48), nanoseconds (30), TCI (16), tagged (1), class (3)}``.
Whenever the receive buffer is empty, ``host_frames`` takes the head frame
of one of the two queues, the port not served last when both have one, and
copies it into the buffer at one word a cycle. The frame then stands in the
window until the host pops it:

* ``HOST_RX_STATUS[0]`` rises when the copy is complete, within ``n + 6``
  cycles of the frame reaching its queue's head, and an interrupt event is
  given;
* ``HOST_RX_FRAME``, ``HOST_RX_TCI`` and the three time registers describe
  it;
* word ``k`` of the frame reads at ``0x0E00 + k``. Bytes beyond the length
  and words from ``n`` on read as zero, and so does the whole window while
  no frame stands in it;
* reads have no side effect, so the bridge's prefetch of the next address
  is harmless;
* writing 1 to ``HOST_RX_POP`` releases the frame. The window reads as
  empty from the next access on, and the next copy starts within 2 cycles.

A pop with no frame in the window is ignored. A frame the switch could not
queue, because the queue was full, counts in ``HOST_RX_OVERFLOW`` of its
port and gives an interrupt event. Reading a full-size frame over SPI at 8
MHz takes about 1.5 ms and a 90-byte PTP frame about 0.1 ms with its
descriptor and pop, so the host takes about 9,000 PTP frames a second, and
a receive queue holds 2 full-size frames or 32 short ones while the host is
busy.

Transmit timestamps
^^^^^^^^^^^^^^^^^^^

A frame sent with a timestamp request gets the time of its SFD, as
``port_time`` gives it for the port's ``tx_stamp`` (see Wallclock
conversion): 8 ns resolution, ``TX_TS_OFFSET`` applied, within -5 ns and
+4 ns of the pin time. Each port has an in-flight FIFO of 8 entries. The
gate's ``out_frame_start`` pushes one entry for every frame it hands to the
bridge, of any class, holding whether that frame asked for a timestamp
(class PTP or host and meta bit 8) and its tag. The MAC starts frames in
the order the gate hands them over and ``tx_stamp`` gives one stamp per
start, so each converted stamp belongs to the head entry, which it pops.
When the entry asked for a timestamp, ``{tag, seconds[31:0],
nanoseconds}`` goes into the port's timestamp FIFO (16 entries) and an
interrupt event is given. At most three frames are between the gate and
the SFD at once, because the bridge holds 32 words and a frame is at least
15, so 8 entries never fill.

The host reads the head entry through ``TS_TAG``, ``TS_SECONDS`` and
``TS_NANOSECONDS``, without side effect, and removes it with ``TS_POP``.
A timestamp that finds its FIFO full is lost and counted in
``TS_OVERFLOW``. A stamp that finds no entry in flight is counted in
``TS_UNMATCHED``, which stays zero in correct operation.

A frame with a timestamp request that will never have one is counted in
``TS_DROPPED``, and its tag is kept in ``TS_DROPPED_TAG``:

* the gate dropped it, aged, discarded or unfit (``drop_valid`` of its queue, with its meta);
* its port's bridge or stamp crossing went down (``tx_up`` or
  ``tx_stamp_up`` low) after the gate had handed it over. The in-flight
  FIFO is emptied while either is low, because the bridge loses its frames
  and ``tx_stamp`` drops the stamps of frames under way.

.. list-table:: ``host_frames`` ports besides the queues (core domain)
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``now[31:0]``
     - in
     - core clock, core reset, the shared cycle count
   * - ``reg_*``
     - 
     - register bus for 0x0800–0x08FF and 0x0C00–0x0FFF
   * - ``ptp_*[p]``, ``host_*[p]``
     - 
     - read ports of the PTP and host transmit queues of port ``p``, to its gate, meta 16 bits
   * - ``rx_*[p]``
     - 
     - read port of the switch's host receive queue of port ``p``, meta 98 bits
   * - ``rx_dropped[1:0]``
     - in
     - the switch's ``host_rx_dropped``
   * - ``gate_frame_start[1:0]``, ``gate_frame_class[1:0][1:0]``, ``gate_frame_meta[1:0][15:0]``
     - in
     - each gate's ``out_frame_start``, ``out_frame_class``, ``out_frame_meta``
   * - ``gate_drop[1:0][1:0]``, ``gate_drop_meta[1:0][1:0][15:0]``
     - in
     - each gate's ``drop_valid`` and ``drop_meta`` for its PTP (0) and host (1) queues
   * - ``tx_up[1:0]``, ``tx_stamp_up[1:0]``
     - in
     - per port, the transmit bridge and the stamp crossing run
   * - ``tx_time_valid[1:0]``, ``tx_time_seconds[1:0][31:0]``, ``tx_time_nanoseconds[1:0][29:0]``
     - in
     - per port, ``port_time``'s conversion of each ``tx_stamp`` stamp
   * - ``irq_events[3:0]``
     - out
     - one cycle each: [0] a frame stands in the receive window, [1] a receive queue overflowed, [2] a timestamp was stored, [3] a send was refused

MDIO
~~~~

``mdio_master`` runs one IEEE 802.3 clause 22 master per PHY, each on its
own pins, from the core clock. A command written to ``MDIO_COMMAND`` sends
one 64-bit frame and sets busy until it ends. The registers are listed
under MDIO in ``interface.rst``.

.. list-table:: Frame, bit 0 first
   :header-rows: 1

   * - Bits
     - Field
     - Read
     - Write
   * - 0–31
     - preamble
     - 1, driven
     - 1, driven
   * - 32–33
     - start
     - 0 1, driven
     - 0 1, driven
   * - 34–35
     - op
     - 1 0, driven
     - 0 1, driven
   * - 36–40
     - PHY address, MSB first
     - driven
     - driven
   * - 41–45
     - register address, MSB first
     - driven
     - driven
   * - 46–47
     - turnaround
     - released, then taken from the PHY
     - 1 0, driven
   * - 48–63
     - data, MSB first
     - taken from the PHY
     - driven

Each bit lasts 24 core cycles (480 ns, MDC 2.083 MHz). MDC is low for the
first 12 cycles of a bit and high for the last 12, and stays low between
frames. The master changes ``mdio_o`` and ``mdio_oe`` only in the cycle in
which MDC falls, or at the start of bit 0, so a driven bit is stable 240 ns
before and after its MDC rising edge, less the skew between the two pins.
``mdio_oe`` is high from the start of bit 0 to the end of bit 63 for a
write, and to the end of bit 45 for a read. Bit 0 starts in the cycle after
the command write, the first MDC rise is 12 cycles later, and busy falls
1,536 cycles after bit 0 starts, with MDC low and ``mdio_oe`` low.

In a read, ``mdio_i`` passes through a two-flop synchronizer, and the value
the synchronizer holds in the cycle that raises MDC is taken as the bit.
That is the pin as it stood two core cycles (40 ns) before the rising edge.
The PHY drives each bit at most 300 ns after the previous rising edge, so
140 ns remain. The second turnaround bit must be 0. A 1 there means no PHY
answered, which sets the no-response flag, and the data are still taken.

A core reset stops a frame at once with MDC low and ``mdio_oe`` low. The
PHY finds the start of the next frame from its preamble.

Trace capture and HyperRAM
--------------------------

The trace records every frame that one port sends, whatever its class, in
the 64 Mbit HyperRAM, so that the host can read back what went onto the
wire. ``trace_capture`` taps the words that the port's egress gate hands to
its transmit bridge, puts a 16-byte header in front of each frame and
passes the record stream through a ``cdc_fifo`` to ``hyperram_ctrl``, which
writes it into the memory in bursts of 256 bytes. The host arms and stops
the capture, and reads the memory back through a fetch buffer in the core.
``trace_unit`` holds both, the crossings and the register block, and is the
module that ``aoip_core`` instantiates. The registers are in
``interface.rst`` (Trace capture).

.. list-table:: ``trace_unit`` ports
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``clk_core``, ``rst_core_n``, ``clk_hram``, ``clk_hram90``, ``rst_hram_n``
     - in
     - clocks and the two domain resets
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ready``, ``reg_rdata``
     - in, in, in, in, out, out
     - register bus (Host interface). Only ``reg_addr[7:0]`` is decoded, and unlisted addresses read as zero
   * - ``tap_valid[1:0]``, ``tap_ready[1:0]``, ``tap_word[1:0]``
     - in
     - per port, the ``in_valid``, ``in_ready`` and ``in_word`` (``tx_word_t``) of its ``tx_bridge``
   * - ``tap_frame_start[1:0]``, ``tap_frame_class[1:0][1:0]``
     - in
     - per port, the gate's ``out_frame_start`` and ``out_frame_class``
   * - ``wc_seconds[47:0]``, ``wc_nanoseconds[29:0]``
     - in
     - wallclock of the timebase
   * - ``irq_events[2:0]``
     - out
     - one-cycle events (interface.rst, Trace capture)
   * - ``hr_ck``, ``hr_ck_n``, ``hr_cs_n``, ``hr_reset_n``
     - out
     - HyperRAM pins
   * - ``hr_rwds_o``, ``hr_rwds_oe``, ``hr_rwds_i``
     - out, out, in
     - RWDS, the tri-state is in ``aoip_top``
   * - ``hr_dq_o[7:0]``, ``hr_dq_oe``, ``hr_dq_i[7:0]``
     - out, out, in
     - DQ, likewise

``POWER_UP_CYCLES`` is the only parameter (see Initialisation). The
modules inside ``trace_unit`` are not an interface that the testbenches
rely on.

Capture
~~~~~~~

``TRACE_PORT`` selects the port. The tap sees every word that the bridge
of that port accepts (``in_valid && in_ready``) and the gate's
``out_frame_start`` and ``out_frame_class``. The class given with
``out_frame_start`` belongs to the next frame whose first word is accepted
in that cycle or later. ARM starts a capture with the next first word, so
a frame already under way is not recorded. STOP ends it at once, and a
frame that has not ended by then is not recorded either.

The frame bytes are those the bridge carries, from the byte at the lane of
the first word to the byte at the lane of the last word. Audio frames start
at lane 2, so their bytes are shifted to start the record data at a word
boundary. The FCS and the preamble are not in the stream and are not
recorded. A first word while a frame is still open cuts the open frame,
which is dropped.

Records
~~~~~~~

The trace is a sequence of 32-bit words, written into the memory from word
0 in the order they are produced. Byte ``k`` of a word is bits ``31 - 8k``
to ``24 - 8k``, as everywhere in the core. Multi-byte fields are
big-endian.

.. list-table:: Record header
   :header-rows: 1

   * - Bytes
     - Frame record
     - Gap record
   * - 0
     - type 0x01
     - type 0x02
   * - 1
     - [7:6] class (0 audio, 1 PTP, 2 host, 3 transit), [5] port, [4:0] zero
     - class and port of the first dropped frame
   * - 2–3
     - frame length ``L`` in bytes, FCS excluded
     - frames dropped since the previous record, saturating at 65,535
   * - 4–7
     - record number
     - record number
   * - 8–11
     - wire start, wallclock seconds, low 32 bits
     - wallclock seconds of the first drop, low 32 bits
   * - 12–15
     - wire start, nanoseconds in bits 29:0, bits 31:30 zero
     - nanoseconds of the first drop

A frame record continues with the frame's bytes in ``ceil(L / 4)`` words,
the last one padded with zero bytes, so it takes ``16 + 4 ceil(L / 4)``
bytes. A gap record has no data. Record numbers count every record of the
capture from 0. A word that is zero where a header is expected is padding
and is skipped. Padding only follows the last record of a capture, up to
the next multiple of 256 bytes.

A gap record is written ahead of the next record after one or more frames
were dropped, and at the end of a capture if drops are still unreported.
Its time is the wallclock in the core cycle in which the first of those
frames was given up, without the wire estimate below: the cycle of the
word that found the ring full, the cycle after the last word when the
descriptor queue was full, or the cycle of the first word that cut the
frame.

Wire start time
~~~~~~~~~~~~~~~

The header carries an estimate of the time at which the frame's first
preamble byte leaves the RGMII pins, in wallclock time. The tap follows the
port's line in units of 4 ns, whether or not a capture is armed, with a
signed count ``line_free`` that saturates at -32,768 and +32,767 and starts
at -32,768 after reset:

* every core cycle, ``line_free`` goes down by 5;
* in the cycle in which a frame becomes ready, which is the transfer of its
  16th word, or of its last word if it has fewer, the frame's offset is
  ``offset = max(line_free, lead)`` and ``line_free`` takes that value
  before the decrement. ``lead`` is 19 for every frame;
* in the cycle of its last word, ``line_free`` goes up by ``2 (L + 24)``,
  the frame, its preamble, FCS and gap at 8 ns a byte.

The wire start is the wallclock of the ready cycle plus ``4 × offset`` ns,
with the nanoseconds carried into the seconds. It must be within -10.7 and
+13.3 ns of the TXC rising edge of the first preamble byte.

The rule follows the transmit bridge and the MAC. The MAC starts a frame
when the bridge holds 16 of its words or its end, and keeps 12 idle bytes
between frames. The 16th word crosses with the FIFO's write pointer, and
the first preamble byte is at the pins 50 to 58 ns after the core edge that
ends the ready cycle: up to 8 ns to the first tx edge, which takes the
pointer into the synchronizer, five tx cycles through the third flop, the
count decode, the MAC's start and its byte register, one through
``ddr_out``, and the 2 ns of ``clk_tx90``. The wallclock of the ready cycle
is the time of the edge that starts it, so a lead of 76 ns is between 2 ns
early and 6 ns late.

The count of end marks is loaded at the same write edge as the pointer,
crosses through three flops as well and is decoded in a register like the
word count. A frame of fewer than 16 words therefore starts as long after
its last word as a longer frame after its 16th, and one lead serves both.
Among frames of 60 bytes or more, only a 60-byte frame at lane 0 (15 words)
is that short. A frame that waits for the gap of the frame before it is
timed from that frame's estimate and keeps its error. The estimate is
therefore exact in core cycles, and its error is the phase of the tx clock
against the core edge that launched the pointer or the count, one tx
period wide for every length and spacing.

``tb_wire_start`` (``make test-mac``) runs ``tx_bridge``, ``mac_tx`` and
``trace_capture`` with the core and tx clocks at their exact ratio and
compares every record with the pins. It sends 4,640 frames of 60 to 1,514
bytes at every lane and at sixteen tx phases 0.5 ns apart: back to back,
spaced so that each becomes ready near the end of the previous gap, alone
on an idle line, and with egress stalls (``runs/trace_wire_start.md``).

.. list-table:: Wire start error at the pins, ``tb_wire_start``
   :header-rows: 1

   * - Rule and build
     - Fewer than 16 words
     - 16 words or more
     - Outside the limits
   * - lead 17 for every frame
     - -22.0 to +5.5 ns
     - -22.0 to +5.5 ns
     - 798 of 4,640
   * - lead 17, or 22 for fewer than 16 words
     - -2.0 to +5.5 ns
     - -2.0 to +5.5 ns
     - 0 of 4,640
   * - the same, ``-DAOIP_METASTABLE``, seeds 1 to 3
     - -2.5 to +5.5 ns
     - -2.5 to +5.5 ns
     - 0 of 4,640
   * - lead 19 for every frame, pointer and marks through three flops (b8d9acc)
     - -2.0 to +5.5 ns
     - -2.0 to +5.5 ns
     - 0 of 4,640

With a lead of 17 for every frame, the short frames that the bridge
started by their end were up to 22 ns early, and the frames sent back to
back behind them kept that error. In the top-level cases the core and tx
clocks come from one PLL at a fixed phase, so every record is 2 ns early or
2 ns late (``runs/trace_wire_start.md``).

Staging
~~~~~~~

The header needs the frame's length, so a frame is held until its last
word. Frame words go into a staging ring of 1,024 words in two
``ram_sdp_512x36`` blocks. When the last word arrives, a descriptor (type,
class, port, length, time) enters a queue of 16 descriptors. A copier
takes the descriptors in order and sends the four header words, then the
frame words from the ring, into the crossing, at most one word a cycle.
Gap records are descriptors of their own.

A frame is dropped when the ring has no room for one of its words, when
the descriptor queue is full at its last word (a pending gap record needs
a second place), or when it is cut. Dropped frames are counted in
``TRACE_DROPPED``, set ``OVERFLOW`` and lead to a gap record. Drops are
never silent.

The memory holds ``2^21`` words. A frame whose record, with a pending gap
record, would pass the end of the memory ends the capture: it is not
recorded and not counted as dropped, and ``FULL`` is set. After STOP or
FULL the copier sends what is queued, then zero words up to a multiple of
64 words. ``RUNNING`` falls once the memory holds every word of the
capture, so ``TRACE_WRITE_POINTER`` is then final.

The unit uses three ``ram_sdp_512x36`` blocks, two for the ring and one
for the fetch buffer, and distributed RAM for the descriptor queue, the
trace crossing and the controller's read block.

HyperRAM device
~~~~~~~~~~~~~~~

The part is a 64 Mbit HyperRAM at 1.8 V with a differential clock
(S27KS0641 class). Its interface follows the HyperBus Specification,
section 3 (HyperBus Protocol). The copy of the S27KL0641/S27KS0641
HyperRAM Self-Refresh DRAM datasheet (Cypress) that could be read here
holds only its first section (Distinctive Characteristics, Performance
Summary), so only the figures marked read below are from it. Every other
figure is assumed, with the value this specification used before, and must
be checked against the datasheet's Configuration Register 0 and AC
Characteristics sections before a board is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
     - Use here
   * - maximum CK at 1.8 V
     - 166 MHz
     - read, Performance Summary
     - 100 MHz writes, 25 MHz reads
   * - ``tACC``, access time at 166 MHz
     - 36 ns at most
     - read, Performance Summary
     - initial latency below
   * - CS# access time to the first word at 166 MHz, without refresh latency
     - 56 ns at most
     - read, Performance Summary
     -
   * - initial latency codes, CR0[7:4]
     - 1110 3 clocks, 1111 4, 0000 5, 0001 6
     - assumed (before: 4 clocks up to 100 MHz)
     - 0001, 6 clocks
   * - fixed latency
     - CR0[3] = 1
     - assumed
     - every memory access takes ``2 L = 12`` latency clocks
   * - ``tCSM``, CS# low at most
     - 4 µs
     - assumed
     - longest burst 1.85 µs
   * - ``tRWR``, CS# high between transactions
     - 40 ns
     - assumed
     - 5 cycles, 50 ns
   * - ``tCSS``, CS# low to first CK rise
     - 3 ns
     - assumed
     - 12.5 ns less the pin delays (I/O timing)
   * - ``tRP``, RESET# low
     - 200 ns
     - assumed
     - 200 ns
   * - ``tVCS``, power-up to first access
     - 150 µs
     - assumed
     - 150 µs after every RESET# release
   * - ``tCKD``, CK edge to DQ valid
     - 1 to 7 ns
     - assumed
     - read sampling budget

Latency 4 and a ``tRWR`` of 4 cycles both sit exactly at their limits at 100
MHz, so a crystal at +100 ppm (``clk_hram`` period 9.999 ns) breaks both on
paper. We therefore use latency 6 and 5 cycles of ``tRWR``. Six clocks take
60 ns at 100 MHz, against the 36 ns of ``tACC`` that were read, and the code
is the one for the part's full 166 MHz. Five cycles of CS# high give 50 ns
against 40 ns. The cost is four latency clocks a write burst, one cycle of
recovery and 16 cycles a read burst at 25 MHz, which Rates and capacity
counts. Note that the arithmetic also holds for latency 4 in terms of the
figure read: 4 clocks are 39.996 ns at +100 ppm against a ``tACC`` of 36 ns,
so only the code's frequency label of 100 MHz is crossed. We still take the
margin, because the latency table itself was not read.

A later search of the stored documentation found again only the first
section of the S27KL0641/S27KS0641 data sheet and the first page of the
later S27KL0642/S27KS0642 data sheet, so every figure marked assumed above
stays assumed. No shortfall against the data sheet can be stated. Note
that ``tRP`` and ``tVCS`` are used at exactly their assumed values, so a
larger value in the data sheet would be a shortfall.

CR0 is 0x8F1F: normal operation, default drive strength,
reserved bits one, latency 6, fixed latency, legacy wrapped bursts of 32
bytes (not used).

The controller never looks at RWDS during the command, because with fixed
latency every memory access has the doubled latency whether or not the
device refreshes in it. Refresh is left to the device, which refreshes
while CS# is high and inside the latency of each access. No burst holds
CS# low for more than 1.85 µs, so refresh is never starved.

A HyperRAM word is 16 bits. Trace word ``w`` is stored at HyperRAM word
addresses ``2w`` (bytes 0 and 1) and ``2w + 1`` (bytes 2 and 3). The
first byte of a HyperRAM word is its bits 15:8 and is transferred on the
rising CK edge, the second on the falling edge, so the trace bytes leave
in stream order.

Command and address
~~~~~~~~~~~~~~~~~~~

Each transaction starts with three command-address words ``CA[47:0]``,
bits 47:40 on the first rising CK edge down to bits 7:0 on the third
falling edge. For a word address ``A``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Memory write
     - Memory read
     - CR0 write
   * - 47 (R/W#)
     - 0
     - 1
     - 0
   * - 46 (address space)
     - 0
     - 0
     - 1
   * - 45 (burst type)
     - 1, linear
     - 1, linear
     - 1
   * - 44:16
     - ``A[31:3]``
     - ``A[31:3]``
     - 0x0000_0100
   * - 15:3
     - 0
     - 0
     - 0
   * - 2:0
     - ``A[2:0]``
     - ``A[2:0]``
     - 0
   * - whole CA
     - 0x2000_0000_0000 + ``A[21:3]`` × 2^16
     - 0xA000_0000_0000 + ``A[21:3]`` × 2^16
     - 0x6000_0100_0000

Write burst ``b`` (0 to 32,767) carries trace words ``64b`` to ``64b +
63``, HyperRAM words ``128b`` to ``128b + 127``, so ``A = 128b`` and
``A[2:0] = 0``. A read of 16 trace words from the aligned trace address
``r`` uses ``A = 2r``.

Initialisation
~~~~~~~~~~~~~~

While ``rst_hram_n`` is low the pins are idle: CS# high, CK low, CK# high,
DQ and RWDS not driven, RESET# low. After the release RESET# stays low for
20 cycles (200 ns), then rises. ``POWER_UP_CYCLES`` (15,000, 150 µs; a
parameter of ``trace_unit`` that testbenches may shorten) later the
controller writes CR0 = 0x8F1F (HyperRAM device). The register write has
no latency: its data word (0x8F on the rising, 0x1F on the falling edge)
follows on the fourth clock. CS# then stays high for 5 cycles, as after
every transaction, and the controller reports ready.

Pin timing
~~~~~~~~~~

The controller runs at ``clk_hram`` (100 MHz). DQ and RWDS go through
``ddr_out`` on ``clk_hram``, so a value changes at the start of a cycle
(rising-edge value) and at its middle (falling-edge value). CK and CK# go
through ``ddr_out`` on ``clk_hram90``, so CK rises 2.5 ns into a cycle and
falls 7.5 ns into it, in the middle of each DQ byte. CS#, RESET# and the
output enables are flops of ``clk_hram`` and change at the start of a
cycle. CS# comes from a fabric flop so that a reset takes it high at once.
Its longer output delay only adds to the 2.5 ns between the last CK fall
and CS# high, and takes from the 12.5 ns before the first CK rise.

In the schedules below cycle ``P0`` is the cycle in which CS# goes low,
and ``Pn`` the ``n``-th cycle after it, as seen at the pins. Clocks are
numbered from 1, and clock 1 carries ``CA[47:32]``.

.. list-table:: Write burst at 100 MHz
   :header-rows: 1

   * - Cycles
     - Pins
   * - ``P0``
     - CS# low, CK low, DQ driven with ``CA[47:40]``
   * - ``P1``–``P3``
     - clocks 1 to 3, command and address on DQ
   * - ``P4``–``P14``
     - latency clocks. The latency count starts with clock 3, so clocks 3 to 14 are the ``2 L`` latency clocks. RWDS driven low from ``P13``
   * - ``P15``–``P142``
     - clocks 15 to 142, 256 data bytes. RWDS low (write), or high for a byte whose word the crossing could not deliver
   * - ``P143``
     - CS# high, CK low, DQ and RWDS released
   * - ``P143``–``P147``
     - CS# high for at least 5 cycles (``tRWR``)

CS# is low for 1.43 µs and a burst takes 148 cycles.

The CR0 write has ``P0`` as above, the command on ``P1``–``P3``, the data
word on ``P4`` (clock 4), CS# high from ``P5`` for at least 5 cycles, and
RWDS is not driven.

Reads run at CK = 25 MHz, one CK period in four ``clk_hram`` cycles, so
that DQ can be sampled by ``clk_hram`` without the RWDS strobe. Clock
``n`` is high in ``P(4n - 3)`` and ``P(4n - 2)`` and low in ``P(4n - 1)``
and ``P(4n)``. A command byte is driven for two cycles, from the cycle
before its CK edge.

.. list-table:: Read burst at 25 MHz
   :header-rows: 1

   * - Cycles
     - Pins
   * - ``P0``
     - CS# low, CK low, DQ driven with ``CA[47:40]``
   * - ``P0``–``P11``
     - clocks 1 to 3, command and address on DQ. DQ is released from ``P12``
   * - ``P13``–``P56``
     - clocks 4 to 14. With clock 3 they are the ``2 L`` latency clocks
   * - ``P57``–``P184``
     - clocks 15 to 46, 64 data bytes driven by the device
   * - ``P185``
     - CS# high, CK low
   * - ``P185``–``P189``
     - CS# high for at least 5 cycles, while the last byte passes the input register

The byte of the rising edge of clock ``n`` is taken by the DQ input
register (``ddr_in``) on the ``clk_hram`` edge that starts ``P(4n - 1)``,
20 ns after the edge that launched CK, and the byte of its falling edge on
the edge that starts ``P(4n + 1)``. CS# is low for 1.85 µs. With the
assumed figures below, DQ is valid 16 ns after the launching edge at the
latest and holds until 26 ns at the earliest, which leaves 4 ns of setup
and 6 ns of hold around the sampling edge. The I/O and board figures are
assumed, not measured.

.. list-table:: Read sampling budget (ns after the launching ``clk_hram`` edge)
   :header-rows: 1

   * - Step
     - Latest valid
     - Earliest change
   * - CK at the ``ddr_out`` (90°)
     - 2.5
     - 22.5 (next edge)
   * - ``ddr_out`` to pin (assumed 1 to 4)
     - 6.5
     - 23.5
   * - board, each way (assumed 0.5 and 0)
     - 7.0
     - 23.5
   * - ``tCKD`` (1 to 7)
     - 14.0
     - 24.5
   * - board, pin to ``ddr_in`` (assumed 0.5 to 2)
     - 16.0
     - 26.0
   * - sampling edge
     - 20.0
     - 20.0

Between bursts the controller goes back to idle, so writes and reads
interleave at burst granularity. A write burst starts when the crossing
holds 64 words. A read burst starts when no write burst can start and the
core reports that less than 64 words of completed records wait in the ring
(``urgent`` below), so a read delays the trace by one read burst at most.

Read-back
~~~~~~~~~

A fetch copies up to 256 trace words from ``TRACE_READ_ADDR`` (a multiple
of 16) into a 256-word buffer in the core, which the host reads through a
window of 128 words with a page bit. The request crosses to the
controller, which reads ``ceil(count / 16)`` bursts of 16 words and sends
the first ``count`` words back one at a time. Buffer word ``i`` is trace
word ``TRACE_READ_ADDR + i``. Addresses wrap at ``2^21`` words. Reading
the window or any register has no side effect, because the SPI bridge
reads ahead.

Rates and capacity
~~~~~~~~~~~~~~~~~~

The figures below are those of latency 6 and 5 cycles of ``tRWR`` (HyperRAM
device). The controller at 6d1c8b0, with latency 4 and 4 cycles, gave 143
cycles a write burst and 174 a read burst.

* A frame of ``L`` bytes (60 to 1518, FCS excluded) takes ``L + 24`` bytes
  of wire time (preamble and SFD 8, FCS 4, gap 12) and ``16 + 4 ceil(L /
  4) ≤ L + 19`` bytes of trace. The trace therefore never exceeds the line
  rate of 125 MB/s, and at 60-byte frames it is 76 of 84, 113 MB/s.
* The memory holds 8 MiB, 8,388,608 bytes, which is 67.1 ms at 125 MB/s
  and 74.2 ms at line rate with 60-byte frames, against the 50 ms
  required. The latency does not change this.
* A write burst moves 256 bytes in 148 cycles (CS# setup 1, CA 3 clocks,
  latency 12 with clock 3 counted in both, data 128, recovery 5): 1.48 µs,
  173 MB/s, 1.38 times the highest trace rate. CS# is low for 143 cycles
  (1.43 µs). The copier fills the crossing at up to 200 MB/s.
* A read burst at 25 MHz holds the bus for 190 cycles (1.90 µs): CS# setup
  1, CA on clocks 1 to 3 in 12 cycles, latency clocks 4 to 14 in 44, 32 data
  clocks in 128, then CS# high for 5 cycles while the last byte passes the
  input register. CS# is low for 185 cycles (1.85 µs). In that time the
  trace grows by at most 238 bytes (60 words), and the write surplus of
  48 MB/s works it off in about 5 µs. The ring holds at most the frame
  under way (380 words for 1,518 bytes), less than 64 words of completed
  records when the read starts, and 60 words during the read, plus 32
  words that the bridge can take ahead of the wire: 536 of 1,024 words.
* A fetch of 256 words takes 16 read bursts and 256 transfers of at least
  16 ``clk_hram`` cycles, about 71 µs with no capture running. Reading 8
  MiB over SPI at 8 MHz takes about 8.4 s.

So the 50 ms of one port's egress, the write rate against the worst egress
rate and the host's reads all still hold with the slower settings.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - core
     - hram
     - trace words, the first of a capture marked
     - ``cdc_fifo``, 32 bits, 64 words
   * - core
     - hram
     - fetch request (address, count)
     - ``cdc_handshake``, one request until the fetch ends
   * - core
     - hram
     - ``urgent``: 64 or more words of completed records wait
     - ``sync_bit``, a level used only to order reads behind writes
   * - hram
     - core
     - fetch data, one word per transfer
     - ``cdc_handshake``, transfers at least 16 ``clk_hram`` cycles apart
   * - hram
     - core
     - status: ready, capture count, bursts written
     - ``cdc_handshake``, sent on change, at least 16 ``clk_hram`` cycles apart
   * - ``clk_hram``
     - ``clk_hram90``
     - CK levels for the two halves of the next clock
     - flop on the falling edge of ``clk_hram90`` (7.5 ns after the launch), then ``ddr_out``

``cdc_handshake`` has no acknowledge, so its source must not send again
before the destination has taken the previous transfer. The destination
takes a transfer within four core cycles (80 ns) of the toggle, and 16
``clk_hram`` cycles (160 ns) between transfers keep every one. The CK
levels cross between two outputs of one PLL with a fixed phase, so the
path has 7.5 ns. nextpnr does not time it, and it is listed here as the
one timing exception of the unit.

The status carries a 4-bit capture count. The controller counts the
marked first words it has seen and reports the bursts written since the
last one. The core shows ``TRACE_WRITE_POINTER`` only when the count
matches the captures it started, so a report from the previous capture is
never taken for the new one.

Resets
~~~~~~

* hram alone: RESET#, CS# and the output enables take their idle levels
  at once, CK and CK# at the next edge of ``clk_hram90``. RESET# low
  restarts the device, and its content is taken as lost. The crossings are
  reset as a whole. In the core a capture under way ends: ``ARMED`` and
  ``RUNNING`` fall and ``LOST`` is set. A fetch under way ends with
  ``FETCH_ERROR``. ``READY`` stays low until the device has been
  initialised again, about 150 µs after the release, and ARM and FETCH
  are refused until then.
* core alone: the tap, the ring, the counters and the registers restart
  (``READY`` low, nothing armed). The crossings are reset as a whole. The
  controller masks the rest of a write burst under way, keeps the device
  initialised and reports ready again when the crossings are up. The
  memory keeps its content, but the capture that was under way is not
  known to the core any more.

Stated load
-----------

Per port ``p``, flows ``128 p + i``:

* ``i = 0`` to 15: ``P = 6``, ``C = 8``, offset ``floor(3 i / 8)``,
  channel ``j`` = ``(8 i + j + 128 p) mod 256``.
* ``i = 16`` to 127, ``k = i - 16``: ``P = 48``, ``C = 4``, offset
  ``floor(3 k / 7)``, channel ``j`` = ``(4 k + j + 64 + 128 p) mod 256``.

In the one-bank variant every channel above is taken modulo 16, so every
flow reads bank 0.

Other fields: ``dst_mac`` 01:00:5e:40:``p``:``i``, ``dst_ip``
239.64.``p``.``i``, UDP ports 5004 and 5004, ``ssrc`` 0x4D41_0000 + flow,
``payload_type`` 97, ``dscp`` 46, ``ttl`` 16, ``initial_seq`` ``(flow ×
1021) mod 65536``. ``PORT_MAC`` is 02:00:00:00:00:``p + 1`` and ``PORT_IP``
192.168.10.``p + 1``.

The TDM test pattern sends channel ``c`` at media count ``m`` as

.. code-block:: text

   sample(c, m) = ((c mod 256) << 16) | ((m × 40503) mod 65536)

which exercises every bit and differs between any two channels and any two
samples within 65,536.

Budgets
-------

Worst tick
~~~~~~~~~~

With the stated offsets a port has ``3, 3, 2, 3, 3, 2`` six-sample frames
and ``3, 2, 2`` forty-eight-sample frames due at successive ticks, so on
every third tick (due tick ``T`` with ``T mod 6`` of 0 or 3) both groups
give three frames: ``3 × 654 + 3 × 222 = 2628`` bytes, 21.02 µs on the
wire. Both ports reach it at the same tick. With every flow tagged it is
``3 × 658 + 3 × 226 = 2652`` bytes, 21.22 µs, and the line load rises from
81.3 % to 82.1 %. The second table below is that case: the worst tick's
margin falls to 145.6 cycles (2.91 µs) at the latest hand-over.

The last sample of a packet becomes readable (``written_mc`` reaches it)
between 41 and 8 cycles before the pulse of its due tick. The latest
hand-over has the TDM frame at the 8-cycle slip limit behind its tick: the
last slot reaches the core 0.26 µs before ``D`` (Sample writer) and is
written by ``D`` - 0.15 µs, which we round to 8 whole cycles. The earliest
has the frame 8 audio cycles ahead of its tick, 16 audio cycles (32.6 core
cycles) and one cycle of the crossing sooner, 41 cycles before ``D``. The
first frame of the batch is a 6 × 8 frame gathered ahead, so its first
word follows its last ``C`` reads, checksum and header, ``C`` + 10 cycles
after the sample is readable.

.. list-table:: From ``D``, worst tick, one port (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Step
     - Latest hand-over
     - Earliest hand-over
   * - last sample readable (``written_mc``)
     - ``D`` - 0.16 µs (8.0 cycles)
     - ``D`` - 0.82 µs (41.0 cycles)
   * - first word of the first frame (its last ``C`` reads, checksum and header)
     - ``D`` + 0.20 µs (10.0 cycles)
     - ``D`` - 0.46 µs (23.0 cycles)
   * - line start (egress, bridge, MAC and RGMII pipeline)
     - ``D`` + 1.00 µs (50.0 cycles)
     - ``D`` + 0.34 µs (17.0 cycles)
   * - last payload byte of the sixth frame, back to back
     - ``D`` + 21.90 µs (1094.8 cycles)
     - ``D`` + 21.24 µs (1061.8 cycles)
   * - margin to ``D`` + 25 µs
     - 155.2 (3.10 µs)
     - 188.2 (3.76 µs)

.. list-table:: From ``D``, worst tick, one port, every flow tagged (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Step
     - Latest hand-over
     - Earliest hand-over
   * - last sample readable (``written_mc``)
     - ``D`` - 0.16 µs (8.0 cycles)
     - ``D`` - 0.82 µs (41.0 cycles)
   * - first word of the first frame (its last ``C`` reads, checksum and header)
     - ``D`` + 0.20 µs (10.0 cycles)
     - ``D`` - 0.46 µs (23.0 cycles)
   * - line start (egress, bridge, MAC and RGMII pipeline)
     - ``D`` + 1.00 µs (50.0 cycles)
     - ``D`` + 0.34 µs (17.0 cycles)
   * - last payload byte of the sixth frame, back to back
     - ``D`` + 22.09 µs (1104.4 cycles)
     - ``D`` + 21.43 µs (1071.4 cycles)
   * - margin to ``D`` + 25 µs
     - 145.6 (2.91 µs)
     - 178.6 (3.57 µs)

Both ports' twelve frames meet eight jobs in progress, two an engine, so
four frames of each port are gathered ahead: the three 6 × 8 frames and the
first 48 × 4 frame, which have the earliest latest starts. The fifth and
sixth frames (48 × 4) are dispatched once the first jobs are sealed after
``D``, each to an engine with no other job in progress, and are built in
203 cycles (4.1 µs, 192 reads and 11 cycles for the header and the
hand-over). They are needed 9 µs and 14 µs after the line starts. With
full-size frames pushing the batches, a frame built after ``D`` still has
at least 298 cycles (6.0 µs) of slack (Frame buffers, below).

Two 48 × 8 flows alone on a port (1230 bytes each, 19.7 µs together) are
pre-gathered up to 376 samples each and finish 0.6 µs after ``D``, so the
second frame's last payload byte leaves at about ``D`` + 21 µs.

Sample reads
~~~~~~~~~~~~

The stated load needs ``16 × 8000 × 48 + 112 × 1000 × 192 = 27.6`` million
reads a second per port, 55.3 million in all, 1.1 a cycle. Four engines
offer 4 a cycle. In the one-bank map the bank's two ports give 2 a cycle.

Bank depth
~~~~~~~~~~

A packet's oldest sample is at most ``P + 2 ≤ 50`` ticks old when read, and
its slot is rewritten 128 ticks after it was written. A packet whose
oldest sample is older than ``128 - P - 2`` ticks is dropped at dispatch.

Frame buffers
~~~~~~~~~~~~~

The largest frame is ``54 + 3 × 48 × 8 = 1206`` bytes, 302 words with the
two leading bytes, in a 512-word buffer.

A batch that a non-audio frame has pushed keeps its buffers past the next
tick while the batch after it is gathered ahead. After a full-size frame in
the window before a 2 + 2 batch, a port holds that batch's four frames
while the six frames of the 3 + 3 batch behind it are dispatched. At every
3 + 3 and 3 + 2 tick some frames are built after ``D``, because both ports'
frames meet eight jobs in progress. The table gives what the model of
Windows holds when every 1522-byte frame that fits is sent on both ports,
for the buffers of the earlier design, for smaller pools, for the chosen
one, and for twice the buffers with two and with four jobs in progress an
engine. A late job is one dispatched after the last sample of its packet
was written, and its slack runs from its first word being ready to the
cycle the egress could have taken it.

.. list-table:: Frame buffers and engines with full-size frames at the stated load (generated by ``doc/windows.py``)
   :header-rows: 1

   * - Quota, buffers an engine, in all, jobs in progress an engine
     - Held at most, a port and in all
     - Jobs in progress at most
     - Cycles a head waits for a buffer
     - Late 48 × 4 jobs a port in 3 ticks
     - Longest late 48 × 4 build
     - Smallest slack of a late frame
     - Line idle inside a batch
     - Smallest audio margin, cycles
     - Frames inside the reserve
   * - 4, 2, 8, 2
     - 4, 8
     - 2
     - 158139
     - 4.74
     - 387
     - -133
     - 120.4
     - 0.6 (0.01 µs)
     - 1
   * - 6, 3, 12, 2
     - 6, 12
     - 2
     - 33651
     - 3.00
     - 203
     - 298
     - none
     - 55.0 (1.10 µs)
     - 0
   * - 7, 4, 16, 2
     - 7, 14
     - 2
     - 8064
     - 3.00
     - 203
     - 298
     - none
     - 55.0 (1.10 µs)
     - 0
   * - 8, 4, 16, 2
     - 8, 16
     - 2
     - 0
     - 3.00
     - 203
     - 298
     - none
     - 55.0 (1.10 µs)
     - 0
   * - 16, 8, 32, 2
     - 8, 16
     - 2
     - 0
     - 3.00
     - 203
     - 298
     - none
     - 55.0 (1.10 µs)
     - 0
   * - 16, 8, 32, 4
     - 10, 20
     - 3
     - 0
     - 0.00
     - none
     - none
     - none
     - 55.0 (1.10 µs)
     - 0

With two jobs in progress an engine no port holds more than eight buffers,
even with 32 to hold, and with ``PORT_QUOTA`` of 8 and four buffers an
engine, 16 in all, no head waits for a buffer while an engine could take
its job. A quota of 7 or 6 still meets every deadline in the model, but its
frames then wait for buffers, and the time they arrive at the egress
depends on the build pace again. Three jobs in progress an engine would
gather every frame ahead and hold up to ten buffers a port, at the cost of
a third gather context in every engine, and the frames built after ``D`` do
not need it. The 16 buffers take 8 blocks more than before (Block RAM).

The first row has the buffers of the earlier design under the gate of
Egress gate and queues, and it shows the failure of
``runs/transit_gate.md`` (gate of c9838ee, on the tree that became 99267bc)
at its cause. There two audio frames of port 1 left their last payload
bytes at ``D`` + 25.150 and 25.330 µs. That gate started transit frames in
the gaps inside a batch, so a 2 + 2 batch due at tick 605 began 147 cycles
late behind a 1024-byte transit frame, and two more transit frames went
between its frames. The batch then held all four of the port's buffers past
tick 606, and the first 48 × 4 frame of tick 606 was dispatched after its
due tick. Its engine held an older job that could still read, and
``engine_gather`` issues the older job's reads whenever both can proceed,
so the frame took 389 cycles to build instead of 203. The line sat idle for
about 135 cycles inside the batch after the reserve had been spent. The
line time was there, and the buffers and the build pace were not. In the
model the same mechanism leaves a late frame 133 cycles behind the egress,
the line idle for 120.4 cycles inside a batch and a margin of 0.6 cycles,
inside the reserve.

Block RAM
~~~~~~~~~

The chip at e4d8593 used 129 of the 208 blocks
(``runs/pnr_complete_e4d8593.md``). The per-unit counts below are those of
the memory tables of this specification, which add up to that figure.
The 16 frame buffers add 8 blocks and the 37-bit sequence state one, so
the chip needs 138 blocks. That is 8 more than the requirements' estimate
of 130, because the buffers that let full-size frames through beneath the
stated load are twice the plan's, and it leaves 70 of the device's blocks
free. The 138 are counted from the tables and have not yet been seen in a
synthesis report.

.. list-table:: Blocks of 18 kbit by unit
   :header-rows: 1

   * - Unit
     - Requirements' estimate
     - At e4d8593
     - With 16 frame buffers
   * - RGMII MACs, timestamps, speed bridges
     - 8
     - 0
     - 0
   * - Switch core (transit and host receive queues, learning table)
     - 28
     - 23
     - 23
   * - Sample banks
     - 48
     - 48
     - 48
   * - Scheduler (flow tables, calendar, port queues, sequence state)
     - 28
     - 39
     - 40
   * - Packet engines (frame buffers)
     - 8
     - 8
     - 16
   * - Wallclock, NCO, PPS
     - 2
     - 0
     - 0
   * - Host frames and trace capture
     - 8
     - 11
     - 11
   * - Total, of 208
     - 130
     - 129
     - 138

Per-flow VLAN tags and priority add 10 blocks: 8 for the high-class
transit queues, 1 for the membership table and 1 for the eleventh shadow
word of the flow table. The switch core then takes 32 blocks and the
scheduler 41, and the chip 148. The route of release 1.1 (80ecbe0) packs
148 of 208 EBR and 66,975 of 83,640 LUT4 sites, against 138 EBR and 62,608
LUT4 for release 1.0 (c23d34a). The plan estimated about 11 blocks and
1,500 LUTs for the change. The blocks agree, while the LUT4 count grew by
4,367, about three times the estimate; 58 of them come from the egress
gate's and the receive counters' mends of 80ecbe0, the rest from the VLAN
change (66,917 in a pack of its working tree before the commit).
Synthesized out of context on that working tree, the units grew as
follows:

.. list-table:: Growth by unit for VLAN tags and priority, out of context (working tree of the VLAN change)
   :header-rows: 1

   * - Unit
     - Instances
     - LUT4 each (nextpnr count)
     - EBR each
   * - ``switch_core``
     - 1
     - +2,684
     - +9
   * - ``egress_gate``
     - 2
     - +693
     - 0
   * - ``packet_engine``
     - 4
     - +223
     - 0
   * - ``scheduler``
     - 1
     - +168
     - +1

These add up to 5,130 LUT4, more than the 4,309 by which the full pack
grew. The difference between the two counts has not been analysed. Over
half of the growth is in the switch core. The design is neither padded nor
cut to meet the estimate.

Scheduler
~~~~~~~~~

The scan bound and the host wait are derived in Flow pipeline. An
activation takes the sequence memory ahead of starts, discards and
dispatches, so a commit that activates all 128 flows of one port holds the
other port's dispatches back by up to 128 cycles (2.6 µs).

A job whose samples are all written when it is handed over is built in ``N
+ 11`` cycles on an engine where no older job can read, 203 cycles for 48 ×
4, and in up to 395 behind an older 48 × 4 job, because ``engine_gather``
issues the older job's reads whenever both can proceed. The dispatcher's
choice by jobs in progress puts every such job of the stated load on an
engine of its own in the default channel map, and all are built in 203
cycles (Frame buffers). In the one-bank map the per-port grant gives a
port's two late jobs one bank port between them, so the younger waits and
takes up to 387 cycles. When dispatch opens only at the 863-cycle bound a
late job can meet a job still gathering ahead on its engine and takes up to
379. The slack of a late frame stays at 298 cycles (6.0 µs) in every case
of the table of trims, phases, maps and dispatch times under Windows, and
the activation stall of 128 cycles fits inside it with 170 left. The
look-ahead figures lag by the same stall at most, and only while a start or
discard waits, so they are then too high.

**Link loss.** A port whose link goes down can hold up to 256 queue
entries, 128 at the stated load. They are dropped at one per four cycles
while the other port has no eligible head, 512 cycles (10.2 µs) for 128
entries and 1,024 cycles (20.5 µs) for 256. The other port's head goes
first whenever both are eligible, so a drop delays one of its dispatches
only when the drop was chosen before that head became eligible, and then
by at most 3 cycles. Its ``k``-th dispatch after the loss is at most ``3k``
cycles later than with the down port's queue empty. A batch of the stated
load has at most six frames, so the drops delay its last dispatch by at
most 18 cycles. With the activation stall of 128 cycles that is 146 cycles
of the 298 cycles of slack of a late frame, leaving 152. Before this rule
the entries were dispatched, built and discarded, and a worst case worked
by hand delayed the other port by up to 7.7 µs.

I/O timing
----------

Every external interface is budgeted below from the launching clock edge to
the capturing one. The routed part of each path, from the pad to the first
flop or from the last flop to the pad, is nextpnr's arrival in its detailed
timing report of the committed seed's route of release 1.1, seed 3 of
80ecbe0's RTL (``runs/release_80ecbe0.md``, report written by the routing
run). The pad
buffers and the DDR
cells, which nextpnr leaves out of those arrivals, are the Trellis timing
database's figures for speed 8 and the pin's I/O type. ``flow/io_budget.py``
extracts the arrivals, adds these figures and prints the tables, so they can
be made again for the release route:

.. code-block:: text

   python3 flow/io_budget.py --routed <route>/routed.json --report <out>/report.json \
     --lpf constraints/aoip.lpf --run "<commit> seed <n>"

With ``--routed`` and no report yet, the script writes the report itself
with ``nextpnr-ecp5 --no-pack --no-place --detailed-timing-report`` and
refuses one whose reload routed any arc. It fails on a port with no routed
path and returns status 3 when a margin is negative. Every figure of the
PHYs, codecs, host, HyperRAM and board is assumed and named so in the
Source column. nextpnr does not model the global clock trees, so the clock
insertion of each clock is taken as equal at launch and capture inside the
chip, and the skew between two clocks of one interface is an assumed figure.

The PHYs run RGMII 2.0 with integrated delay split this way:

* Transmit: the chip adds the 2 ns. TXC leaves from ``clk_tx90``, a quarter
  period after the data, so the PHY's own TX delay must be off.
* Receive: the PHY adds the 2 ns, so its RX delay must be on and RXC is
  centred in the data at our pins. ``rgmii_rx`` delays RXD and RX_CTL in
  their input cells by ``DELAY_STEPS`` = 39 taps, the count that
  ``DEL_MODE`` ``SCLK_CENTERED`` selects in nextpnr for a centred input
  clocked from a PCLK pin, so that the data reach the IDDRs about as late
  as RXC does through its PCLK pin and the primary clock network.

.. list-table:: Worst margins (80ecbe0 seed 3)
   :header-rows: 1

   * - Interface
     - Worst margin
     - Assumed figures it rests on
   * - RGMII transmit, both ports
     - 0.47 ns at our pins, 0.57 ns at the PHY
     - clock tree skew 0.3 ns, board skew 0.1 ns
   * - RGMII receive, both ports
     - setup -0.03 ns, hold -0.77 ns, not met (39 taps)
     - RXC insertion 1.0 to 3.0 ns, delay step 25 ps, board skew 0.1 ns
   * - SPI
     - 2.50 ns of the 7 ns for SCLK in and MISO out, 29.50 ns at the host, 9.63 ns of MOSI setup and hold
     - host setup 10 ns and hold 5 ns, board 0 to 0.5 ns each way, ``clk_core`` duty cycle 50 %
   * - MDIO, both ports
     - 44.55 ns (read hold)
     - board, the PHY delay of 0 to 300 ns
   * - HyperRAM
     - 0.80 ns (write setup and hold against tIS, tIH)
     - tIS and tIH 1 ns, clock tree skew 0.3 ns, tCSS, tCSH, tCKD
   * - TDM, 32 lanes
     - 10.74 ns (SDATA setup)
     - codec BCLK to SDATA 0 to 20 ns, FS setup and hold 10 ns, board
   * - 48 kHz reference, PPS
     - no clocked capture
     - none

The receive capture is the centred interface of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note (section 2, External Interface
Description), which balances the clock and data delays to the first flop
to keep the setup and hold that the pins already have. RXC enters on a
PCLK pin, and ``io_delay`` on each RXD and RX_CTL pin is a ``DELAYG`` with
39 taps. The generic body of ``io_delay`` passes the data through, so
simulation sees no delay. nextpnr leaves the delay line out of its
pad-to-IDDR arrival, so ``flow/io_budget.py`` reads the taps from
``DELAY.DEL_VALUE`` of each pin's I/O logic in the routed netlist and fails
when a receive pin has none.

The receive budget is still not met on paper. With the 39 taps at an
assumed 25 ps (0.98 ns) and the assumed RXC insertion of 1.0 to 3.0 ns,
the routed data paths of 80ecbe0 seed 3 give a setup margin of -0.03 ns
and a hold margin of -0.77 ns. The insertion range alone, 2.0 ns wide, is wider than
the whole window that the PHY leaves after board skew, the IDDR's setup
and hold and the spreads of the data and RXC pad paths (2.0 - 0.2 - 0.5 -
0.05 - 0.05 = 1.20 ns), so no fixed delay closes the budget on these
assumptions. Both margins hold for an RXC insertion from 1.03 to 2.23 ns.
Three assumed figures decide the result:

.. list-table:: Assumed figures of the RGMII receive budget
   :header-rows: 1

   * - Figure
     - Value used
     - To be read from
   * - RXC insertion, PCLK pin through DCCA to the IDDR clock
     - 1.0 to 3.0 ns
     - ECP5 family data sheet (FPGA-DS-02012), External Switching Characteristics, generic DDRX1 inputs centred at the pin with the clock on a PCLK pin (GDDRX1_RX.SCLK.Centered, tSU and tHO), which cover insertion, delay line and IDDR together
   * - input delay per tap
     - 25 ps
     - the same data sheet, input delay (``DELAYG``, ``DELAYF``) step
   * - tap count of ``SCLK_CENTERED``
     - 39
     - nextpnr's ECP5 packer, and the data sheet or the vendor's tool for the mode's value

If the data sheet's tSU and tHO for GDDRX1_RX.SCLK.Centered are each below
0.9 ns, the budget closes with the PHY's 1.0 ns and the 0.1 ns of board
skew, and it should then be written at the pins against those two figures
instead of the sum of components.

The 48 kHz reference and PPS are not captured by a clock. The reference's
edge leaves 3.78 to 4.22 ns after its core edge and falls on a 20 ns grid of
core cycles, which the jitter cleaner filters. PPS rises 2.91 to 3.35 ns
after the core edge that follows the second, and the host takes it with
that offset. The SPI, MDIO and HyperRAM read figures above refine the
assumed I/O figures of SPI timing, MDIO and the read sampling budget.

The tables below are generated by ``flow/io_budget.py`` on the route of
80ecbe0's RTL, seed 3, in a checkout of 8a2814e, which changes no input of
synthesis or place and route (``runs/release_80ecbe0.md``).

.. list-table:: RGMII transmit, port 0 (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: clk_tx edge, fabric to ODDR (routed, 8.00 ns period)
     - 3.13
     - 
     - routed
   * - TXD, TX_CTL at the pins (ODDR and pad)
     - 2.51
     - 2.48
     - Trellis database
   * - TXC edge at the pin, 90 degrees later
     - 4.51
     - 4.47
     - Trellis database
   * - clock tree skew
     - 0.30
     - 0.30
     - skew of the clk_tx and clk_tx90 trees and the PLL output phase, assumed
   * - setup and hold at our pins
     - 1.67
     - 1.67
     - computed
   * - required at the transmitter
     - 1.20
     - 1.20
     - TsetupT and TholdT, transmitter with integrated delay, RGMII 2.0
   * - margin at our pins
     - 0.47
     - 0.47
     - margin
   * - board skew
     - 0.10
     - 0.10
     - trace length mismatch inside one bus, assumed
   * - required at the PHY (TX delay off)
     - 1.00
     - 1.00
     - TsetupR and TholdR, receiver with integrated delay, RGMII 2.0
   * - margin at the PHY
     - 0.57
     - 0.57
     - margin

.. list-table:: RGMII transmit, port 1 (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: clk_tx edge, fabric to ODDR (routed, 8.00 ns period)
     - 2.59
     - 
     - routed
   * - TXD, TX_CTL at the pins (ODDR and pad)
     - 2.51
     - 2.48
     - Trellis database
   * - TXC edge at the pin, 90 degrees later
     - 4.51
     - 4.47
     - Trellis database
   * - clock tree skew
     - 0.30
     - 0.30
     - skew of the clk_tx and clk_tx90 trees and the PLL output phase, assumed
   * - setup and hold at our pins
     - 1.67
     - 1.67
     - computed
   * - required at the transmitter
     - 1.20
     - 1.20
     - TsetupT and TholdT, transmitter with integrated delay, RGMII 2.0
   * - margin at our pins
     - 0.47
     - 0.47
     - margin
   * - board skew
     - 0.10
     - 0.10
     - trace length mismatch inside one bus, assumed
   * - required at the PHY (TX delay off)
     - 1.00
     - 1.00
     - TsetupR and TholdR, receiver with integrated delay, RGMII 2.0
   * - margin at the PHY
     - 0.57
     - 0.57
     - margin

.. list-table:: RGMII receive, port 0 (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: RXC edge at the PHY, data valid before and after it (PHY RX delay on)
     - 1.00
     - 1.00
     - TsetupR and TholdR, receiver with integrated delay, RGMII 2.0
   * - board skew
     - 0.10
     - 0.10
     - trace length mismatch inside one bus, assumed
   * - RXD, RX_CTL pin to the delay line (pad and routed)
     - 1.48
     - 1.43
     - routed and Trellis database
   * - input delay, 39 taps (DELAY.DEL_VALUE of the routed netlist)
     - 0.98
     - 0.98
     - input delay per tap (DELAYG), assumed (the ECP5 data sheet figure was not read)
   * - RXC pin to IDDR clock
     - 1.83
     - 3.88
     - RXC from its PCLK pin through DCCA to the IDDR clock, not in nextpnr's model, assumed
   * - IDDR setup, hold
     - 0.30
     - 0.20
     - Trellis database
   * - margin
     - -0.03
     - -0.77
     - margin
   * - RXC insertion for which both margins hold, lowest and highest
     - 1.03
     - 2.23
     - computed

.. list-table:: RGMII receive, port 1 (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: RXC edge at the PHY, data valid before and after it (PHY RX delay on)
     - 1.00
     - 1.00
     - TsetupR and TholdR, receiver with integrated delay, RGMII 2.0
   * - board skew
     - 0.10
     - 0.10
     - trace length mismatch inside one bus, assumed
   * - RXD, RX_CTL pin to the delay line (pad and routed)
     - 1.48
     - 1.43
     - routed and Trellis database
   * - input delay, 39 taps (DELAY.DEL_VALUE of the routed netlist)
     - 0.98
     - 0.98
     - input delay per tap (DELAYG), assumed (the ECP5 data sheet figure was not read)
   * - RXC pin to IDDR clock
     - 1.83
     - 3.88
     - RXC from its PCLK pin through DCCA to the IDDR clock, not in nextpnr's model, assumed
   * - IDDR setup, hold
     - 0.30
     - 0.20
     - Trellis database
   * - margin
     - -0.03
     - -0.77
     - margin
   * - RXC insertion for which both margins hold, lowest and highest
     - 1.03
     - 2.23
     - computed

.. list-table:: SPI (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: SCLK rise at the pin, four core cycles to MISO
     - 80.00
     - 40.00
     - SPI timing, two cycles at the earliest
   * - SCLK pin to its input register (pad and register setup)
     - 1.29
     - 0.92
     - Trellis database, I/O register
   * - MISO output register to pin (register and pad)
     - 3.21
     - 2.84
     - Trellis database, I/O register
   * - both paths against their 7.00 ns
     - 4.50
     - 
     - margin 2.50 ns
   * - board, both ways
     - 1.00
     - 0.00
     - trace delay one way, assumed
   * - capture: next SCLK rise at 125 ns, host setup and hold
     - 10.00
     - 5.00
     - assumed
   * - margin at the host
     - 29.50
     - 38.76
     - margin
   * - SCLK and MOSI pads differ by
     - 0.05
     - 
     - margin 1.95 ns against 2.00 ns
   * - MOSI taken on the falling core edge, from the SCLK rise
     - 10.00
     - 10.00
     - half of the 20 ns core period, PLL output duty cycle 50 % assumed
   * - MOSI input register setup, hold and the pads' difference
     - 0.37
     - 0.31
     - Trellis database and routed
   * - margin against SPI timing's 20 ns setup and hold
     - 9.63
     - 9.69
     - margin

.. list-table:: MDIO, port 0 (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: MDIO stable 240 ns before and after MDC rise, at the flops
     - 240.00
     - 240.00
     - MDIO
   * - MDC and MDIO flop to pin, skew (routed and pad)
     - 0.22
     - 0.22
     - routed and Trellis database
   * - board skew
     - 0.10
     - 0.10
     - trace length mismatch inside one bus, assumed
   * - required at the PHY
     - 10.00
     - 10.00
     - MDIO setup and hold at the PHY, IEEE 802.3 clause 22.3.4
   * - write margin
     - 229.68
     - 229.68
     - margin
   * - read: MDC flop to pin, board both ways, PHY delay
     - 304.13
     - 3.04
     - PHY MDC to MDIO output delay, IEEE 802.3 clause 22.3.4
   * - MDIO pin to synchronizer (pad and routed)
     - 1.80
     - 1.75
     - routed and Trellis database
   * - capture: pin as it stood 40 ns before the next MDC rise (480 ns period)
     - 440.00
     - 40.00
     - MDIO
   * - read margin
     - 134.07
     - 44.55
     - margin

.. list-table:: MDIO, port 1 (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: MDIO stable 240 ns before and after MDC rise, at the flops
     - 240.00
     - 240.00
     - MDIO
   * - MDC and MDIO flop to pin, skew (routed and pad)
     - 0.15
     - 0.15
     - routed and Trellis database
   * - board skew
     - 0.10
     - 0.10
     - trace length mismatch inside one bus, assumed
   * - required at the PHY
     - 10.00
     - 10.00
     - MDIO setup and hold at the PHY, IEEE 802.3 clause 22.3.4
   * - write margin
     - 229.75
     - 229.75
     - margin
   * - read: MDC flop to pin, board both ways, PHY delay
     - 303.88
     - 2.79
     - PHY MDC to MDIO output delay, IEEE 802.3 clause 22.3.4
   * - MDIO pin to synchronizer (pad and routed)
     - 2.19
     - 2.14
     - routed and Trellis database
   * - capture: pin as it stood 40 ns before the next MDC rise (480 ns period)
     - 440.00
     - 40.00
     - MDIO
   * - read margin
     - 133.93
     - 44.69
     - margin

.. list-table:: HyperRAM at 100 MHz, reads at 25 MHz (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - write: DQ, RWDS at the pins (ODDR and pad)
     - 2.48
     - 2.18
     - Trellis database
   * - CK, CK# edge at the pins, 2.50 ns later
     - 4.98
     - 4.68
     - Trellis database
   * - clock tree skew, board skew
     - 0.40
     - 0.40
     - assumed
   * - required tIS, tIH
     - 1.00
     - 1.00
     - HyperRAM tIS and tIH, assumed (not found in the datasheet copy read here)
   * - write margin
     - 0.80
     - 0.80
     - margin
   * - CS# flop to pin (routed and pad)
     - 3.19
     - 2.83
     - routed and Trellis database
   * - CS# low to first CK rise, required tCSS
     - 11.19
     - 3.00
     - HyperRAM tCSS, assumed (not found in the datasheet copy read here)
   * - tCSS margin
     - 8.19
     - 
     - margin
   * - last CK fall to CS# high, required tCSH
     - 2.55
     - 0.00
     - HyperRAM tCSH, assumed (not found in the datasheet copy read here)
   * - tCSH margin
     - 
     - 2.55
     - margin
   * - read at 25 MHz: CK at the pin, board, tCKD, board
     - 13.28
     - 25.38
     - HyperRAM tCKD, assumed (not found in the datasheet copy read here)
   * - DQ pin to IDDR (pad, and the path of the input-only IDDR pins)
     - 1.84
     - 1.75
     - Trellis database, routed path of the RGMII inputs
   * - capture: clk_hram edge at 20 ns, IDDR setup and hold
     - 19.70
     - 20.20
     - Trellis database
   * - read margin
     - 4.58
     - 6.93
     - margin

.. list-table:: TDM, 32 lanes (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: clk_audio edge, BCLK flop to pin (routed and pad)
     - 5.54
     - 3.39
     - routed and Trellis database
   * - board to the codec and back
     - 1.00
     - 0.00
     - trace delay one way, assumed
   * - codec BCLK fall to SDATA
     - 20.00
     - 0.00
     - codec BCLK fall to SDATA valid, assumed
   * - SDATA pin to capture flop (pad and routed)
     - 3.41
     - 1.36
     - routed and Trellis database
   * - capture: next clk_audio edge, SDATA changes at the BCLK fall after it
     - 40.69
     - 40.92
     - TDM format
   * - SDATA margin
     - 10.74
     - 45.21
     - margin
   * - FS against BCLK at the pins, worst group
     - 0.58
     - 0.58
     - routed and Trellis database
   * - FS margin at the codec (half a BCLK period)
     - 30.01
     - 30.01
     - codec FS setup and hold at BCLK rise, assumed, trace length mismatch inside one bus, assumed

.. list-table:: 48 kHz reference (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: clk_core edge, flop to pin (routed and pad)
     - 3.51
     - 3.07
     - routed and Trellis database
   * - edge placement, one core cycle
     - 20.00
     - 0.00
     - Timebase
   * - capture
     - 
     - 
     - no clocked capture, so no setup or hold

.. list-table:: PPS (8a2814e seed 3)
   :header-rows: 1

   * - Step
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - launch: clk_core edge, flop to pin (routed and pad)
     - 4.48
     - 4.04
     - routed and Trellis database
   * - edge placement, one core cycle
     - 20.00
     - 0.00
     - Timebase
   * - capture
     - 
     - 
     - no clocked capture, so no setup or hold


Pins
----

The balls come from the Trellis database for the LFE5U-85F in the CABGA554
package and are placed by ``flow/make_lpf.py``, which writes
``constraints/aoip.lpf``. ``pins.rst`` lists every port of ``aoip_top`` with
its ball, bank, side, I/O standard and settings, and the bank voltages. It is
generated from the LPF by ``flow/pin_table.py``, which fails on a bank with
two voltages. The PHYs are on the left side (banks 6 and 7, 2.5 V), TDM on
the right (banks 2 and 3, 3.3 V), and HyperRAM (bank 0, 1.8 V) and the host
(bank 1, 3.3 V) on the top. Banks 4, 5 and 8 are unused.

Top level
---------

``aoip_top`` holds the pins, ``clock_reset`` and ``aoip_core``.
``clock_reset`` holds both PLLs, the global buffers, one ``reset_sync`` per
reset and the three clock monitors. ``aoip_core`` holds every unit and
drives the pins through the I/O wrappers ``ddr_out``, ``ddr_in`` and
``io_delay``.
``clock_gate`` (``clk_in``, ``enable``, ``test_enable``, ``clk_out``,
``enable_out``) is used by no unit. A flop on ``clk_out`` with
``enable_out`` as its clock enable sees the same edges from either body:
the generic body gates ``clk_in`` with ``enable | test_enable`` latched
while ``clk_in`` is low and ties ``enable_out`` to 1, the ECP5 body passes
``clk_in`` and gives ``enable_out = enable | test_enable``.

.. list-table:: Between ``clock_reset`` and ``aoip_core``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``clk_core``, ``clk_tx``, ``clk_tx90``, ``clk_hram``, ``clk_hram90``, ``clk_audio``, ``clk_rx0``, ``clk_rx1``
     - ``clock_reset``
     - clocks
   * - ``rst_host_n``
     - ``clock_reset``
     - core domain, from the pin and PLL lock only, for ``spi_slave`` and ``host_regs``
   * - ``rst_core_n``, ``rst_audio_n``, ``rst_tx0_n``, ``rst_tx1_n``, ``rst_rx0_n``, ``rst_rx1_n``, ``rst_hram_n``
     - ``clock_reset``
     - each synchronized to its own clock
   * - ``host_reset[6:0]``
     - ``aoip_core``
     - ``CONTROL`` bits, core domain
   * - ``clock_status[4:0]``
     - ``clock_reset``
     - PLL 0 lock, PLL 1 lock, audio, rx0, rx1 clock present, core domain

A clock monitor counts both edges of one bit of a free-running counter in
the monitored domain, synchronized into the core domain, over windows of
256 core cycles. The bit toggles at 6.1 MHz (bit 1 of the audio clock's
counter) or 7.8 MHz (bit 3 for rx), well below the core's sampling rate,
which gives 62.9 and 80 edges a window. The clock is present while a
window holds at least a quarter of that (15 and 20), and counts as back
after four consecutive such windows (20 µs, about 500 audio cycles). A
missing clock holds its domain in reset. The counter is reset from the
reset pin alone, never from the domain reset it controls, so a monitor
always sees its clock and a four-state simulation starts known.
